# ECO stage: repair on the routed database, hold patches, incremental routing

set flow_dir [file dirname [info script]]
source $flow_dir/backend.tcl
read_corner_libraries {slow fast}

read_db $::env(SHIFT_DB)
set_dont_use $dont_use_cells
source $flow_dir/rc.tcl
read_constraints_after_tree
set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics
# Sign-off's own extraction is read corner by corner when it is given for
# this routed database. Else the routed wires are extracted here, and again
# after each round of routing.
set source own
if {$::env(ECO_SPEF_SLOW) ne "" && $::env(ECO_SPEF_FAST) ne ""} {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
    set source signoff
} else {
    extract_own
}

set before [list [worst max] [worst min] [limit_violations]]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d limit violations, %s parasitics" {*}$before $source]

# Repair
remove_fillers
set signatures [net_signatures]
set locked [lock_placed]
global_route -start_incremental

# Both modes hold scan_en and scan_in by case analysis, which leaves their
# nets without slews, so repair_design would pass over the scan enable's
# tree. The case analysis is lifted on them for this repair and comes back
# with the constraints.
unset_case_analysis [get_ports {scan_en scan_in[*]}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
read_constraints_after_tree
set_lanes_aside
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Hold ends left over
# The hold repair stops where padding would cost setup (RSZ-0064). The
# worst case is sc_ready, whose output hold wants about 150 ps more at FF
# than its path has, while the RVT buffers that the repair puts there grow
# 2.5 times from FF to SS and eat the setup. On each such end the repair's
# buffers come off the path, the launching flop takes its SLVT twin and a
# port end gets ECO_PORT_BUFFER. A chain of ECO_HOLD_CELL then goes in
# front of the end, its cells placed by turns at the end and ECO_HOLD_SPREAD
# um towards the die centre, with the links held to the thin layers. Cell
# and link grow 1.6 times from FF to SS, against 1.84 for a chain of cells
# side by side, because the wire delay hardly changes with the corner.
# The new nets are timed without wire until the round is routed, so each
# link is counted at ECO_HOLD_WIRE_CREDIT ps of hold, and a second round
# tops the chain up where the routed wires fall short.
proc slvt_twin {cell} {
    set master [get_property $cell ref_name]
    set twin [regsub {_75t_(L|R)$} $master _75t_SL]
    if {$twin ne $master} {
        replace_cell $cell $twin
    }
}

proc add_hold_cell {load location} {
    set cell [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $load -location $location \
        -buffer_name eco_hold -net_name eco_hold]
    return [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
}

set left_ends {}
foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -sort_by_slack \
                 -slack_max $::env(ECO_HOLD_MARGIN)] {
    if {![string match fwd_clk* [get_property [get_property $end endpoint_clock] name]]} {
        lappend left_ends [get_full_name [get_property $end endpoint]]
    }
}
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set hold_cells 0
set chain_nets {}
set patch_lines {}
foreach name $left_ends {
    set end_pin [end_object $name]
    set end [lindex [find_timing_paths -to $end_pin -path_delay min -group_path_count 1 -sort_by_slack] 0]
    set padding {}
    foreach point [get_property $end points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $cell] && [string match hold* [get_full_name $cell]] &&
            [get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            lappend padding [get_full_name $cell]
        }
    }
    set padding [lsort -unique $padding]
    if {[llength $padding]} {
        remove_buffers {*}$padding
    }
    set start [get_cells -quiet -of_objects [get_property $end startpoint]]
    if {[llength $start] && [get_property $start is_sequential]} {
        slvt_twin $start
    }
    if {[get_property $end_pin is_port]} {
        replace_cell [get_cells -of_objects [chain_load $end_pin]] $::env(ECO_PORT_BUFFER)
    }

    set load [chain_load $end_pin]
    lassign [[$block findInst [get_full_name [get_cells -of_objects $load]]] getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set far_x [expr {$x < $center_x ? $x + $::env(ECO_HOLD_SPREAD) : $x - $::env(ECO_HOLD_SPREAD)}]
    set count 0
    while {[end_slack $end_pin min] + $count * $::env(ECO_HOLD_WIRE_CREDIT) < $::env(ECO_HOLD_MARGIN)} {
        if {$count == $::env(ECO_HOLD_CELLS)} {
            error "eco: $name still fails hold after $count delay cells"
        }
        lappend chain_nets [add_hold_cell $load [list [expr {$count % 2 ? $x : $far_x}] $y]]
        incr count
    }
    lappend patch_lines [format "%s: %d repair buffers off, %d cells in the first round" $name [llength $padding] $count]
    incr hold_cells $count
}
if {[llength $chain_nets]} {
    hook hold_wiring $chain_nets
}
set touched [route_round $signatures $locked]
read_constraints_after_tree
extract_own

# Second round
# Where the routed chain still misses hold, cells go in side by side at the
# end; where it overshoots, nothing is taken back.
set short {}
foreach name $left_ends {
    if {[end_slack [end_object $name] min] < $::env(ECO_HOLD_MARGIN)} {
        lappend short $name
    }
}
if {[llength $short]} {
    set signatures [net_signatures]
    set locked [lock_placed]
    global_route -start_incremental
    set_lanes_aside
    foreach name $short {
        set end_pin [end_object $name]
        set load [chain_load $end_pin]
        lassign [[$block findInst [get_full_name [get_cells -of_objects $load]]] getLocation] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set count 0
        while {[end_slack $end_pin min] < $::env(ECO_HOLD_MARGIN)} {
            if {$count == $::env(ECO_HOLD_CELLS)} {
                error "eco: $name still fails hold after $count more delay cells"
            }
            add_hold_cell $load $location
            incr count
        }
        lappend patch_lines "$name: $count cells in the second round"
        incr hold_cells $count
    }
    incr touched [route_round $signatures $locked]
    read_constraints_after_tree
    extract_own
}
foreach name $left_ends {
    set end_pin [end_object $name]
    lappend patch_lines [format "%s: hold %.1f ps, setup %.1f ps" $name [end_slack $end_pin min] [end_slack $end_pin max]]
}
foreach line $patch_lines {
    puts "eco: $line"
}

# Fill
set drc [count_markers $out/drc.rpt]
filler_placement $::env(FILL_CELLS)
check_placement -verbose
connect_supplies
check_supplies

# Results
# The database and DEF are written before the last extraction, which drops
# the router's patches.
write_db $out/$::env(DESIGN_TOP).odb
write_def $out/$::env(DESIGN_TOP).def
extract_own

set after [list [worst max] [worst min] [limit_violations]]
set summary [format "setup %.1f to %.1f ps, hold %.1f to %.1f ps, limit violations %d to %d, %d nets changed, %d hold cells on %d ends" \
    [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] [lindex $before 2] [lindex $after 2] \
    $touched $hold_cells [llength $left_ends]]
set file [open $out/hold_patches.txt w]
puts $file [join $patch_lines \n]
close $file
report_stage eco [dict create drc $drc parasitics $source round $summary note "ECO round: $summary"]
