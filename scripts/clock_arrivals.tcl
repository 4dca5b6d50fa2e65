# Clock latency at the flops, SRAM clock lead and hold into the SRAMs, one corner a session

source [file join [file dirname [info script]] timing_session.tcl]

set period_of [dict create]
foreach clock [all_clocks] {
    dict set period_of [get_name $clock] [get_property $clock period]
}

# Latency of a register clock pin at its active edge: early, late and the
# midpoint. Falling-edge flops count from the falling edge of their clock.
proc latency {pin clock edge} {
    set arrivals [pin_arrivals $pin]
    if {$edge eq "rise"} {
        set key [list $clock ^ rise]
        set offset 0.0
    } else {
        set key [list $clock v fall]
        set offset [expr {[dict get $::period_of $clock] / 2.0}]
    }
    if {![dict exists $arrivals $key]} {
        error "[get_full_name $pin] sees no $edge edge of $clock"
    }
    lassign [dict get $arrivals $key] early late
    set early [expr {$early - $offset}]
    set late [expr {$late - $offset}]
    return [list $early $late [expr {($early + $late) / 2.0}]]
}

# Macros
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set cell [get_cells -quiet [string map {\\ {}} [$inst getName]]]
        if {[llength $cell] != 1} {
            error "macro [$inst getName] is not found by the timer"
        }
        lappend macros $cell
    }
}
if {![llength $macros]} {
    error "no SRAM macros in $::env(CHECK_DESIGN)"
}
set macro_names [lmap cell $macros {get_full_name $cell}]

set out [open $::env(CHECK_OUT) w]

# Flop latency
foreach clock {core_clk dac_clk} {
    set values {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            if {[get_full_name [get_cells -of_objects $pin]] in $macro_names} {
                continue
            }
            lappend values [latency $pin $clock $edge]
        }
    }
    if {![llength $values]} {
        error "$clock clocks no flop"
    }
    set least [tcl::mathfunc::min {*}[lmap value $values {lindex $value 0}]]
    set most [tcl::mathfunc::max {*}[lmap value $values {lindex $value 1}]]
    set mean [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 2}]] / [llength $values]}]
    puts $out [format "%s\tlatency\t%s\t%d\t%.2f\t%.2f\t%.2f" $corner $clock [llength $values] $least $mean $most]
}

# Channel flops of each SRAM
# The flops whose outputs reach an SRAM input through logic alone; the walk
# stops at any other cell with a clock pin. The SRAM clock pin must lead
# their clock pins, each taken midway between early and late arrival.
set edge_flops [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    dict set edge_flops [get_full_name $cell] $cell
}

proc channel_flops {macro} {
    set flops [dict create]
    set seen [dict create]
    set pins {}
    foreach pin [get_pins -of_objects $macro] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
            lappend pins $pin
        }
    }
    while {[llength $pins]} {
        set pins [lassign $pins pin]
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || [dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            set name [get_full_name $cell]
            if {[dict exists $::edge_flops $name]} {
                dict set flops $name $cell
            } elseif {![llength [get_pins -of_objects $cell -filter "is_clock"]]} {
                foreach input [get_pins -of_objects $cell] {
                    if {[get_property $input direction] eq "input"} {
                        lappend pins $input
                    }
                }
            }
        }
    }
    return [dict values $flops]
}

foreach macro $macros {
    set name [get_full_name $macro]
    set clock_pin [get_pins -of_objects $macro -filter "is_clock"]
    if {[llength $clock_pin] != 1} {
        error "$name has [llength $clock_pin] clock pins"
    }
    set clocks [lsort -unique [lmap key [dict keys [pin_arrivals $clock_pin]] {lindex $key 0}]]
    if {[llength $clocks] != 1} {
        error "$name is clocked by '$clocks', not one clock"
    }
    set clock [lindex $clocks 0]
    set sram_at [lindex [latency $clock_pin $clock rise] 2]

    set flops [channel_flops $macro]
    if {![llength $flops]} {
        error "$name has no channel flops"
    }
    set leads {}
    foreach flop $flops {
        set flop_clock [get_pins -of_objects $flop -filter "is_clock"]
        lappend leads [expr {[lindex [latency $flop_clock $clock rise] 2] - $sram_at}]
    }
    set mean [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
    puts $out [format "%s\tlead\t%s\t%d\t%.2f\t%.2f\t%.2f" $corner $name [llength $leads] \
        [tcl::mathfunc::min {*}$leads] $mean [tcl::mathfunc::max {*}$leads]]

    # Hold into the SRAM, worst over its timed input pins
    set inputs {}
    foreach pin [get_pins -of_objects $macro] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
            lappend inputs $pin
        }
    }
    set slacks {}
    foreach path [find_timing_paths -to $inputs -path_delay min -group_path_count [llength $inputs] -endpoint_path_count 1] {
        lappend slacks [get_property $path slack]
    }
    if {![llength $slacks]} {
        error "$name has no timed input"
    }
    set mean [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]
    puts $out [format "%s\thold\t%s\t%d\t%.2f\t%.2f\t%.2f" $corner $name [llength $slacks] \
        [tcl::mathfunc::min {*}$slacks] $mean [tcl::mathfunc::max {*}$slacks]]
}
close $out
