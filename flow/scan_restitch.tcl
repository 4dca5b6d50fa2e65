# Scan chains stitched again along the clock tree's leaves
#
# Stitched by location before the tree, a chain hops between leaves at
# random, and a hop from an early leaf to a late one fails hold at FF. Each
# chain keeps its flops and its first and last flop; the flops between are
# taken leaf by leaf, falling-edge flops first, each next leaf the nearest.

set block [ord::get_db_block]

proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

# The flop or port that drives a scan input, past buffers
proc scan_source {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "scan chains: [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            return $inst
        }
        set inputs [lsearch -all -inline -not [lmap pin [$inst getITerms] {
            expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : ""}
        }] {}]
        if {[llength $inputs] != 1} {
            error "scan chains: [$inst getName] on a scan link is not a buffer"
        }
        set net [lindex $inputs 0]
    }
}

# Chains as they stand
set next [dict create]
set heads {}
set flop_count 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    incr flop_count
    set source [scan_source [[$inst findITerm SI] getNet]]
    if {$source eq "port"} {
        lappend heads $inst
    } else {
        dict set next [$source getName] $inst
    }
}
set chains {}
set chained 0
foreach head $heads {
    set chain [list $head]
    while {[dict exists $next [[lindex $chain end] getName]]} {
        lappend chain [dict get $next [[lindex $chain end] getName]]
    }
    incr chained [llength $chain]
    lappend chains $chain
}
if {$chained != $flop_count} {
    error "scan chains: $chained of $flop_count scan flops are on a chain from a port"
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest first from a point, over a list of {inst location}
proc nearest_order {items from} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance -1
        for {set index 0} {$index < [llength $items]} {incr index} {
            set gap [distance $from [lindex $items $index 1]]
            if {$best_distance < 0 || $gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
        }
        set from [lindex $items $best 1]
        lappend order [lindex $items $best 0]
        set items [lreplace $items $best $best]
    }
    return $order
}

proc leaf_order {flops from} {
    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst [location $inst]]
    }
    set groups {}
    dict for {leaf members} $leaves {
        set x 0
        set y 0
        foreach member $members {
            incr x [lindex $member 1 0]
            incr y [lindex $member 1 1]
        }
        lappend groups [list $members [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]]
    }
    set order {}
    foreach members [nearest_order $groups $from] {
        set leaf_flops [nearest_order $members $from]
        set from [location [lindex $leaf_flops end]]
        lappend order {*}$leaf_flops
    }
    return $order
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# Stitch
# The converter's launch flops are dont_touch against repair, which also
# bars their scan input from changing, so they are released while the
# chains are stitched.
set held {}
foreach chain $chains {
    foreach inst $chain {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
}
set before 0
set after 0
foreach chain $chains {
    set head [lindex $chain 0]
    set tail [lindex $chain end]
    set middle [lrange $chain 1 end-1]
    set falling {}
    set rising {}
    foreach inst $middle {
        if {[string match SDFL* [[$inst getMaster] getName]]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    set order [leaf_order $falling [location $head]]
    set from [expr {[llength $order] ? [location [lindex $order end]] : [location $head]}]
    lappend order {*}[leaf_order $rising $from]
    set order [concat [list $head] $order [list $tail]]

    for {set index 1} {$index < [llength $chain]} {incr index} {
        foreach list [list $chain $order] count {before after} {
            set previous [lindex $list [expr {$index - 1}]]
            set current [lindex $list $index]
            if {[[$previous findITerm CLK] getNet] ne [[$current findITerm CLK] getNet]} {
                incr $count
            }
        }
    }
    foreach inst [lrange $order 1 end] {
        [$inst findITerm SI] disconnect
    }
    for {set index 1} {$index < [llength $order]} {incr index} {
        [[lindex $order $index] findITerm SI] connect [output_net [lindex $order [expr {$index - 1}]]]
    }
}

foreach inst $held {
    $inst setDoNotTouch 1
}

# Buffers that drove only scan inputs are left without a load.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]
            || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            continue
        }
        set output [lsearch -inline -all [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : ""}}] ?*]
        if {[llength $output] != 1 || [[lindex $output 0] getNet] eq "NULL"} {
            continue
        }
        set net [[lindex $output 0] getNet]
        if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] && [$net getSigType] eq "SIGNAL"} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set found 1
        }
    }
}
puts "scan chains: [llength $chains] chains, links across leaves $before before and $after after, $removed buffers left without a load removed"
