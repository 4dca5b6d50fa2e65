# ECO stage, scan shift: hold repair on the routed database in shift mode

# In shift every flop runs on scan_clk through the three scan muxes, so the
# chain inputs and the paths between clock domains meet hold checks that the
# functional mode never sees. They are mended here in a session of their
# own, before the functional round, which keeps what this one adds. Each end
# under the margin gets buffers of its own on its path. repair_timing, run
# in this mode, spread 432 buffers over 18 ends and slowed the subcarrier
# inputs and the dac_clk port, which are data inputs in shift.

set flow_dir [file dirname [info script]]
source $flow_dir/backend.tcl
read_corner_libraries {slow fast}

read_db $::env(ROUTE_DB)
set_dont_use $dont_use_cells
source $flow_dir/rc.tcl
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
extract_own

proc shift_slacks {} {
    set text {}
    foreach corner $::library_corners {
        foreach delay {max min} {
            set worst [get_property [lindex [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] 0] slack]
            set failing [llength [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]]
            lappend text [format "%s %s %.1f ps (%d failing)" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $worst $failing]
        }
    }
    return [join $text ", "]
}
set before [shift_slacks]

# The padding goes in front of the last data input on the failing path
# whose cell may change. At a converter port that is the cell ahead of the
# output stage, since the stage and the port buffer stay as placed. A path
# from the dac_clk port through the stage has no such pin, and its end is
# left as it is.
proc padding_pin {end_pin} {
    set path [lindex [find_timing_paths -to $end_pin -path_delay min -group_path_count 1 -sort_by_slack] 0]
    set found {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
            continue
        }
        if {![[$::block findInst [get_full_name [get_cells -of_objects $pin]]] isDoNotTouch]} {
            set found $pin
        }
    }
    return $found
}

# Each round pads every end under the margin and routes the padding. The
# new nets are timed without wire until they are routed, and the routed
# round can take a few ps from ends nearby, so a second round follows
# where any end is under the margin again.
proc pad_round {} {
    set ends {}
    foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                     -slack_max $::env(ECO_HOLD_MARGIN)] {
        set end_pin [get_property $end endpoint]
        set load [padding_pin $end_pin]
        if {[llength $load]} {
            lappend ends [get_full_name $end_pin] [get_full_name $load]
        } else {
            dict set ::unpadded [get_full_name $end_pin] [format "%.1f" [get_property $end slack]]
        }
    }
    if {![llength $ends]} {
        return {}
    }
    remove_fillers
    set signatures [net_signatures]
    set locked [lock_placed]
    global_route -start_incremental
    set padded 0
    foreach {name load_name} $ends {
        set end_pin [end_object $name]
        set count 0
        while {[end_slack $end_pin min] < $::env(ECO_HOLD_MARGIN)} {
            if {$count == $::env(ECO_HOLD_CELLS)} {
                error "eco: $name still fails hold in shift after $count cells"
            }
            insert_buffer -buffer_cell $::env(ECO_SHIFT_HOLD_CELL) -load_pins [get_pins $load_name] \
                -buffer_name shift_hold -net_name shift_hold
            incr count
        }
        incr padded $count
    }
    set touched [route_round $signatures $locked]
    set ::clock_tree_built 1
    read_sdc_strict $::env(SDC_SHIFT)
    set_propagated_clock [all_clocks]
    extract_own
    return "$padded cells on [expr {[llength $ends] / 2}] ends, $touched nets changed"
}

# Converter lanes in shift
# The lanes leave through cells that stay as placed, so in shift their hold
# rests on when scan_clk reaches the dac_clk scan mux, against the register
# that the port budgets name. Where a lane misses the margin, delay cells go
# in front of the mux's scan input, which only shift mode uses. The scan_clk
# net is buffered as data by the repairs, differently in each build, and
# that moved the lanes' hold at FF by 18 ps between two builds. Paths from
# the dac_clk port through the selects are left out, since the delay cells
# don't move them, and the padding rounds report them.
proc lane_shift_hold {} {
    set ports [get_ports {dac0_lane[*] dac0_frame dac1_lane[*] dac1_frame fwd_clk[*]}]
    set paths [find_timing_paths -from [all_registers -clock_pins] -to $ports -path_delay min \
        -group_path_count 100 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "eco: the converter ports are not timed in shift"
    }
    return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

set rounds {}
set scan_clock_pin [get_pins *u_clocks.u_mux_dac.u_mux/A1]
foreach round {1 2} {
    set lane_before [lane_shift_hold]
    if {$lane_before >= $::env(ECO_HOLD_MARGIN)} {
        break
    }
    remove_fillers
    set signatures [net_signatures]
    set locked [lock_placed]
    global_route -start_incremental
    set count 0
    while {[lane_shift_hold] < $::env(ECO_HOLD_MARGIN) + $::env(ECO_SHIFT_CLOCK_ALLOWANCE)} {
        if {$count == $::env(ECO_HOLD_CELLS)} {
            error "eco: the lanes still fail hold in shift after $count delay cells at the dac_clk scan mux"
        }
        insert_buffer -buffer_cell $::env(ECO_SHIFT_HOLD_CELL) -load_pins $scan_clock_pin \
            -buffer_name shift_clock_delay -net_name shift_clock_delay
        incr count
    }
    set touched [route_round $signatures $locked]
    set ::clock_tree_built 1
    read_sdc_strict $::env(SDC_SHIFT)
    set_propagated_clock [all_clocks]
    extract_own
    lappend rounds [format "lanes, round %d: %d delay cells at the dac_clk scan mux, worst lane hold %.1f to %.1f ps, %d nets changed" \
        $round $count $lane_before [lane_shift_hold] $touched]
}

set unpadded [dict create]
foreach round {1 2} {
    set done [pad_round]
    if {$done eq ""} {
        break
    }
    lappend rounds "round $round: $done"
}
dict for {name slack} $unpadded {
    lappend rounds "$name left at $slack ps, nothing on its path may change"
}
connect_supplies
check_supplies

write_db $::env(STAGE_DIR)/shift.odb
set after [shift_slacks]
set file [open $::env(STAGE_DIR)/shift.txt w]
puts $file "shift mode before: $before"
puts $file "shift mode after: $after"
puts $file [join $rounds \n]
close $file
puts "eco: shift mode before: $before"
puts "eco: shift mode after: $after"
puts "eco: [join $rounds {; }]"
