# Clock tree stage: converter outputs, clock root, trees, SRAM clocks, repair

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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Free sites
# Taps and endcaps are fixed in the rows; a cell that is placed by hand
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
    error "converter: no row at [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] um"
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
        error "converter: no room for [$inst getName] in [$row getName]"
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

proc swap_master {cell master} {
    set inst [odb_inst $cell]
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
}

# Converter outputs
# Each of the 20 outputs leaves through its felg_ddr_out (inverter and
# AO222 mux) and the port buffer. The three cells of every output get the
# same masters and the same places beside their pin, so that lanes and
# forwarded clocks see the same delays, and nothing may resize or rebuffer
# them afterwards.
set ddr_muxes [get_cells -hier *u_mux -filter "ref_name =~ AO222x2_ASAP7_75t_*"]
if {[llength $ddr_muxes] != 20} {
    error "converter: expected 20 DDR output muxes, found [llength $ddr_muxes]"
}
set select_net [get_nets -of_objects [get_ports dac_clk]]
set select_pins {}
set converter_cells {}
set converter_wires {}
# The single cell, buffer or inverter, that a net drives alone
proc repeater_after {net} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
        return {}
    }
    set cell [get_cells -of_objects $loads]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
        return {}
    }
    return $cell
}

set output_index 0
foreach mux $ddr_muxes {
    # Placement repair may have put buffers or pairs of inverters between a
    # mux and its port. They are replaced by one port buffer, so that every
    # output has the same three cells.
    set mux_out [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]
    set chain {}
    set net $mux_out
    set port {}
    while {![llength $port] && [llength [set cell [repeater_after $net]]]} {
        lappend chain $cell
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        set port [get_ports -quiet -of_objects $net]
    }
    if {[llength $port] != 1} {
        error "converter: [get_full_name $mux] does not reach a port through buffers"
    }
    set port_net [$block findNet [get_full_name $net]]
    set mux_net [$block findNet [get_full_name $mux_out]]
    set location [[odb_inst [lindex $chain end]] getLocation]
    set inner_nets {}
    foreach cell $chain {
        set inst [odb_inst $cell]
        foreach pin [$inst getITerms] {
            set pin_net [$pin getNet]
            if {$pin_net ne "NULL" && $pin_net ne $port_net && $pin_net ne $mux_net && [lsearch -exact $inner_nets $pin_net] < 0} {
                lappend inner_nets $pin_net
            }
        }
        odb::dbInst_destroy $inst
    }
    foreach inner $inner_nets {
        odb::dbNet_destroy $inner
    }
    set new_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CONVERTER_BUFFER)] converter_buffer_$output_index]
    incr output_index
    $new_buffer setLocation {*}$location
    $new_buffer setPlacementStatus PLACED
    [$new_buffer findITerm A] connect $mux_net
    [$new_buffer findITerm Y] connect $port_net
    set buffer [get_cells [$new_buffer getName]]
    set mux_out [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]
    set port_net [get_nets -of_objects $port]
    set inverter [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $mux -filter "name == B2"]] -filter "direction == output"]]
    if {[get_full_name [get_nets -of_objects [get_pins -of_objects $inverter -filter "name == A"]]] ne [get_full_name $select_net]} {
        error "converter: [get_full_name $mux] does not take its select from the dac_clk pin"
    }
    swap_master $mux $::env(CONVERTER_MUX)
    swap_master $inverter $::env(CONVERTER_INVERTER)

    set bterm [$block findBTerm [get_full_name $port]]
    set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    set x [place_west_of [odb_inst $buffer] [$core xMax] $pin_y]
    set x [place_west_of [odb_inst $mux] $x $pin_y]
    place_west_of [odb_inst $inverter] $x $pin_y

    lappend converter_cells $mux $inverter $buffer
    lappend converter_wires $mux_out $port_net
    lappend select_pins [get_pins -of_objects $mux -filter "name == A2"] [get_pins -of_objects $inverter -filter "name == A"]
}
puts "converter: 20 outputs placed beside their pins"

# dac_clk branches
# The 40 select pins hang on one buffer at the dac_clk pin, in the middle of
# the stack of outputs, so that every mux sees the same select edge within a
# picosecond. A second buffer there feeds the scan mux of the launch flops'
# tree. The tree builder leaves the port net and the select branch alone.
set select_buffer [insert_buffer -buffer_cell $::env(SELECT_BUFFER) -load_pins $select_pins \
    -buffer_name dac_select_buffer -net_name dac_select]
set tree_pins [get_pins -of_objects [get_nets -of_objects [get_ports dac_clk]] -filter "direction == input && name == B1"]
set tree_buffer [insert_buffer -buffer_cell $::env(DAC_TREE_BUFFER) -load_pins $tree_pins \
    -buffer_name dac_tree_buffer -net_name dac_tree]
set bterm [$block findBTerm dac_clk]
set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
set x [place_west_of [odb_inst $select_buffer] [$core xMax] $pin_y]
place_west_of [odb_inst $tree_buffer] $x $pin_y
set select_branch [get_nets -of_objects [get_pins -of_objects $select_buffer -filter "direction == output"]]
set port_branch [get_nets -of_objects [get_ports dac_clk]]
set_dont_touch [concat $converter_cells $converter_wires [list $select_buffer $select_branch $tree_buffer]]

# Forwarded clock delay
# Each forwarded clock must reach its pin about 25 ps after its lanes at both
# corners. The extra delay is wire on the port net, routed on the thin
# layers, because a cell delay would shrink by half at the fast corner.
hook converter_routing {*}[converter_nets]

# Clock roots
# core_clk climbs the south gap from its pin, and its scan mux, the root of
# the tree, stands where the gap opens into the middle band, so that the
# tree reaches the four tiles alike. Placement fixes it there; a mux left
# free goes to the die centre. The three scan muxes are SLVT, which takes
# 13 ps off each root at SS.
set root_mux [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"]]
if {[llength $root_mux] != 1} {
    error "clocks: core_clk drives [llength $root_mux] cells, not one scan mux"
}
if {[[odb_inst $root_mux] getPlacementStatus] ni {FIRM LOCKED}} {
    set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
    place_west_of [odb_inst $root_mux] $center_x $center_y
}
set clock_muxes [get_cells -hier *u_mux -filter "ref_name =~ AO22x*"]
if {[llength $clock_muxes] != 3} {
    error "clocks: expected 3 scan muxes, found [llength $clock_muxes]"
}
foreach mux $clock_muxes {
    swap_master $mux $::env(CLOCK_MUX)
}
detailed_placement
check_placement -verbose

# SRAM clocks
# The tree builder would put the SRAMs on a tree of their own and clock them
# far from their flops, so their clock pins are taken off before the tree
# and hung on it afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        [$inst findITerm clk] disconnect
    }
}

# Trees
set cts_options [list -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
clock_tree_synthesis {*}$cts_options {*}[hook cts_arguments [list $port_branch $select_branch]]

# SRAMs on the tree
# Each SRAM gets a clock buffer of its own beside its clock pin, because its
# 25 fF pin would slow a whole branch of the tree. The buffer hangs on the
# net two levels above the leaves that clock the SRAM's request flops, so
# that the SRAM samples about one buffer delay before they launch, which
# covers most of its 50 ps hold. Where that leads by less than
# SRAM_CLOCK_LEAD_MIN at either corner the next level up is tried, and the
# level nearest the window is kept. One level is worth about twice as much
# at SS as at FF, so the window can hold at one corner only.
set lead_low $::env(SRAM_CLOCK_LEAD_MIN)
set lead_high $::env(SRAM_CLOCK_LEAD_MAX)
estimate_parasitics -placement

proc request_flops {inst} {
    set cell [get_cells [$inst getName]]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set flops {}
    foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
        if {[get_property $start is_sequential] && ![get_property $start is_macro]} {
            lappend flops $start
        }
    }
    return $flops
}

# The net one level up: the clock input of the buffer, clock gate or scan
# mux that drives net
proc driver_input_net {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            foreach name {A CLK B1} {
                set input [[$pin getInst] findITerm $name]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    return [$input getNet]
                }
            }
        }
    }
    return NULL
}

# Returns {corner {low mean high}} of the lead of a SRAM clock pin over its
# request flops, taking each pin midway between early and late arrival.
proc sram_lead {sram_pin flops clock} {
    set leads {}
    foreach corner $::library_corners {
        lassign [pin_arrival $sram_pin $clock $corner] early late
        set sram_at [expr {($early + $late) / 2.0}]
        set values {}
        foreach flop $flops {
            set arrival [pin_arrival [get_pins -of_objects $flop -filter "is_clock"] $clock $corner]
            if {[llength $arrival]} {
                lappend values [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0 - $sram_at}]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set leads $corner [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    }
    return $leads
}

set lead_rows {}
foreach inst $srams {
    set name [$inst getName]
    set flops [request_flops $inst]
    if {![llength $flops]} {
        error "sram clocks: $name has no request flops"
    }
    set leaf_nets {}
    foreach flop $flops {
        dict incr leaf_nets [[[odb_inst $flop] findITerm CLK] getNet]
    }
    set net [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_nets] 0]
    set clock [get_name [lindex [get_property [get_pins -of_objects [lindex $flops 0] -filter "is_clock"] clocks] 0]]
    set sram_pin [get_pins $name/clk]

    set pin_box [[$inst findITerm clk] getBBox]
    set macro_box [$inst getBBox]
    set side [expr {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax] ? -1.5 : 1.5}]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu + $side}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    [$inst findITerm clk] connect [driver_input_net $net]
    set buffer [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins $sram_pin -location [list $x $y] \
        -buffer_name sram_clock_buffer -net_name sram_clock]
    set buffer_input [[odb_inst $buffer] findITerm A]

    set best {}
    for {set level 2} {$level <= $::env(SRAM_CLOCK_LEVELS)} {incr level} {
        set net [driver_input_net $net]
        if {$net eq "NULL"} {
            break
        }
        $buffer_input disconnect
        $buffer_input connect $net
        set leads [sram_lead $sram_pin $flops $clock]
        set fits 1
        set distance 0.0
        foreach corner $::library_corners {
            set mean [lindex [dict get $leads $corner] 1]
            if {$mean < $lead_low || $mean > $lead_high} {
                set fits 0
            }
            set distance [expr {$distance + max(0.0, $lead_low - $mean, $mean - $lead_high)}]
        }
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $net $level $leads]
        }
        if {$fits} {
            break
        }
    }
    lassign $best distance net level leads
    $buffer_input disconnect
    $buffer_input connect $net
    lappend lead_rows [list $name [$net getName] $level $flops $sram_pin $clock]
}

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
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_cells 0
set sram_hold_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} {
        continue
    }
    incr hold_cells
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            foreach load [[$pin getNet] getITerms] {
                if {[[[$load getInst] getMaster] isBlock]} {
                    incr sram_hold_cells
                    break
                }
            }
        }
    }
}
detailed_placement
check_placement -verbose
hook after_tree
read_constraints_after_tree
check_macros
connect_supplies
check_supplies

# Clock figures
estimate_parasitics -placement
set out $::env(STAGE_DIR)
set clock_lines [list [format "%-8s %-6s %10s %10s %8s" clock corner first_ps last_ps skew_ps]]
set figures [dict create]
foreach clock {core_clk dac_clk hclk} {
    foreach corner $::library_corners {
        lassign [clock_spread $clock $corner] low high skew
        lappend clock_lines [format "%-8s %-6s %10.1f %10.1f %8.1f" $clock $corner $low $high $skew]
        dict set figures "${clock}_insertion_${corner}_ps" [format %.1f $high]
        dict set figures "${clock}_skew_${corner}_ps" [format %.1f $skew]
    }
}
lappend clock_lines "" [format "%-36s %-26s %5s %5s  %s" sram clock_net level flops "lead by corner: least, mean, most (ps)"]
foreach row $lead_rows {
    lassign $row name net level flops sram_pin clock
    set leads [sram_lead $sram_pin $flops $clock]
    set text {}
    dict for {corner values} $leads {
        lappend text "$corner [join [lmap value $values {format %.1f $value}] {, }]"
        set key sram_lead_${corner}_ps
        if {![dict exists $figures $key] || [lindex $values 1] < [dict get $figures $key]} {
            dict set figures $key [format "%.1f" [lindex $values 1]]
        }
    }
    lappend clock_lines [format "%-36s %-26s %5d %5d  %s" $name $net $level [llength $flops] [join $text {; }]]
}
dict set figures hold_cells $hold_cells
dict set figures sram_hold_cells $sram_hold_cells
dict set figures note [format "core_clk %s ps insertion and %s ps skew at SS; SRAM lead %s ps at SS and %s at FF; %d hold cells" \
    [dict get $figures core_clk_insertion_slow_ps] [dict get $figures core_clk_skew_slow_ps] \
    [dict get $figures sram_lead_slow_ps] [dict get $figures sram_lead_fast_ps] $hold_cells]
set file [open $out/clocks.txt w]
puts $file [join $clock_lines \n]
close $file
puts [join $clock_lines \n]

report_stage cts $figures

write_db $out/$::env(DESIGN_TOP).odb
write_def $out/$::env(DESIGN_TOP).def
