# Converter lanes against their forwarded clocks, in one corner

set flow_dir [file dirname [info script]]
source $flow_dir/backend.tcl
set corner $::env(LANE_CORNER)
read_corner_libraries [list $corner]

read_db $::env(STAGE_DB)
source $flow_dir/rc.tcl
read_constraints_after_tree
set spef $::env(LANE_SPEF)
if {$spef ne "" && [file exists $spef]} {
    read_spef $spef
} elseif {$spef ne ""} {
    error "lanes: no parasitics at $spef"
} else {
    estimate_parasitics -placement
}

# Each lane must arrive between 11 and 40 ps ahead of its forwarded clock,
# derates included. The SDC's window makes that the setup and hold checks of
# the port on the paths through the mux selects, so the lead at setup is the
# setup slack plus 11 ps and the lead at hold is 40 ps less the hold slack.
# The selects are the loads of the dac_clk port net, or of the select
# buffer where there is one, but for the buffer of the launch flops' tree.
set selects {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports dac_clk]] -filter "direction == input"] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[string match dac_select_buffer* $cell]} {
        set branch [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction == output"]]
        lappend selects {*}[get_pins -of_objects $branch -filter "direction == input"]
    } elseif {![string match dac_tree_buffer* $cell]} {
        lappend selects $pin
    }
}
if {![llength $selects]} {
    error "lanes: dac_clk reaches no select pin"
}
set lines [list "lanes at corner $corner, [expr {$spef eq "" ? "estimated wires" : "extracted wires"}] (ps)"]
lappend lines [format "%-14s %-9s %9s %9s %9s %9s %9s %9s" port clock latest earliest setup hold lead_min lead_max]
set worst_setup ""
set worst_hold ""
set failing 0
set half_period [expr {[get_property [get_clocks dac_clk] period] / 2.0}]
foreach antenna {0 1} {
    foreach port [get_ports [list dac${antenna}_lane* dac${antenna}_frame]] {
        set late [find_timing_paths -through $selects -to $port -path_delay max -group_path_count 4 -endpoint_path_count 4]
        set early [find_timing_paths -through $selects -to $port -path_delay min -group_path_count 4 -endpoint_path_count 4]
        if {![llength $late] || ![llength $early]} {
            error "lanes: [get_full_name $port] is not timed against fwd_clk$antenna"
        }
        set setup [tcl::mathfunc::min {*}[lmap end $late {get_property $end slack}]]
        set hold [tcl::mathfunc::min {*}[lmap end $early {get_property $end slack}]]
        set arrivals [lmap end [concat $late $early] {expr {fmod([get_property $end arrival], $half_period)}}]
        lappend lines [format "%-14s %-9s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" [get_full_name $port] fwd_clk$antenna \
            [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals] $setup $hold [expr {$setup + 11.0}] [expr {40.0 - $hold}]]
        if {$worst_setup eq "" || $setup < $worst_setup} {
            set worst_setup $setup
        }
        if {$worst_hold eq "" || $hold < $worst_hold} {
            set worst_hold $hold
        }
        if {$setup < 0 || $hold < 0} {
            incr failing
        }
    }
}

# Forwarded clock duty cycle at the pins, from the rise and fall delays of
# the path from the dac_clk pin
set period [get_property [get_clocks dac_clk] period]
foreach antenna {0 1} {
    set port [get_ports fwd_clk\[$antenna\]]
    set rise [find_timing_paths -rise_to $port -path_delay max -unconstrained]
    set fall [find_timing_paths -fall_to $port -path_delay max -unconstrained]
    if {![llength $rise] || ![llength $fall]} {
        error "lanes: no path from dac_clk to fwd_clk\[$antenna\]"
    }
    set rise_at [get_property [lindex $rise 0] arrival]
    set fall_at [expr {[get_property [lindex $fall 0] arrival] - $period / 2.0}]
    lappend lines [format "fwd_clk%d rise %.1f fall %.1f after its edge, duty cycle %.1f%%" $antenna $rise_at $fall_at \
        [expr {100.0 * ($period / 2.0 + $fall_at - $rise_at) / $period}]]
}
lappend lines [format "worst setup %.1f, worst hold %.1f, %d of 18 lanes outside the window" $worst_setup $worst_hold $failing]

set out [open $::env(STAGE_DIR)/lanes_$corner.txt w]
puts $out [join $lines \n]
close $out
