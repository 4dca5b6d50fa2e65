# Scan chains, stitched by location after the first global placement

set block [ord::get_db_block]
set core_chains $::env(SCAN_CORE_CHAINS)

proc flop_names {clock edge} {
    set names {}
    foreach cell [all_registers -${edge}_clock $clock -cells -edge_triggered] {
        if {[string match SDF* [get_property $cell ref_name]]} {
            lappend names [get_full_name $cell]
        }
    }
    return $names
}

# Order flops along rows of the die, alternating direction row by row, so
# that each link of a chain is short.
proc serpentine {names band} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set keyed {}
    foreach name $names {
        lassign [[$block findInst $name] getLocation] x y
        set row [expr {int($y / ($band * $dbu))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $name]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc split_even {names count} {
    set parts {}
    set total [llength $names]
    for {set i 0} {$i < $count} {incr i} {
        lappend parts [lrange $names [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    }
    return $parts
}

# Chains never mix clock domains, and each clock's falling-edge flops lead
# their chain.
set chains {}
foreach clock {core_clk hclk dac_clk} count [list $core_chains 1 1] {
    set rising [serpentine [flop_names $clock rise] $::env(SCAN_ROW_BAND)]
    set falling [serpentine [flop_names $clock fall] $::env(SCAN_ROW_BAND)]
    foreach rise_part [split_even $rising $count] fall_part [split_even $falling $count] {
        lappend chains [concat $fall_part $rise_part]
    }
}

set flop_count 0
foreach chain $chains {
    incr flop_count [llength $chain]
}
set all_flops [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDF*]]
if {$flop_count != $all_flops} {
    error "scan_stitch: $all_flops scan flops, but only $flop_count have one clock of core_clk, hclk and dac_clk"
}

proc output_net {inst} {
    set block [ord::get_db_block]
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# Stitch
# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port, so the last flop that is none goes to the end.
set index 0
foreach chain $chains {
    set tail [lindex [lsearch -all -not $chain *stage1_q*] end]
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        [$block findBTerm "scan_in\[$index\]"] connect $previous
    }
    foreach name $chain {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tied
        }
    }
    puts [format "scan_stitch: chain %d, %d flops, %s to %s" $index [llength $chain] [lindex $chain 0] [lindex $chain end]]
    incr index
}
