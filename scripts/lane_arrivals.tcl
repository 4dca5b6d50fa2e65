# Lane and forwarded-clock edges at the converter pins, one corner a session

source [file join [file dirname [info script]] timing_session.tcl]

# Select paths alone
# An output changes when dac_clk flips its mux, so only the arcs from the
# select pins count. The arcs from the launch flops through the data pins are
# cut for this session, or the late arrival would be the flop path, which
# settles the level before the edge and does not place the edge.
set muxes [get_cells -hier *u_mux -filter "ref_name =~ NAND2x1_ASAP7_75t_*"]
if {[llength $muxes] != 20} {
    error "expected 20 DDR output muxes, found [llength $muxes]"
}
set data_gates [get_cells -hier {*u_nand_fall *u_nand_rise} -filter "ref_name =~ NAND2x1_ASAP7_75t_*"]
if {[llength $data_gates] != 40} {
    error "expected 40 DDR data gates, found [llength $data_gates]"
}
# The select reaches a data gate on pin A, or on the pin that the flow gave
# a forwarded clock's first gate, so the arc cut is the other one.
foreach gate $data_gates {
    set data_pins {}
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver] || ![string match *u_select_* [get_full_name [get_cells -of_objects $driver]]]} {
            lappend data_pins $pin
        }
    }
    if {[llength $data_pins] != 1} {
        error "[get_full_name $gate] has [llength $data_pins] inputs that no select phase drives, not one"
    }
    set_disable_timing -from [get_property [lindex $data_pins 0] lib_pin_name] -to Y $gate
}

proc edge_times {arrivals key} {
    if {![dict exists $arrivals $key]} {
        error "no arrival for [lindex $key 0] [lindex $key 1] ([lindex $key 2])"
    }
    return [dict get $arrivals $key]
}

set period [get_property [get_clocks dac_clk] period]
set out [open $::env(CHECK_OUT) w]
foreach antenna {0 1} {
    set forwarded fwd_clk$antenna
    set clock [pin_arrivals [get_ports "fwd_clk\[$antenna\]"]]
    set clock_edges(rise) [edge_times $clock [list $forwarded ^ rise]]
    set clock_edges(fall) [edge_times $clock [list $forwarded v fall]]

    # Duty cycle
    # High time from the rising to the falling edge at the pin, the earliest
    # against the latest and the other way round
    lassign $clock_edges(rise) rise_early rise_late
    lassign $clock_edges(fall) fall_early fall_late
    set least [expr {100.0 * ($fall_early - $rise_late) / $period}]
    set most [expr {100.0 * ($fall_late - $rise_early) / $period}]
    puts $out [format "%s\t%d\tfwd_clk\t%s\t%.2f\t%.2f" $corner $antenna duty $least $most]

    # Lanes and frame
    # Each lane edge comes from the same dac_clk edge as the forwarded-clock
    # edge, and may be a rise or a fall of the lane.
    set signals {}
    for {set lane 0} {$lane < 8} {incr lane} {
        lappend signals "lane$lane" "dac${antenna}_lane\[$lane\]"
    }
    lappend signals frame "dac${antenna}_frame"
    foreach {signal port} $signals {
        set arrivals [pin_arrivals [get_ports $port]]
        foreach edge {rise fall} mark {^ v} {
            set early {}
            set late {}
            foreach transition {rise fall} {
                if {[dict exists $arrivals [list dac_clk $mark $transition]]} {
                    lassign [dict get $arrivals [list dac_clk $mark $transition]] lane_early lane_late
                    lappend early $lane_early
                    lappend late $lane_late
                }
            }
            if {![llength $early]} {
                error "$port sees no $edge edge of dac_clk through its mux select"
            }
            lassign $clock_edges($edge) clock_early clock_late
            set least [expr {[tcl::mathfunc::min {*}$early] - $clock_late}]
            set most [expr {[tcl::mathfunc::max {*}$late] - $clock_early}]
            puts $out [format "%s\t%d\t%s\t%s\t%.2f\t%.2f" $corner $antenna $signal $edge $least $most]
        }
    }
}
close $out
