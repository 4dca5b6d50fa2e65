# Hand-off views of the final layout, one corner and mode a session

set flow_dir [file dirname [info script]]
source $flow_dir/backend.tcl
set view $::env(VIEW)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set out $::env(STAGE_DIR)
set top $::env(DESIGN_TOP)

# Only the named corner's libraries are loaded. With both corners loaded the
# fast model takes the slow clock-to-output, which hides hold misses at the
# top.
read_corner_libraries [dict get {SS slow FF fast} $corner]
read_db $::env(FINAL_DB)
source $flow_dir/rc.tcl
set constraints [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]

# Worst setup and hold slack of each path group
proc worst_slacks {} {
    set slacks {}
    foreach delay {max min} {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
            lappend slacks [list $delay [get_full_name [get_property $path endpoint]] \
                [format %.1f [get_property $path slack]]]
        }
    }
    return [lsort $slacks]
}

if {$view eq "sdc"} {

    # Constraints
    # The parasitics are read first, so that each port budget takes its
    # reference register from the extracted tree, as sign-off does.
    read_spef $::env(FINAL_SPEF)
    set ::clock_tree_built 1
    read_sdc_strict $constraints
    set_propagated_clock [all_clocks]
    read_spef $::env(FINAL_SPEF)
    set written $out/${top}_$mode.sdc
    write_sdc -map_hpins $written
    set signed_off [worst_slacks]

    # Read back
    # The written file alone, in a mode of its own, must give every path
    # group the slack that the project's constraints give.
    set_mode readback
    read_sdc_strict $written
    read_spef $::env(FINAL_SPEF)
    set read_back [worst_slacks]
    if {$read_back ne $signed_off} {
        error "views: $written times differently from $constraints: $read_back against $signed_off"
    }
    puts "views: $written read back, [llength $read_back] path groups as signed off"
    foreach group $read_back {
        puts [format "views: %-4s %-40s %8s" {*}$group]
    }

} elseif {$view eq "lib"} {

    # Timing model
    # write_timing_model counts the clock port's driving cell into every arc,
    # so the model is written from a copy of the constraints without it.
    set file [open $constraints]
    set text [read $file]
    close $file
    set copy $out/${top}_${mode}_${corner}_model.sdc
    set file [open $copy w]
    puts $file [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
    close $file
    set ::clock_tree_built 1
    read_sdc_strict $copy
    set_propagated_clock [all_clocks]
    read_spef $::env(FINAL_SPEF)
    write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
    file delete $copy

} else {

    # Abstract
    write_abstract_lef -bloat_occupied_layers $out/$top.lef

    # Grid layers in the abstract
    # The layers above the signal layers hold only the grid. They are blocked
    # under the straps alone, so that the chip can route and run its own
    # straps between them. The straps that are supply pins need no blockage.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set signal_top [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set pin_shapes {}
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend pin_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set straps [dict create]
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] <= $signal_top} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {[list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $pin_shapes} {
                    continue
                }
                dict lappend straps $layer [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
            }
        }
    }
    set file [open $out/$top.lef]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set in_obstruction 0
    set grid_layer 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set grid_layer 0
        } elseif {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            set grid_layer [expr {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] > $signal_top}]
            if {$grid_layer} {
                if {[dict exists $straps $layer]} {
                    lappend kept $line {*}[dict get $straps $layer]
                }
                continue
            }
        } elseif {$in_obstruction && $grid_layer} {
            continue
        }
        lappend kept $line
    }
    set file [open $out/$top.lef w]
    puts -nonewline $file [join $kept \n]
    close $file

    # Netlist
    # Fill and tap cells have no signal pins and are left out.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
            if {![llength $signals] && ![$master isBlock]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/$top.v
}
