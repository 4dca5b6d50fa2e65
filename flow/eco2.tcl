# ECO 2 on the database of ECO 1: the FIFO entries hold through a core
# reset, and ID shows layout revision 2

set flow_dir [file dirname [info script]]
source $flow_dir/backend.tcl
read_corner_libraries {slow fast}

read_db $::env(START_DB)
set_dont_use $dont_use_cells
source $flow_dir/rc.tcl
read_constraints_after_tree
set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
extract_own
set before [list [worst max] [worst min]]
set prefix $::env(ECO_PREFIX)

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco2: [$inst getName]/$pin is unconnected"
    }
    return $net
}

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    error "eco2: no driver on [$net getName]"
}

# A port's logic net: the input of the buffer that drives it, if one does
proc port_source {port} {
    set net [[$::block findBTerm $port] getNet]
    set inst [[driver_of $net] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        return [pin_net $inst A]
    }
    return $net
}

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

# Start state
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

# Core reset nets
# The synchronized core reset is the QN of the synchronizer's second
# stage, and reaches the core through buffers and inverter pairs. Each net
# of that tree is kept with its polarity, 0 for the reset itself.
set reset_flop ""
foreach inst [$block getInsts] {
    if {[string match "${prefix}u_clocks.u_reset_core.stage2_q*" [$inst getName]]} {
        lappend reset_flop $inst
    }
}
if {[llength $reset_flop] != 1} {
    error "eco2: [llength $reset_flop] second stages of the core reset synchronizer"
}
set tree [dict create]
set pending [list [list [pin_net $reset_flop QN] 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net polarity
    set pending [lrange $pending 1 end]
    dict set tree [$net getName] $polarity
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {![$pin isInputSignal]} {
            continue
        }
        if {[string match BUF* $master]} {
            set next_polarity $polarity
        } elseif {[string match INV* $master]} {
            set next_polarity [expr {1 - $polarity}]
        } else {
            continue
        }
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL" && ![dict exists $tree [$next getName]]} {
            lappend pending [list $next $next_polarity]
        }
    }
}
set reset_nets [dict create]
dict for {name polarity} $tree {
    if {$polarity == 0} {
        dict set reset_nets $name 1
    }
}
puts "eco2: core reset on [dict size $reset_nets] nets, its tree on [dict size $tree]"

# Entry enables
# Each entry's gate takes its enable from an AO21 whose B input is the
# core reset. B goes to a tie cell beside it, which leaves the write
# decode on A1 and A2.
set fifo ${prefix}u_dac.u_fifo
set cell_lines {}
for {set entry 0} {$entry < 16} {incr entry} {
    set gate [$block findInst "$fifo.gen_entry\[$entry\].u_gate.u_icg"]
    if {$gate eq "NULL"} {
        error "eco2: no clock gate for FIFO entry $entry"
    }
    set enable [driver_of [pin_net $gate ENA]]
    set logic [$enable getInst]
    set master [[$logic getMaster] getName]
    set reset_pins {}
    foreach pin [$logic getITerms] {
        set net [$pin getNet]
        if {[$pin isInputSignal] && $net ne "NULL" && [dict exists $reset_nets [$net getName]]} {
            lappend reset_pins [[$pin getMTerm] getName]
        }
    }
    if {![string match AO21x* $master] || $reset_pins ne "B"} {
        error "eco2: entry $entry enable is $master with the core reset on {$reset_pins}, not an AO21 on B"
    }
    set tie_net [odb::dbNet_create $block eco2_entry_tie_${entry}_y]
    [$logic findITerm B] disconnect
    [$logic findITerm B] connect $tie_net
    add_cell eco2_entry_tie_$entry TIELOx1_ASAP7_75t_R $logic [list L $tie_net]
    lappend cell_lines [format "entry %2d: %s (%s) takes B from eco2_entry_tie_%d" $entry [$logic getName] $master $entry]
}

# ID reads revision 2
# ECO 1's OR on bit 8 goes, and the same ID select drives an OR on bit 9.
set read_8 [port_source ahb_hrdata\[8\]]
set old_or [[driver_of $read_8] getInst]
if {[$old_or getName] ne "eco1_read_8"} {
    error "eco2: ahb_hrdata\[8\] is driven by [$old_or getName], not eco1_read_8"
}
set read_8_logic [pin_net $old_or A]
set id_select [pin_net $old_or B]
odb::dbInst_destroy $old_or
set driver [driver_of $read_8_logic]
$driver disconnect
$driver connect $read_8
odb::dbNet_destroy $read_8_logic

set read_9 [port_source ahb_hrdata\[9\]]
set read_9_driver [driver_of $read_9]
set read_9_anchor [$read_9_driver getInst]
set read_9_logic [odb::dbNet_create $block eco2_read_9_y]
$read_9_driver disconnect
$read_9_driver connect $read_9_logic
add_cell eco2_read_9 OR2x2_ASAP7_75t_R $read_9_anchor [list A $read_9_logic B $id_select Y $read_9]

# Supplies and placement
# Every earlier cell stays locked while the new ones are legalized, and
# none may have moved.
connect_supplies
detailed_placement
release $locked
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
        error "eco2: $name moved from [dict get $start_places $name] to [$inst getLocation]"
    }
}
check_placement -verbose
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
    error "eco2: $drc routing violations (drc.rpt)"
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

# The touched paths at both corners: the entry gates and the two ID bits
set ends [list [get_ports ahb_hrdata\[8\]] [get_ports ahb_hrdata\[9\]]]
for {set entry 0} {$entry < 16} {incr entry} {
    lappend ends [get_pins "$fifo.gen_entry\[$entry\].u_gate.u_icg/ENA"]
}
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
    error "eco2: $missed slacks of the touched paths are negative (paths.txt)"
}

set after [list [worst max] [worst min]]
set summary [format "%d cells added, 1 removed, %d nets drawn again, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
    [llength $added] $touched [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
report_stage eco2 [dict create drc $drc note "ECO 2: $summary"]
