# ECO 1 on the released final database: the UNDERFLOW clear crossing and
# the layout revision in ID

set flow_dir [file dirname [info script]]
source $flow_dir/backend.tcl
read_corner_libraries {slow fast}

read_db $::env(RELEASED_DB)
set_dont_use $dont_use_cells
source $flow_dir/rc.tcl
read_constraints_after_tree
set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
extract_own
set before [list [worst max] [worst min]]

# Register names of the patched netlist
# The new flops take the names that synthesis gave them, so that the
# equivalence pairs them one to one.
set in [open $::env(ECO1_NETLIST)]
set netlist [read $in]
close $in
proc synthesized {register} {
    set pattern "\\\\[string map {. \\. \[ \\\[ \] \\\]} $register]\\\$\[A-Za-z0-9_\]+"
    set found [lsort -unique [regexp -all -inline -- $pattern $::netlist]]
    if {[llength $found] != 1} {
        error "eco1: [llength $found] flops for $register in the patched netlist"
    }
    return [string range [lindex $found 0] 1 end]
}

# Existing registers by their RTL names
proc flop {register} {
    set found {}
    foreach suffix {$_DFF_P_ $_DFFE_PP_ $_DFF_N_ $_DFFE_NP_} {
        set inst [$::block findInst $register$suffix]
        if {$inst ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1 || ![string match SDF* [[[lindex $found 0] getMaster] getName]]} {
        error "eco1: [llength $found] scan flops for $register in the released layout"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: [$inst getName]/$pin is unconnected"
    }
    return $net
}

proc inverted {register} {
    return [pin_net [flop $register] QN]
}

# A port's logic net: the input of the buffer that drives it, if one does
proc port_source {port} {
    set net [[$::block findBTerm $port] getNet]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set inst [$pin getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                return [pin_net $inst A]
            }
            return $net
        }
    }
    error "eco1: no driver on port $port"
}

# A clock leaf for new flops: the anchor's own, or the nearest of its
# siblings, which clocks none of the converter's launch flops, so that no
# held clock wire is drawn again
proc holds_launch {net} {
    foreach pin [$net getITerms] {
        if {[regexp {u_dac\.(lane[01]_|frame_|fwd_|u_out)} [[$pin getInst] getName]]} {
            return 1
        }
    }
    return 0
}
proc quiet_leaf {anchor} {
    set own [pin_net $anchor CLK]
    if {![holds_launch $own]} {
        return $own
    }
    lassign [$anchor getLocation] x y
    set driver ""
    foreach pin [$own getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        }
    }
    set parent [pin_net $driver A]
    set best ""
    foreach pin [$parent getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set buffer [$pin getInst]
        set output [$buffer findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [holds_launch [$output getNet]]} {
            continue
        }
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [$output getNet]]
        }
    }
    if {$best eq ""} {
        error "eco1: no clock leaf beside [$own getName] that clocks no launch flop"
    }
    puts "eco1: [$anchor getName] shares [$own getName] with launch flops; new flops take [[lindex $best 1] getName]"
    return [lindex $best 1]
}

# An input port's logic net: the output of the buffer that it alone feeds,
# if there is one
proc port_sink {port} {
    set net [[$::block findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [pin_net $inst Y]
        }
    }
    return $net
}

# Start state
# Every placed cell and its place, to prove after legalization that none
# moved.
set start_places [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        dict set start_places [$inst getName] [$inst getLocation]
    }
}
remove_fillers
set signatures [net_signatures]
set locked [lock_placed]
global_route -start_incremental

# Added cells
# Each takes its master, a place near the anchor it serves, and its pins.
# Nets are named after the cell that drives them, with _y added, because
# a Verilog netlist may not give a net and a cell one name.
set added {}
proc add_cell {name master anchor pins} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    lassign [$anchor getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    foreach {pin net} $pins {
        [$cell findITerm $pin] connect $net
    }
    lappend ::added $cell
    return $cell
}
proc new_net {name} {
    return [odb::dbNet_create $::block ${name}_y]
}
set db [ord::get_db]

# The design's instance under the top: empty for felgueiras
set prefix $::env(ECO1_PREFIX)

# hclk end: the STATUS commit with bit 16, the toggle and the ID term
set host ${prefix}u_regs.u_host
set host_anchor [flop $host.data_active_q]
set word_n [lmap bit {0 1 2 3 4 5 6 7 8 9} {inverted $host.data_word_q\[$bit\]}]
set core_n [inverted $host.data_core_q]
set toggle_name [synthesized $host.underflow_clear_toggle]
foreach name {eco1_idle_word eco1_word_high_a eco1_word_high_b eco1_write_phase eco1_clear_commit eco1_toggle_next eco1_id_select eco1_read_8} {
    set $name [new_net $name]
}
set toggle_n [new_net eco1_toggle_n]
add_cell eco1_idle_word AND5x1_ASAP7_75t_R $host_anchor [list A [inverted $host.bus_state_q\[0\]] B [inverted $host.bus_state_q\[1\]] \
    C [inverted $host.bus_state_q\[2\]] D $core_n E [lindex $word_n 0] Y $eco1_idle_word]
add_cell eco1_word_high_a AND4x1_ASAP7_75t_R $host_anchor [list A [lindex $word_n 2] B [lindex $word_n 3] C [lindex $word_n 4] \
    D [lindex $word_n 5] Y $eco1_word_high_a]
add_cell eco1_word_high_b AND4x1_ASAP7_75t_R $host_anchor [list A [lindex $word_n 6] B [lindex $word_n 7] C [lindex $word_n 8] \
    D [lindex $word_n 9] Y $eco1_word_high_b]
add_cell eco1_write_phase NOR3x1_ASAP7_75t_R $host_anchor [list A [inverted $host.data_active_q] B [inverted $host.data_write_q] \
    C [lindex $word_n 1] Y $eco1_write_phase]
add_cell eco1_clear_commit AND5x1_ASAP7_75t_R $host_anchor [list A $eco1_idle_word B $eco1_word_high_a C $eco1_word_high_b \
    D $eco1_write_phase E [port_sink ahb_hwdata\[16\]] Y $eco1_clear_commit]
add_cell eco1_toggle_next XNOR2x1_ASAP7_75t_R $host_anchor [list A $toggle_n B $eco1_clear_commit Y $eco1_toggle_next]
set toggle [add_cell $toggle_name SDFHx1_ASAP7_75t_R $host_anchor [list D $eco1_toggle_next QN $toggle_n \
    CLK [pin_net $host_anchor CLK] SE [pin_net $host_anchor SE]]]

# ID reads the revision in bit 8
set read_8 [port_source ahb_hrdata\[8\]]
set read_8_driver ""
foreach pin [$read_8 getITerms] {
    if {[$pin isOutputSignal]} {
        set read_8_driver $pin
    }
}
set read_8_anchor [$read_8_driver getInst]
$read_8_driver disconnect
$read_8_driver connect $eco1_read_8
add_cell eco1_id_select AND5x1_ASAP7_75t_R $read_8_anchor [list A $core_n B [lindex $word_n 0] C [lindex $word_n 1] \
    D $eco1_word_high_a E $eco1_word_high_b Y $eco1_id_select]
add_cell eco1_read_8 OR2x2_ASAP7_75t_R $read_8_anchor [list A $eco1_read_8 B $eco1_id_select Y $read_8]

# dac_clk end: synchronizer, last value and the clear
set flag [flop ${prefix}u_dac.underflow_q]
set stage1_name [synthesized ${prefix}u_dac.u_sync_clear.stage1_q]
set stage2_name [synthesized ${prefix}u_dac.u_sync_clear.stage2_q]
set seen_name [synthesized ${prefix}u_dac.underflow_clear_seen_q]
foreach name {eco1_toggle eco1_stage1 eco1_stage2 eco1_stage1_n eco1_stage2_n eco1_seen_n eco1_no_clear
              eco1_started eco1_empty eco1_underflow eco1_flag_next} {
    set $name [new_net $name]
}
set clock [quiet_leaf $flag]
set scan_enable [pin_net $flag SE]
# The toggle's wire to the synchronizer: where the flag lies far from the
# register file's anchor (felgueiras4: 141 um), the new flop's QN cannot
# drive it within the slew limit at SS (0.3223 ns against 0.32 ns on the
# first felgueiras4 layout), so an INVx2 beside the toggle drives it and the
# QN net stays local. Where the two are close (felgueiras: 43 um), the
# inverter stays beside the synchronizer, as in the first layouts.
lassign [$host_anchor getLocation] hx hy
lassign [$flag getLocation] fx fy
set crossing_um [expr {(abs($hx - $fx) + abs($hy - $fy)) / double($dbu)}]
if {$crossing_um > $::env(ECO1_FAR_CROSSING_UM)} {
    add_cell eco1_toggle INVx2_ASAP7_75t_R $host_anchor [list A $toggle_n Y $eco1_toggle]
} else {
    add_cell eco1_toggle INVx1_ASAP7_75t_R $flag [list A $toggle_n Y $eco1_toggle]
}
puts [format "eco1: register file to flag %.1f um" $crossing_um]
set stage1 [add_cell $stage1_name SDFHx1_ASAP7_75t_R $flag [list D $eco1_toggle QN $eco1_stage1_n CLK $clock SE $scan_enable]]
add_cell eco1_stage1 INVx1_ASAP7_75t_R $flag [list A $eco1_stage1_n Y $eco1_stage1]
set stage2 [add_cell $stage2_name SDFHx1_ASAP7_75t_R $flag [list D $eco1_stage1 QN $eco1_stage2_n CLK $clock SE $scan_enable]]
add_cell eco1_stage2 INVx1_ASAP7_75t_R $flag [list A $eco1_stage2_n Y $eco1_stage2]
set seen [add_cell $seen_name SDFHx1_ASAP7_75t_R $flag [list D $eco1_stage2 QN $eco1_seen_n CLK $clock SE $scan_enable]]
add_cell eco1_no_clear XNOR2x1_ASAP7_75t_R $flag [list A $eco1_stage2_n B $eco1_seen_n Y $eco1_no_clear]

# The serializer's underflow condition, apart from the reset that the
# flag's present input already holds
set fifo ${prefix}u_dac.u_fifo
set equal {}
foreach bit {0 1 2 3 4} {
    set net [new_net eco1_equal_$bit]
    add_cell eco1_equal_$bit XNOR2x1_ASAP7_75t_R $flag [list A [inverted $fifo.read_gray_q\[$bit\]] \
        B [inverted $fifo.u_sync_write_gray.stage2_q\[$bit\]] Y $net]
    lappend equal $net
}
add_cell eco1_empty AND5x1_ASAP7_75t_R $flag [list A [lindex $equal 0] B [lindex $equal 1] C [lindex $equal 2] \
    D [lindex $equal 3] E [lindex $equal 4] Y $eco1_empty]
add_cell eco1_started NOR2x1_ASAP7_75t_R $flag [list A [inverted ${prefix}u_dac.started_q] B [inverted ${prefix}u_dac.phase_q] Y $eco1_started]
add_cell eco1_underflow AND5x1_ASAP7_75t_R $flag [list A $eco1_started B [inverted $fifo.dac_req_q] \
    C [inverted $fifo.dac_release_q] D [inverted $fifo.u_sync_core_req.stage2_q] E $eco1_empty Y $eco1_underflow]

# Flag input: the released next state, held low by a clear unless an
# underflow comes in the same cycle
set flag_d [$flag findITerm D]
set flag_next [$flag_d getNet]
$flag_d disconnect
$flag_d connect $eco1_flag_next
add_cell eco1_flag_next OA21x2_ASAP7_75t_R $flag [list A1 $eco1_no_clear A2 $eco1_underflow B $flag_next Y $eco1_flag_next]

# Scan
# The new flops join their domain's chain in front of the anchor, and the
# chain runs on through them as it ran before.
proc stitch {flops anchor} {
    set scan_in [$anchor findITerm SI]
    set previous [$scan_in getNet]
    foreach cell $flops {
        [$cell findITerm SI] connect $previous
        set previous [pin_net $cell QN]
    }
    $scan_in disconnect
    $scan_in connect $previous
}
stitch [list $toggle] $host_anchor
stitch [list $stage1 $stage2 $seen] $flag

# Supplies and placement
# Every released cell stays locked while the new ones are legalized, and
# none may have moved.
connect_supplies
detailed_placement
release $locked
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
        error "eco1: $name moved from [dict get $start_places $name] to [$inst getLocation]"
    }
}
check_placement -verbose
set cell_lines {}
foreach cell $added {
    lassign [$cell getLocation] x y
    lappend cell_lines [format "%-40s %-22s %8.3f %8.3f" [$cell getName] [[$cell getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Routing
# Only the nets whose pins changed lose their wires.
set touched 0
set touched_nets {}
dict for {name pins} [net_signatures] {
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq $pins} {
        continue
    }
    incr touched
    lappend touched_nets $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
file delete $out/drc.rpt
detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 0
hook after_detailed_route
set drc [count_markers $out/drc.rpt]
if {$drc > 0} {
    error "eco1: $drc routing violations (drc.rpt)"
}

# Fill and results
filler_placement $::env(FILL_CELLS)
check_placement -verbose
connect_supplies
check_supplies
write_db $out/$::env(DESIGN_TOP).odb
write_def $out/$::env(DESIGN_TOP).def
write_verilog $out/$::env(DESIGN_TOP).v
read_constraints_after_tree
extract_own

set file [open $out/cells.txt w]
puts $file [join $cell_lines \n]
puts $file "\nnets drawn again: $touched"
puts $file [join [lsort $touched_nets] \n]
close $file

# The touched paths at both corners: the new flops, the flag and the ID bit
set ends [list [get_pins $toggle_name/D] [get_pins $stage1_name/D] [get_pins $stage2_name/D] [get_pins $seen_name/D] \
    [get_pins [$flag getName]/D] [get_ports ahb_hrdata\[8\]]]
set lines {}
set missed 0
foreach end $ends {
    set row [get_full_name $end]
    foreach delay {max min} {
        set slack [end_slack $end $delay]
        if {$slack < 0} {
            incr missed
        }
        append row [format " %s %.1f" $delay $slack]
    }
    lappend lines $row
}
set file [open $out/paths.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$missed} {
    error "eco1: $missed slacks of the touched paths are negative (paths.txt)"
}

set after [list [worst max] [worst min]]
set summary [format "%d cells added, %d nets drawn again, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
    [llength $added] $touched [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
report_stage eco1 [dict create drc $drc note "ECO 1: $summary"]
