# Converter outputs placed by hand beside the east pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set converter_masters [dict create {*}$::env(CONVERTER_MASTERS)]

proc driver_cell {net} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        return {}
    }
    return [get_cells -of_objects $driver]
}

proc is_repeater_cell {cell} {
    set lib_cell [get_lib_cells -of_objects $cell]
    return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
}

proc sorted_by_name {insts} {
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

# Placement repair resizes the cells of the lanes but not those of the
# forwarded clocks, so every cell of the output stages goes back to the
# master that CONVERTER_MASTERS gives for its leaf name.
proc restore_master {inst} {
    set name [$inst getName]
    set leaf [string range $name [expr {[string last . $name] + 1}] end]
    if {![dict exists $::converter_masters $leaf]} {
        error "lanes: CONVERTER_MASTERS names no master for $leaf ($name)"
    }
    set master [dict get $::converter_masters $leaf]
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
}

# Port buffers
# Placement may have put buffers or pairs of inverters between an output
# mux and its port. They are replaced by one CONVERTER_BUFFER, so that all 20
# outputs end in the same cell.
set converter_ports [get_ports {dac0_lane[*] dac0_frame dac1_lane[*] dac1_frame fwd_clk[*]}]
if {[llength $converter_ports] != 20} {
    error "lanes: expected 20 converter ports, found [llength $converter_ports]"
}
set buffer_master [[ord::get_db] findMaster $::env(CONVERTER_BUFFER)]
set muxes {}
set output_buffers {}
set converter_wires {}
foreach port $converter_ports {
    set port_name [get_full_name $port]
    set port_net [get_nets -of_objects $port]
    set chain {}
    set inverters 0
    set mux [driver_cell $port_net]
    while {[llength $mux] && [is_repeater_cell $mux]} {
        lappend chain $mux
        incr inverters [get_property [get_lib_cells -of_objects $mux] is_inverter]
        set mux [driver_cell [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == input"]]]
    }
    if {![llength $mux] || $inverters % 2} {
        error "lanes: $port_name is not driven by an output mux through buffers"
    }
    set mux_net [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]
    foreach cell $chain {
        set inst [sta::sta_to_db_inst $cell]
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {$net ne [sta::sta_to_db_net $port_net] && $net ne [sta::sta_to_db_net $mux_net]} {
                $pin disconnect
                if {![llength [$net getITerms]]} {
                    odb::dbNet_destroy $net
                }
            }
        }
        odb::dbInst_destroy $inst
    }

    # A mux that drives its port directly gets a net of its own first.
    set suffix [string map {[ _ ] {}} $port_name]
    if {![llength $chain]} {
        set mux_pin [sta::sta_to_db_pin [get_pins -of_objects $mux -filter "direction == output"]]
        $mux_pin disconnect
        set new_net [odb::dbNet_create $block converter_mux_$suffix]
        $mux_pin connect $new_net
        set mux_net [sta::db_to_sta_net $new_net]
    }
    set buffer [odb::dbInst_create $block $buffer_master converter_buffer_$suffix]
    [$buffer findITerm A] connect [sta::sta_to_db_net $mux_net]
    [$buffer findITerm Y] connect [sta::sta_to_db_net $port_net]
    dict set output_buffers $port_name $buffer
    dict set muxes $port_name [sta::sta_to_db_inst $mux]
    lappend converter_wires $mux_net $port_net
}

# Output stages
# The cells of one output share the instance name of its mux up to the last
# dot. After their masters are restored, every output must hold the same
# cells, or the lanes would not match their forwarded clocks.
set output_cells {}
set reference {}
dict for {port_name mux} $muxes {
    set prefix [string range [$mux getName] 0 [string last . [$mux getName]]]
    set others {}
    foreach inst [$block getInsts] {
        if {$inst ne $mux && [string first $prefix [$inst getName]] == 0} {
            lappend others $inst
        }
    }
    set cells [concat [list $mux] [sorted_by_name $others]]
    foreach inst $cells {
        restore_master $inst
    }
    set signature [lmap inst $cells {
        list [string range [$inst getName] [string length $prefix] end] [[$inst getMaster] getName]
    }]
    if {![llength $reference]} {
        set reference $signature
    } elseif {$signature ne $reference} {
        error "lanes: $port_name is built of $signature, not of $reference"
    }
    dict set output_cells $port_name $cells
}

# Launch cells
# The timer takes the slowest slew that reaches a mux output from any of its
# inputs for the select path too, so a launch flop far from its mux slows the
# lane edge itself. Each data input of a mux is walked back through
# repeaters to its flop, and the cells found go beside the mux.
set launch_cells {}
dict for {port_name cells} $output_cells {
    set group {}
    set flops 0
    foreach inst $cells {
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
                continue
            }
            set driver [driver_cell [sta::db_to_sta_net [$pin getNet]]]
            while {[llength $driver] && [sta::sta_to_db_inst $driver] ni [concat $cells $group]} {
                if {[get_property $driver is_sequential]} {
                    lappend group [sta::sta_to_db_inst $driver]
                    incr flops
                    break
                }
                if {![is_repeater_cell $driver] || [string match *u_select_* [get_full_name $driver]]} {
                    break
                }
                lappend group [sta::sta_to_db_inst $driver]
                set driver [driver_cell [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]]
            }
        }
    }
    if {$flops != 2} {
        error "lanes: $port_name has $flops launch flops behind its mux, not two"
    }
    dict set launch_cells $port_name $group
}

# Select phases
# Each antenna's select buffer and select inverter take dac_clk straight
# from its pin. The other load of the port net, the scan mux at the root of
# the launch flops' tree, goes behind a small buffer at the pin, so that the
# port net stays short and light.
if {$::env(SELECT_BUFFER) ne ""} {
    error "lanes: SELECT_BUFFER names $::env(SELECT_BUFFER), but the select phases take dac_clk from its pin"
}
set port_net [get_nets -of_objects [get_ports dac_clk]]
set phase_cells {}
set tree_pins {}
foreach pin [get_pins -of_objects $port_net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match *u_select_* [get_full_name $cell]]} {
        lappend phase_cells $cell
        restore_master [sta::sta_to_db_inst $cell]
    } else {
        lappend tree_pins $pin
    }
}
if {[llength $phase_cells] != 4} {
    error "lanes: dac_clk feeds [llength $phase_cells] select cells, not a buffer and an inverter for each antenna"
}
set tree_buffer [insert_buffer -buffer_cell $::env(DAC_TREE_BUFFER) -load_pins $tree_pins \
    -buffer_name dac_tree_buffer -net_name dac_tree]
set phase_nets [lmap cell $phase_cells {get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]}]

# Select pin of the forwarded clocks
# A lane falls slower than it rises, through either select phase, so at each
# dac_clk edge its two edges straddle a point that lies later than the
# forwarded clock's rising edge and earlier than its falling one, which
# follow the select buffer. The setup check binds at the rising edge and the
# hold check at the falling one, and that offset is spent twice. The first
# NAND2 of each forwarded clock takes its select on FORWARDED_SELECT_PIN:
# pin B's rising arc is faster than pin A's at the select's slew and its
# falling arc the same, so the clock's falling edge comes earlier against its
# rising one. The NAND2 is symmetric in its inputs, so the logic is the same.
set select_pin $::env(FORWARDED_SELECT_PIN)
if {$select_pin ni {A B}} {
    error "lanes: FORWARDED_SELECT_PIN is '$select_pin', neither A nor B"
}
set phase_db_nets [lmap net $phase_nets {sta::sta_to_db_net $net}]
foreach antenna {0 1} {
    set gate {}
    foreach inst [dict get $output_cells fwd_clk\[$antenna\]] {
        if {[string match *.u_nand_fall [$inst getName]]} {
            set gate $inst
        }
    }
    if {$gate eq ""} {
        error "lanes: fwd_clk\[$antenna\] has no u_nand_fall"
    }
    set pin_a [$gate findITerm A]
    set pin_b [$gate findITerm B]
    set net_a [$pin_a getNet]
    set net_b [$pin_b getNet]
    set on_select [expr {$net_a in $phase_db_nets ? "A" : ($net_b in $phase_db_nets ? "B" : "")}]
    if {$on_select eq ""} {
        error "lanes: [$gate getName] takes no select phase"
    }
    if {$on_select ne $select_pin} {
        $pin_a disconnect
        $pin_b disconnect
        $pin_a connect $net_b
        $pin_b connect $net_a
    }
    if {[[$gate findITerm $select_pin] getNet] ni $phase_db_nets} {
        error "lanes: [$gate getName] does not take its select on pin $select_pin"
    }
}

# Rows and sites
# A cell is placed, fixed, with its east edge at or west of the given x,
# clear of the taps, the end caps and the cells placed before it. Taps and
# end caps line up in the rows of one orientation, so outputs placed in such
# rows land on the same sites.
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc place_west {inst row east} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set west [expr {[$box xMin] + (($east - $width - [$box xMin]) / $site) * $site}]
    set spans [expr {[dict exists $::taken [$box yMin]] ? [dict get $::taken [$box yMin]] : {}}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $spans {
            lassign $span low high
            if {$west < $high && $low < $west + $width} {
                set west [expr {[$box xMin] + (($low - $width - [$box xMin]) / $site) * $site}]
                set moved 1
            }
        }
    }
    if {$west < [$box xMin]} {
        error "lanes: no room for [$inst getName] in [$row getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $west [$box yMin]
    $inst setPlacementStatus FIRM
    dict lappend ::taken [$box yMin] [list $west [expr {$west + $width}]]
    return $west
}

proc port_pin_y {port_name} {
    set box [[$::block findBTerm $port_name] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The row of the given orientation that reaches the east edge nearest to y,
# or the row offset rows above that one
proc row_near {y orient {offset 0}} {
    set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$::block getRows]]
    set best -1
    for {set index 0} {$index < [llength $rows]} {incr index} {
        set box [[lindex $rows $index] getBBox]
        if {[[lindex $rows $index] getOrient] ne $orient || [$box xMax] < [$::core xMax]} {
            continue
        }
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0} {
        error "lanes: no $orient row reaches the east edge"
    }
    return [lindex $rows [expr {$best + $offset}]]
}

# Outputs
# Each output takes the R0 row nearest to its pin: the port buffer against
# the east end, the mux west of it and the rest of the output's cells after
# that. Its launch cells take the row below, from the east end. All 20 then
# have the same cells on the same sites, and only the jog from the buffer to
# the pin differs, by less than a row.
#
# A forwarded clock's launch cells start below the west end of its own cells
# instead, to leave M2 and M3 free beside its pin for the turns of its wire.
# With them at the east end, the router could draw fwd_clk[0] out to about
# 35 um at most. The router draws a net's turns only near its route, and
# with the port buffer beside the pin it stopped at about 63 um, so a
# forwarded clock's cells stand FORWARDED_BUFFER_SETBACK um back from the
# edge. Their select phases stay at the edge, among the lanes they drive.
set setback [expr {round($::env(FORWARDED_BUFFER_SETBACK) * [$block getDbUnitsPerMicron])}]
set output_west {}
foreach port_name [dict keys $output_cells] {
    set row [row_near [port_pin_y $port_name] R0]
    set east [expr {[string match fwd_clk* $port_name] ? [$core xMax] - $setback : [$core xMax]}]
    set east [place_west [dict get $output_buffers $port_name] $row $east]
    foreach inst [dict get $output_cells $port_name] {
        set east [place_west $inst $row $east]
    }
    dict set output_west $port_name $east
    set row [row_near [port_pin_y $port_name] R0 -1]
    set east [$core xMax]
    if {[string match fwd_clk* $port_name]} {
        set east [dict get $output_west $port_name]
    }
    foreach inst [dict get $launch_cells $port_name] {
        set east [place_west $inst $row $east]
    }
}

# Each antenna's select buffer and inverter go at the east end of its
# forwarded clock's row, in the middle of the ten muxes they feed. They are
# told apart by the cells that they drive.
set phase_insts [lmap cell $phase_cells {sta::sta_to_db_inst $cell}]
foreach antenna {0 1} {
    set forwarded fwd_clk\[$antenna\]
    set phases {}
    foreach inst [dict get $output_cells $forwarded] {
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
                continue
            }
            foreach driver [[$pin getNet] getITerms] {
                if {[$driver isOutputSignal] && [$driver getInst] in $phase_insts && [$driver getInst] ni $phases} {
                    lappend phases [$driver getInst]
                }
            }
        }
    }
    if {[llength $phases] != 2} {
        error "lanes: $forwarded takes [llength $phases] select phases, not two"
    }
    set row [row_near [port_pin_y $forwarded] R0]
    set east [$core xMax]
    foreach inst [sorted_by_name $phases] {
        set east [place_west $inst $row $east]
    }
}
place_west [sta::sta_to_db_inst $tree_buffer] [row_near [port_pin_y dac_clk] R0] [$core xMax]

# Nothing may resize, move or buffer these cells and wires afterwards, and
# the tree builder must leave the port net and the phase nets alone.
set converter_cells [concat [list $tree_buffer] $phase_cells]
dict for {port_name cells} $output_cells {
    foreach inst [concat [list [dict get $output_buffers $port_name]] $cells [dict get $launch_cells $port_name]] {
        lappend converter_cells [sta::db_to_sta_inst $inst]
    }
}
set lanes_skip_nets [concat [list $port_net] $phase_nets]
set_dont_touch [concat $converter_cells $converter_wires $lanes_skip_nets]
puts "lanes: 20 outputs of [llength $reference] cells, their launch cells and 4 select phases placed beside their pins"

