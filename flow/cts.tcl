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

proc pin_y {bterm} {
    set box [$bterm getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Converter outputs
# Each of the 20 converter ports leaves through an output stage of
# felg_ddr_out, some of whose cells take dac_clk straight from the port. A
# stage is known by the instance name that its cells share, and its cell
# that drives a port by tracing back from the port past the buffers that
# placement may have added. An output's own cells are those that share the
# name of that cell up to its last dot, where the stage builds one group of
# cells for each output. The stage's other cells, such as select phases
# made once for several outputs, are shared.
proc parent_name {name} {
    return [string range $name 0 [expr {[string last . $name] - 1}]]
}

proc leaf_name {inst} {
    set name [$inst getName]
    return [string range $name [expr {[string last . $name] + 1}] end]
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

proc by_name {insts} {
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

set select_net [$block findNet [get_full_name [get_nets -of_objects [get_ports dac_clk]]]]
set roots {}
foreach pin [$select_net getITerms] {
    lappend roots [parent_name [[$pin getInst] getName]]
}
set roots [lsort -unique $roots]

proc root_of {name} {
    foreach root $::roots {
        if {[string first "$root." $name] == 0} {
            return $root
        }
    }
    return ""
}

set outputs {}
foreach port [get_ports {dac0_lane[*] dac0_frame dac1_lane[*] dac1_frame fwd_clk[*]}] {
    set port_net [$block findNet [get_full_name [get_nets -of_objects $port]]]
    set net $port_net
    set chain {}
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "converter: [get_full_name $port] has no driver"
        }
        set inst [$driver getInst]
        if {[root_of [$inst getName]] ne ""} {
            break
        }
        if {![is_repeater $inst] || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
            error "converter: [get_full_name $port] is driven through [$inst getName], which is in no output stage"
        }
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    lappend outputs [dict create port $port port_net $port_net out_inst $inst out_net $net chain $chain \
        root [root_of [$inst getName]] group [parent_name [$inst getName]]]
}
if {[llength $outputs] != 20} {
    error "converter: expected 20 outputs, found [llength $outputs]"
}
set roots [lsort -unique [lmap output $outputs {dict get $output root}]]

set stage_cells [dict create]
foreach inst [$block getInsts] {
    set root [root_of [$inst getName]]
    if {$root ne ""} {
        dict lappend stage_cells $root $inst
    }
}
set owned {}
set output_cells {}
foreach output $outputs {
    dict with output {
        set cells {}
        foreach inst [dict get $stage_cells $root] {
            if {$group eq $root || [string first "$group." [$inst getName]] == 0} {
                lappend cells $inst
            }
        }
    }
    lappend owned {*}$cells
    lappend output_cells $cells
}
set shared [dict create]
foreach root $roots {
    foreach inst [dict get $stage_cells $root] {
        if {$inst ni $owned} {
            dict lappend shared $root $inst
        }
    }
}

# Masters
# Placement repair sizes the stages of the lanes but not those of the
# forwarded clocks, so every cell takes one master for all outputs by its
# leaf name: the one that CONVERTER_MASTERS names, else the one that all its
# copies already share. A named master must have the same pins.
set masters [dict create {*}$::env(CONVERTER_MASTERS)]
set by_leaf [dict create]
dict for {root insts} $stage_cells {
    foreach inst $insts {
        dict lappend by_leaf [leaf_name $inst] $inst
    }
}
proc pin_names {master} {
    return [lsort [lmap pin [$master getMTerms] {$pin getName}]]
}
dict for {leaf insts} $by_leaf {
    if {[dict exists $masters $leaf]} {
        set master [[ord::get_db] findMaster [dict get $masters $leaf]]
        if {$master eq "NULL" || [pin_names $master] ne [pin_names [[lindex $insts 0] getMaster]]} {
            error "converter: CONVERTER_MASTERS gives $leaf [dict get $masters $leaf], which does not fit [[[lindex $insts 0] getMaster] getName]"
        }
    } else {
        set found [lsort -unique [lmap inst $insts {[$inst getMaster] getName}]]
        if {[llength $found] != 1} {
            error "converter: the copies of $leaf have masters [join $found {, }]; name one in CONVERTER_MASTERS"
        }
        set master [[ord::get_db] findMaster [lindex $found 0]]
    }
    foreach inst $insts {
        if {[$inst getMaster] ne $master} {
            $inst swapMaster $master
        }
    }
}

# Each output keeps its own cells and one port buffer, in one row beside its
# pin: the buffer against the core edge, the cell that drives it west of it
# and the output's other cells after that. The shared cells of a stage take
# the row above the middle one of its outputs.
set converter_cells {}
set converter_nets {}
set index 0
foreach output $outputs cells $output_cells {
    dict with output {
        foreach inst $chain {
            set inner [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$inner ne $out_net} {
                odb::dbNet_destroy $inner
            }
        }
        if {$out_net eq $port_net} {
            set out_net [odb::dbNet_create $block converter_$index]
            [net_driver $port_net] connect $out_net
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CONVERTER_BUFFER)] converter_buffer_$index]
        [$buffer findITerm A] connect $out_net
        [$buffer findITerm Y] connect $port_net
        incr index

        set y [pin_y [$block findBTerm [get_full_name $port]]]
        set x [place_west_of $buffer [$core xMax] $y]
        set x [place_west_of $out_inst $x $y]
        foreach inst [by_name $cells] {
            if {$inst ne $out_inst} {
                set x [place_west_of $inst $x $y]
            }
        }
        lappend converter_cells {*}[lmap inst [concat $cells [list $buffer]] {get_cells [$inst getName]}]
        lappend converter_nets [get_nets [$out_net getName]] [get_nets [$port_net getName]]
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {root insts} $shared {
    set ys [lsort -integer [lmap output $outputs {
        expr {[dict get $output root] eq $root ? [pin_y [$block findBTerm [get_full_name [dict get $output port]]]] : [continue]}
    }]]
    set y [expr {[lindex $ys [expr {[llength $ys] / 2}]] + $row_height}]
    set x [$core xMax]
    foreach inst [by_name $insts] {
        set x [place_west_of $inst $x $y]
        lappend converter_cells [get_cells [$inst getName]]
    }
}

# Select and clock nets of the stages: the nets that the stage cells on the
# port net drive, which the tree builder must leave alone
set select_pins {}
set phase_nets {}
foreach pin [$select_net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [root_of [$inst getName]] in $roots} {
        lappend select_pins [get_pins [$inst getName]/[[$pin getMTerm] getName]]
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend phase_nets [get_nets [[$out getNet] getName]]
            }
        }
    }
}
puts "converter: 20 outputs placed beside their pins, [llength $select_pins] select pins"

# dac_clk branches
# Where SELECT_BUFFER is given, the select pins hang on one buffer at the
# dac_clk pin, in the middle of the outputs, so that every stage sees the
# same select edge within a picosecond. A buffer there also feeds the rest
# of the port's loads, the scan mux of the launch flops' tree. The tree
# builder leaves the port net and the select branch alone.
set skipped [list [get_nets -of_objects [get_ports dac_clk]]]
set select_cells {}
if {$::env(SELECT_BUFFER) ne ""} {
    set select_buffer [insert_buffer -buffer_cell $::env(SELECT_BUFFER) -load_pins $select_pins \
        -buffer_name dac_select_buffer -net_name dac_select]
    set select_branch [get_nets -of_objects [get_pins -of_objects $select_buffer -filter "direction == output"]]
    lappend skipped $select_branch
    lappend select_cells $select_buffer $select_branch
    set select_pins [get_pins -of_objects $select_buffer -filter "direction == input"]
}
set select_names [lmap pin $select_pins {get_full_name $pin}]
set tree_pins {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports dac_clk]] -filter "direction == input"] {
    if {[get_full_name $pin] ni $select_names} {
        lappend tree_pins $pin
    }
}
set tree_buffer [insert_buffer -buffer_cell $::env(DAC_TREE_BUFFER) -load_pins $tree_pins \
    -buffer_name dac_tree_buffer -net_name dac_tree]
set y [pin_y [$block findBTerm dac_clk]]
set x [$core xMax]
if {$::env(SELECT_BUFFER) ne ""} {
    set x [place_west_of [odb_inst $select_buffer] $x $y]
}
place_west_of [odb_inst $tree_buffer] $x $y
lappend skipped {*}$phase_nets
set_dont_touch [concat $converter_cells $converter_nets $select_cells $phase_nets [list $tree_buffer]]

# Forwarded clock delay
# Each forwarded clock must reach its pin about 25 ps after its lanes at both
# corners. The extra delay is wire on the port net, routed on the thin
# layers, because a cell delay would shrink by half at the fast corner.
hook converter_routing {*}[converter_nets]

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
set clock_muxes [get_cells u_clocks.u_mux_*.u_mux]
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
clock_tree_synthesis {*}$cts_options {*}[hook cts_arguments [lsort -unique $skipped]]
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

report_stage cts [dict create hold_cells $hold_cells sram_hold_cells $sram_hold_cells note "$hold_cells hold cells"]

write_db $out/$::env(DESIGN_TOP).odb
write_def $out/$::env(DESIGN_TOP).def
