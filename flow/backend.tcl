# Shared by the stages after placement

set flow_dir [file dirname [info script]]
source $flow_dir/checks.tcl
source $flow_dir/report.tcl

# Libraries by corner
# libraries.tcl reads the slow views without naming a corner, which a session
# with corners refuses, so each of its reads is sent to every corner asked
# for, with the fast twin of each cell library. The fakerams have a typical
# view only, which serves both corners.
proc read_corner_libraries {corners} {
    define_corners {*}$corners
    set ::library_corners $corners
    rename ::read_liberty ::read_liberty_by_corner
    proc ::read_liberty {file} {
        foreach corner $::library_corners {
            set view $file
            if {$corner eq "fast"} {
                set view [string map {_SS_ _FF_} $file]
            }
            read_liberty_by_corner -corner $corner $view
        }
    }
    uplevel #0 [list source $::flow_dir/libraries.tcl]
    rename ::read_liberty {}
    rename ::read_liberty_by_corner ::read_liberty
}

# Hooks
# A stage calls its tool's additions by name; without the hook file it runs
# on plain OpenROAD commands alone.
if {[info exists ::env(BACKEND_HOOKS)] && $::env(BACKEND_HOOKS) ne ""} {
    source $::env(BACKEND_HOOKS)
}

proc hook {name args} {
    if {[info procs ::hook_$name] eq ""} {
        return {}
    }
    return [hook_$name {*}$args]
}

# Supplies of added cells
# Cells that the tree builder and the repairs add or rebuild join VDD and
# VSS by the rules that the floorplan stored in the database. No rule may be
# declared again here, because add_global_connection makes its net afresh
# where the net is missing, and that net has no grid.
proc connect_supplies {} {
    set block [ord::get_db_block]
    if {[llength [$block getGlobalConnects]] == 0} {
        error "supplies: the database holds no global connection rules"
    }
    global_connect
    set open 0
    set first ""
    foreach inst [$block getInsts] {
        foreach pin [$inst getITerms] {
            if {[$pin getSigType] ni {POWER GROUND}} {
                continue
            }
            if {[$pin getNet] eq "NULL"} {
                incr open
                if {$first eq ""} {
                    set first "[$inst getName]/[[$pin getMTerm] getName]"
                }
            }
        }
    }
    puts "supplies: $open supply pins unconnected"
    if {$open > 0} {
        error "supplies: $open supply pins unconnected, such as $first"
    }
}

# Constraints after the tree
# The SDC counts port budgets from the mean clock arrival once the tree
# exists, so it is read again with the tree in place.
proc read_constraints_after_tree {} {
    set ::clock_tree_built 1
    read_sdc_strict $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
}

# Converter port nets: all twenty, then the two forwarded clocks' alone
proc converter_nets {} {
    set lanes [get_nets -of_objects [get_ports {dac0_lane[*] dac0_frame dac1_lane[*] dac1_frame fwd_clk[*]}]]
    set forwarded [lmap antenna {0 1} {get_full_name [get_nets -of_objects [get_ports fwd_clk\[$antenna\]]]}]
    return [list [lmap net $lanes {get_full_name $net}] $forwarded]
}

# Lanes set aside
# Repair with both corners loaded would read the lanes against forwarded
# clocks whose latency mixes the two corners, and spend its time on cells it
# may not touch. Their output delays are taken off for the repair and come
# back when the constraints are read again; lanes.tcl judges them one corner
# at a time.
proc set_lanes_aside {} {
    foreach antenna {0 1} {
        set ports [get_ports [list dac${antenna}_lane* dac${antenna}_frame]]
        unset_output_delay -clock fwd_clk$antenna $ports
        unset_output_delay -clock fwd_clk$antenna -clock_fall $ports
    }
}

# Clock arrival
# Returns the early and late latency of a clock pin at its active edge in
# one corner, or an empty list where the pin sees no such edge. A
# falling-edge pin counts from the falling edge of its clock.
proc pin_arrival {pin clock corner {edge ^}} {
    with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
    set pattern [expr {$edge eq "^" ? {r ([-0-9.]+):([-0-9.]+)} : {f ([-0-9.]+):([-0-9.]+)}}]
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[string first "($clock $edge)" $line] == 0 && [regexp $pattern $line -> early late]} {
            set offset [expr {$edge eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
            return [list [expr {$early - $offset}] [expr {$late - $offset}]]
        }
    }
    return {}
}

# Clock pins of a clock's flops, each with its active edge; the SRAMs are
# left out.
proc flop_clock_pins {clock} {
    set pins {}
    foreach {option edge} {-rise_clock ^ -fall_clock v} {
        foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
            if {![get_property [get_cells -of_objects $pin] is_memory]} {
                lappend pins [list $pin $edge]
            }
        }
    }
    return $pins
}

# Latency of a clock's flops in one corner: the latest late arrival, which
# is the insertion delay, and the earliest early arrival. Skew is their
# difference, so the derates count in it, as the project's clock check
# counts them.
proc clock_spread {clock corner} {
    set early_least ""
    set late_most ""
    foreach item [flop_clock_pins $clock] {
        lassign $item pin edge
        set arrival [pin_arrival $pin $clock $corner $edge]
        if {![llength $arrival]} {
            continue
        }
        lassign $arrival early late
        if {$early_least eq "" || $early < $early_least} {
            set early_least $early
        }
        if {$late_most eq "" || $late > $late_most} {
            set late_most $late
        }
    }
    if {$early_least eq ""} {
        error "clocks: $clock reaches no flop in corner $corner"
    }
    return [list $early_least $late_most [expr {$late_most - $early_least}]]
}

# Channel flops of an SRAM
# The flops whose outputs reach the SRAM's inputs through logic alone. The
# walk stops at any other cell with a clock pin, as the clock check's does.
proc channel_flops {sram} {
    set flops [dict create]
    set seen [dict create]
    set pins [get_pins -of_objects $sram -filter "direction == input && !is_clock"]
    while {[llength $pins]} {
        set pins [lassign $pins pin]
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || [dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            if {[llength [get_pins -quiet -of_objects $cell -filter "is_clock"]]} {
                if {[get_property $cell is_sequential] && ![get_property $cell is_memory]} {
                    dict set flops [get_full_name $cell] $cell
                }
            } else {
                lappend pins {*}[get_pins -of_objects $cell -filter "direction == input"]
            }
        }
    }
    return [dict values $flops]
}

# Lead of an SRAM clock pin over its channel flops in one corner: least,
# mean and most, each pin taken midway between its early and late arrival
proc sram_lead {sram_pin flops clock corner} {
    lassign [pin_arrival $sram_pin $clock $corner] early late
    set sram_at [expr {($early + $late) / 2.0}]
    set values {}
    foreach flop $flops {
        set arrival [pin_arrival [get_pins -of_objects $flop -filter "is_clock"] $clock $corner]
        if {[llength $arrival]} {
            lappend values [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0 - $sram_at}]
        }
    }
    if {![llength $values]} {
        error "clocks: no channel flop of [get_full_name $sram_pin] sees $clock"
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
}

# Clock figures of a stage
# Insertion and skew of each clock at each corner, and the lead of every
# SRAM, as a table for clocks.txt and a dict for the stage report
proc clock_figures {} {
    set lines [list [format "%-8s %-6s %12s %12s %8s" clock corner earliest_ps insertion_ps skew_ps]]
    set figures [dict create]
    foreach clock {core_clk dac_clk hclk} {
        foreach corner $::library_corners {
            lassign [clock_spread $clock $corner] early late skew
            lappend lines [format "%-8s %-6s %12.1f %12.1f %8.1f" $clock $corner $early $late $skew]
            dict set figures ${clock}_insertion_${corner}_ps [format %.1f $late]
            dict set figures ${clock}_skew_${corner}_ps [format %.1f $skew]
        }
    }
    lappend lines "" [format "%-36s %-10s %5s  %s" sram clock flops "lead by corner: least, mean, most (ps)"]
    foreach sram [get_cells -hier * -filter "is_memory"] {
        set sram_pin [get_pins -of_objects $sram -filter "is_clock"]
        set clock [get_name [lindex [get_property $sram_pin clocks] 0]]
        set flops [channel_flops $sram]
        set text {}
        foreach corner $::library_corners {
            set lead [sram_lead $sram_pin $flops $clock $corner]
            lappend text "$corner [join [lmap value $lead {format %.1f $value}] {, }]"
            foreach {key pick} {least min most max} {
                set name sram_lead_${corner}_${key}_ps
                set mean [lindex $lead 1]
                if {![dict exists $figures $name]} {
                    dict set figures $name [format %.1f $mean]
                } else {
                    dict set figures $name [format %.1f [tcl::mathfunc::$pick [dict get $figures $name] $mean]]
                }
            }
        }
        lappend lines [format "%-36s %-10s %5d  %s" [get_full_name $sram] $clock [llength $flops] [join $text {; }]]
    }
    return [list $lines $figures]
}

# ECO rounds
# Routed wires are extracted, written beside the stage's database and read
# back.
proc extract_own {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(STAGE_DIR)/$::env(DESIGN_TOP).spef
    read_spef $::env(STAGE_DIR)/$::env(DESIGN_TOP).spef
}

# Limit misses
# The scan ports are counted with their case analysis lifted, because the
# timer gives a constant net no slew. The constraints are read again after.
proc limit_violations {} {
    unset_case_analysis [get_ports {scan_en scan_in[*]}]
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    read_constraints_after_tree
    return [regexp -all -line {\(VIOLATED\)} $text]
}

proc worst {delay} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {![string match fwd_clk* [get_property [get_property $end endpoint_clock] name]] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc end_slack {end_pin delay} {
    set ends [find_timing_paths -to $end_pin -path_delay $delay -group_path_count 1 -sort_by_slack]
    return [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 1e9}]
}

proc end_object {name} {
    return [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
}

# Load pin of a hold patch: the end itself, or the input of the buffer
# that drives a port end
proc chain_load {end_pin} {
    if {![get_property $end_pin is_port]} {
        return $end_pin
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $end_pin] -filter "direction == output"]]
    return [get_pins -of_objects $driver -filter "direction == input"]
}

# Nets as they stand
# A net whose pins change or move loses its wires, so that the router draws
# it again. Every other net keeps its wires.
proc net_signatures {} {
    set found [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            lappend pins [list [$inst getName] [[$pin getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# Cells that stand are locked while new and resized ones are legalized, so
# that routed neighbours stay where they are.
proc lock_placed {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked [$inst getName]
        }
    }
    return $locked
}

proc release {locked} {
    foreach name $locked {
        set inst [$::block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Legalizes the round's cells, takes the wires off every changed net and
# routes them again. Returns the count of changed nets. The constraints are
# read again before the new wires are extracted, because a load set after
# the parasitics is timed wrongly.
proc route_round {signatures locked} {
    release $locked
    detailed_placement
    check_placement -verbose
    set touched 0
    dict for {name pins} [net_signatures] {
        if {[dict exists $signatures $name] && [dict get $signatures $name] eq $pins} {
            continue
        }
        incr touched
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion
    file delete $::env(STAGE_DIR)/drc.rpt
    detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 0
    hook after_detailed_route
    return $touched
}

# Slack by clock
# Worst and total negative slack of each clock's group in one corner. The
# forwarded clocks are left to the one-corner lane report, because with both
# corners loaded their latency mixes the two.
proc clock_slacks {corner delay} {
    set rows {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {[string match fwd_clk* $name]} {
            continue
        }
        set worst [find_timing_paths -path_group $name -corner $corner -path_delay $delay -group_path_count 1]
        if {![llength $worst]} {
            continue
        }
        set total 0.0
        set failing 0
        foreach end [find_timing_paths -path_group $name -corner $corner -path_delay $delay \
                         -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
            set total [expr {$total + [get_property $end slack]}]
            incr failing
        }
        lappend rows [list $name [get_property [lindex $worst 0] slack] $total $failing]
    }
    return $rows
}

# Worst paths by unit
# The unit is the first level of the instance name (u_slot[2], u_dac, ...).
# The derivative's top holds the block as u_felgueiras, whose units count
# as the block's own.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(?:u_felgueiras\.)?([^./]+)[./]} [string map {\\ {}} $name] -> unit]} {
        return $unit
    }
    return top
}

proc report_units {file corner delay} {
    set worst {}
    foreach end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 100] {
        set unit [unit_of [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
            dict set worst $unit [list $slack $end]
        }
    }
    set out [open $file w]
    puts $out "# worst [expr {$delay eq "max" ? "setup" : "hold"}] path of each unit at corner $corner (ps), endpoints under 100 ps of slack"
    foreach unit [lsort -dictionary [dict keys $worst]] {
        lassign [dict get $worst $unit] slack end
        puts $out [format "%-14s %8.1f  %s -> %s" $unit $slack \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    close $out
    foreach unit [lsort -dictionary [dict keys $worst]] {
        set end [lindex [dict get $worst $unit] 1]
        with_output_to_variable text {
            report_checks -corner $corner -path_delay $delay -to [get_property $end endpoint] -format full_clock -digits 1
        }
        set out [open $file a]
        puts $out "\n## $unit\n$text"
        close $out
    }
}

# Markers of a router's report, congestion or DRC; a route that leaves
# none writes no file.
proc count_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set in [open $file]
    set count [regexp -all -line {^\s*violation type} [read $in]]
    close $in
    return $count
}

# Area and utilization
# Cell area leaves out fill and decap; utilization counts cells, taps and
# macros over the core, as the placement check does.
proc design_areas {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isFiller] || [string match DECAP* [$master getName]]} {
            continue
        }
        set used [expr {$used + $area}]
        if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    return [list $cells [expr {100.0 * $used / $core_area}]]
}

# Stage report and run table
# figures is a dict of the stage's own numbers (overflow, drc, clock figures)
# that go into the summary beside the slacks.
proc report_stage {stage figures} {
    set out_dir $::env(STAGE_DIR)
    lassign [clock_figures] clock_lines clock_values
    set file [open $out_dir/clocks.txt w]
    puts $file [join $clock_lines \n]
    close $file
    set clock_note [format "core_clk insertion %s/%s ps; skew %s/%s ps; SRAM lead %s to %s/%s to %s ps (SS/FF)" \
        {*}[lmap name {core_clk_insertion_slow_ps core_clk_insertion_fast_ps core_clk_skew_slow_ps core_clk_skew_fast_ps
            sram_lead_slow_least_ps sram_lead_slow_most_ps sram_lead_fast_least_ps sram_lead_fast_most_ps} {dict get $clock_values $name}]]
    set figures [dict merge $clock_values $figures]
    dict set figures note [expr {[dict exists $figures note] ? "[dict get $figures note]; $clock_note" : $clock_note}]
    lassign [design_areas] cell_area utilization
    set lines [list "$stage of $::env(DESIGN_TOP)" ""]
    lappend lines [format "%-10s %-7s %10s %12s %8s %10s %12s %8s" clock corner setup_wns setup_tns failing hold_wns hold_tns failing]
    set worst_hold ""
    foreach corner $::library_corners {
        set hold_rows [dict create]
        foreach row [clock_slacks $corner min] {
            lassign $row clock wns
            dict set hold_rows $clock [lrange $row 1 end]
            if {$worst_hold eq "" || $wns < $worst_hold} {
                set worst_hold $wns
            }
        }
        foreach row [clock_slacks $corner max] {
            lassign $row clock wns tns failing
            lassign [expr {[dict exists $hold_rows $clock] ? [dict get $hold_rows $clock] : {0 0 0}}] hold_wns hold_tns hold_failing
            lappend lines [format "%-10s %-7s %10.1f %12.1f %8d %10.1f %12.1f %8d" $clock $corner $wns $tns $failing $hold_wns $hold_tns $hold_failing]
        }
        report_units $out_dir/units_setup_$corner.txt $corner max
        report_units $out_dir/units_hold_$corner.txt $corner min
    }
    lappend lines "" [format "cell area %.1f um2, utilization %.1f%%" $cell_area $utilization]
    dict for {name value} $figures {
        if {$name ne "note"} {
            lappend lines "$name $value"
        }
    }
    set out [open $out_dir/report.txt w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
    puts [join $clock_lines \n]

    # The run table takes core_clk's setup at the slow corner and the worst
    # hold of both corners, without the lanes.
    set core_wns ""
    set core_tns ""
    foreach row [clock_slacks slow max] {
        if {[lindex $row 0] eq "core_clk"} {
            lassign $row clock core_wns core_tns
        }
    }
    set instances 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller] && ![$master isBlock] && ![string match DECAP* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
            incr instances
        }
    }
    with_output_to_variable text {report_design_area}
    regexp {Design area ([0-9.]+)} $text -> design_area
    append_run [dict create stage $stage cells $instances area_um2 [format %.0f $design_area] \
        utilization_pct [format %.1f $utilization] core_wns_ps [format %.1f $core_wns] core_tns_ps [format %.1f $core_tns] \
        hold_ps [format %.1f $worst_hold] overflow [figure $figures overflow] drc [figure $figures drc] \
        note [figure $figures note]]
}

proc figure {figures name} {
    if {[dict exists $figures $name]} {
        return [dict get $figures $name]
    }
    return -
}

# One row a stage in runs/runs.csv
# The table belongs to all stages, so rows are only appended, column by
# column as its header names them. A column the stage has no figure for
# stays empty.
proc append_run {values} {
    set file $::env(RUNS_TABLE)
    if {![file exists $file]} {
        error "runs: no run table at $file"
    }
    set in [open $file]
    set header [split [gets $in] ,]
    close $in
    dict set values run "[dict get $values stage]-$::env(RUN_NAME)"
    set row {}
    foreach column $header {
        set value [expr {[dict exists $values $column] ? [dict get $values $column] : ""}]
        lappend row [expr {$value eq "-" ? "" : [string map {, { }} $value]}]
    }
    set out [open $file a]
    puts $out [join $row ,]
    close $out
}

# Hold repair
# Functional ends are repaired to hold_margin first, with the hold checks of
# the scan inputs taken off, since holding scan_en low leaves those checks
# in place. A scan link then needs only scan_margin, because the shift ECO
# repairs the links again on routed wires. With one margin for both, nine
# tenths of the hold cells went on scan links.
proc repair_hold {hold_margin scan_margin} {
    set links [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name == SI"]
    if {![llength $links]} {
        error "hold: no scan inputs found"
    }
    set_false_path -hold -to $links
    repair_timing -hold -hold_margin $hold_margin
    read_constraints_after_tree
    set_lanes_aside
    repair_timing -hold -hold_margin $scan_margin
}

# Hold cells by the end that they pad: each new cell is followed forward,
# through other new cells and up to four levels of logic, to the first
# register, SRAM or port.
proc hold_cell_classes {existing} {
    set classes [dict create scan_link 0 register 0 bank_input 0 port 0 logic 0]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $existing [$inst getName]]} {
            continue
        }
        set class logic
        set frontier [list [list $inst 0]]
        set seen [dict create]
        while {[llength $frontier] && $class eq "logic"} {
            lassign [lindex $frontier 0] current depth
            set frontier [lrange $frontier 1 end]
            foreach pin [$current getITerms] {
                if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
                    continue
                }
                if {[llength [[$pin getNet] getBTerms]]} {
                    set class port
                }
                foreach load [[$pin getNet] getITerms] {
                    set sink [$load getInst]
                    if {[$load isOutputSignal] || [dict exists $seen [$sink getName]]} {
                        continue
                    }
                    dict set seen [$sink getName] 1
                    if {![dict exists $existing [$sink getName]]} {
                        lappend frontier [list $sink $depth]
                    } elseif {[[$sink getMaster] isBlock]} {
                        set class bank_input
                    } elseif {[get_property [sta::db_to_sta_inst $sink] is_sequential]} {
                        set class [expr {[[$load getMTerm] getName] eq "SI" ? "scan_link" : "register"}]
                    } elseif {$depth < 4} {
                        lappend frontier [list $sink [expr {$depth + 1}]]
                    }
                }
            }
        }
        dict incr classes $class
    }
    return $classes
}

# Drawn length in um of each forwarded clock's port net against its least
# length in FORWARDED_CLOCK_WIRE. The router only warns where it falls
# short, so a shortfall stops the stage.
proc forwarded_wire_lengths {} {
    set block [ord::get_db_block]
    set lengths {}
    foreach antenna {0 1} least $::env(FORWARDED_CLOCK_WIRE) {
        set net [$block findNet [get_full_name [get_nets -of_objects [get_ports fwd_clk\[$antenna\]]]]]
        set wire [$net getWire]
        set drawn [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
        if {$drawn < $least - $::env(FORWARDED_CLOCK_WIRE_TOLERANCE)} {
            error [format "route: fwd_clk\[%d\] has %.2f um of wire, less than its %s um" $antenna $drawn $least]
        }
        lappend lengths [format %.2f $drawn]
    }
    return $lengths
}

# Worst setup and hold slack of one antenna's lanes on the paths through
# the mux selects, in the one corner loaded
proc lane_window {antenna} {
    set selects {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports dac_clk]] -filter "direction == input"] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[string match *u_select_* $cell]} {
            set branch [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction == output"]]
            lappend selects {*}[get_pins -of_objects $branch -filter "direction == input"]
        }
    }
    set ports [get_ports [list dac${antenna}_lane* dac${antenna}_frame]]
    set late [find_timing_paths -through $selects -to $ports -path_delay max -group_path_count 100 -endpoint_path_count 4]
    set early [find_timing_paths -through $selects -to $ports -path_delay min -group_path_count 100 -endpoint_path_count 4]
    if {![llength $late] || ![llength $early]} {
        error "lanes: the lanes of antenna $antenna are not timed through their selects"
    }
    return [list [tcl::mathfunc::min {*}[lmap path $late {get_property $path slack}]] \
        [tcl::mathfunc::min {*}[lmap path $early {get_property $path slack}]]]
}
