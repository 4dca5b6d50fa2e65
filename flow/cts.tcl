# Clock tree stage: converter outputs, clock roots, trees, SRAM clocks, repair

set flow_dir [file dirname [info script]]
source $flow_dir/backend.tcl
read_corner_libraries {slow fast}

read_db $::env(PLACE_DB)
set_dont_use $dont_use_cells
read_sdc_strict $::env(SDC_FUNC)
source $flow_dir/rc.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
check_macros
check_supplies
connect_supplies

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Converter outputs
source $flow_dir/lanes_place.tcl

# Free sites
# Taps and endcaps are fixed in the rows. A cell that is placed by hand
# slides west until it clears them and the cells placed before it.
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc row_at {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x > [$box xMin] && $x <= [$box xMax]} {
            return $row
        }
    }
    error "placement: no row at [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] um"
}

# Places inst with its east edge at or west of x in the row at y, fixed,
# and returns its west edge.
proc place_west_of {inst x y} {
    set row [row_at $x $y]
    set row_y [[$row getBBox] yMin]
    set site [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set row_x [[$row getBBox] xMin]
    set left [expr {$row_x + (($x - $width - $row_x) / $site) * $site}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}] {
            lassign $span low high
            if {$left < $high && $low < $left + $width} {
                set left [expr {$row_x + (($low - $width - $row_x) / $site) * $site}]
                set moved 1
            }
        }
    }
    if {$left < $row_x} {
        error "placement: no room for [$inst getName] in [$row getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    dict lappend ::taken $row_y [list $left [expr {$left + $width}]]
    return $left
}

proc odb_inst {cell} {
    return [$::block findInst [get_full_name $cell]]
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

proc is_repeater {inst} {
    set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

# Clock roots
# core_clk climbs the south gap from its pin to its scan mux, the root of
# the tree, which the floorplan fixed at the top of the gap. A mux left free
# goes to the die centre. The three scan muxes are SLVT, which takes 13 ps
# off each root at SS.
set root_mux [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"]]
if {[llength $root_mux] != 1} {
    error "clocks: core_clk drives [llength $root_mux] cells, not one scan mux"
}
if {[[odb_inst $root_mux] getPlacementStatus] ni {FIRM LOCKED}} {
    set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
    place_west_of [odb_inst $root_mux] $center_x $center_y
}
set clock_muxes [get_cells *u_clocks.u_mux_*.u_mux]
if {[llength $clock_muxes] != 3} {
    error "clocks: expected 3 scan muxes, found [llength $clock_muxes]"
}
foreach mux $clock_muxes {
    set inst [odb_inst $mux]
    if {[[$inst getMaster] getName] ne $::env(CLOCK_MUX)} {
        $inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_MUX)]
    }
}
detailed_placement
check_placement -verbose

# SRAM clocks
# The tree builder would put the SRAMs on a tree of their own and clock them
# far from their flops, so their clock pins are taken off before the tree
# and hung on it afterwards.
proc driver_input_net {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
        return NULL
    }
    return [[[$driver getInst] findITerm A] getNet]
}

# The clock gate or mux above a clock net, past the tree's buffers
proc clock_source_of {net} {
    while {[driver_input_net $net] ne "NULL"} {
        set net [driver_input_net $net]
    }
    set driver [net_driver $net]
    return [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
}

set srams {}
set sram_sources [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        dict set sram_sources [$inst getName] [clock_source_of [[$inst findITerm clk] getNet]]
        [$inst findITerm clk] disconnect
    }
}

# Trees
set cts_options [list -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
clock_tree_synthesis {*}$cts_options {*}[hook cts_arguments $lanes_skip_nets]
estimate_parasitics -placement

# SRAMs on the tree
# Each SRAM gets a clock buffer of its own beside its clock pin, because its
# 25 fF pin would slow a whole branch of the tree. The buffer hangs on a net
# one to SRAM_CLOCK_LEVELS levels above the leaf net that clocks most of the
# SRAM's channel flops, never past a clock gate, so that the SRAM samples
# before they launch. The lead is mostly cell delay and shrinks to about 0.6
# of itself at FF, so level and buffer are chosen together for the mean lead
# that lies deepest inside the window at both corners. Each buffer loads the
# net that the other SRAM of its tile taps, so the choice is made twice.
proc lead_distance {leads} {
    set distance -1e9
    foreach mean $leads {
        set distance [expr {max($distance, $::env(SRAM_CLOCK_LEAD_MIN) - $mean, $mean - $::env(SRAM_CLOCK_LEAD_MAX))}]
    }
    return $distance
}

proc mean_leads {sram_pin flops clock} {
    estimate_parasitics -placement
    return [lmap corner $::library_corners {lindex [sram_lead $sram_pin $flops $clock $corner] 1}]
}

# Tries every buffer at each level, or at the net the buffer is on already
# when keep is 1, and leaves the best in place.
proc choose_tap {sram {keep 0}} {
    dict with sram {
        set input [$buffer findITerm A]
        set nets {}
        if {$keep} {
            set nets [list [$input getNet]]
        } else {
            set net $leaf_net
            for {set level 1} {$level <= $::env(SRAM_CLOCK_LEVELS)} {incr level} {
                set net [driver_input_net $net]
                if {$net eq "NULL"} {
                    break
                }
                lappend nets $net
            }
        }
        set best {}
        foreach net $nets {
            $input disconnect
            $input connect $net
            foreach master $::env(SRAM_CLOCK_BUFFERS) {
                $buffer swapMaster [[ord::get_db] findMaster $master]
                set leads [mean_leads $sram_pin $flops $clock]
                set distance [lead_distance $leads]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $net $master $leads]
                }
            }
        }
        lassign $best distance net master leads
        $input disconnect
        $input connect $net
        $buffer swapMaster [[ord::get_db] findMaster $master]
    }
    set level 0
    for {set up [dict get $sram leaf_net]} {$up ne $net} {set up [driver_input_net $up]} {
        incr level
    }
    return [list [$net getName] $level $master {*}[lmap lead $leads {format %.1f $lead}]]
}

set sram_taps {}
foreach inst $srams {
    set name [$inst getName]
    set cell [get_cells [string map {\\ {}} $name]]
    set flops [channel_flops $cell]
    if {![llength $flops]} {
        error "sram clocks: $name has no channel flops"
    }
    set leaf_nets {}
    foreach flop $flops {
        dict incr leaf_nets [[[odb_inst $flop] findITerm CLK] getNet]
    }
    set leaf_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_nets] 0]
    if {[clock_source_of $leaf_net] ne [dict get $sram_sources $name]} {
        error "sram clocks: the channel flops of $name are clocked from [clock_source_of $leaf_net], the SRAM from [dict get $sram_sources $name]"
    }
    set clock [get_name [lindex [get_property [get_pins -of_objects [lindex $flops 0] -filter "is_clock"] clocks] 0]]
    set sram_pin [get_pins [get_full_name $cell]/clk]

    set pin_box [[$inst findITerm clk] getBBox]
    set macro_box [$inst getBBox]
    set side [expr {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax] ? -1.5 : 1.5}]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu + $side}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    [$inst findITerm clk] connect $leaf_net
    set buffer [insert_buffer -buffer_cell [lindex $::env(SRAM_CLOCK_BUFFERS) 0] -load_pins $sram_pin \
        -location [list $x $y] -buffer_name sram_clock_buffer -net_name sram_clock]
    set sram [dict create name $name buffer [odb_inst $buffer] leaf_net $leaf_net flops $flops clock $clock sram_pin $sram_pin]
    choose_tap $sram
    lappend sram_taps $sram
}
foreach sram $sram_taps {
    choose_tap $sram
}

# Tree repair
# The tree is evened out once the SRAM buffers load it, with the SRAM pins
# taken off so that their lead does not count as skew, and each buffer is
# then sized again at its tap.
set sram_pins {}
foreach sram $sram_taps {
    set pin [[$block findInst [dict get $sram name]] findITerm clk]
    lappend sram_pins $pin [$pin getNet]
    $pin disconnect
}
hook after_tree
foreach {pin net} $sram_pins {
    $pin connect $net
}
set sram_rows {}
foreach sram $sram_taps {
    lappend sram_rows [list [dict get $sram name] {*}[choose_tap $sram 1]]
    set_dont_touch [get_cells [[dict get $sram buffer] getName]]
}

# Scan chains
source $flow_dir/scan_restitch.tcl

# Timing after the tree
# The SDC is read again so that port budgets count from the built tree, then
# both corners are repaired together, setup first.
read_constraints_after_tree
set_lanes_aside
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
repair_hold $::env(HOLD_SLACK_MARGIN) $::env(SCAN_HOLD_SLACK_MARGIN)
set hold_classes [hold_cell_classes $existing]
set hold_cells [tcl::mathop::+ {*}[dict values $hold_classes]]
detailed_placement
check_placement -verbose
read_constraints_after_tree
check_macros
connect_supplies
check_supplies

# Clock figures
# The SRAM taps go beside the stage's clock table.
estimate_parasitics -placement
set out $::env(STAGE_DIR)
set lines [list [format "%-36s %-28s %5s  %-22s %s" sram tap_net level buffer "mean lead at the choice, SS and FF (ps)"]]
foreach row $sram_rows {
    lappend lines [format "%-36s %-28s %5d  %-22s %s" {*}[lrange $row 0 3] [join [lrange $row 4 end] {, }]]
}
set file [open $out/sram_taps.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

set class_text [join [lmap {class count} $hold_classes {list $count $class}] {, }]
report_stage cts [dict merge [dict create hold_cells $hold_cells] [dict map {class count} $hold_classes {set count}] \
    [dict create scan_links_across_leaves $after note "$hold_cells hold cells ($class_text); scan links across leaves $before before and $after after stitching again"]]

write_db $out/$::env(DESIGN_TOP).odb
write_def $out/$::env(DESIGN_TOP).def
