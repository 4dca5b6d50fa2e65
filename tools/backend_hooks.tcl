# laypnr additions to the stages after placement, called by name from flow/backend.tcl

# Tree builder
# laypnr's builder spends skew on data paths unless -max_skew bounds it. It
# would buffer the dac_clk port net and the select branch again unless they
# are skipped, and it would copy the scan muxes onto the port net.
proc hook_cts_arguments {skipped_nets} {
    set_cts_config -skip_nets [lmap net $skipped_nets {get_full_name $net}]
    return [list -max_skew $::env(CTS_MAX_SKEW) -apply_ndr root_only -no_gate_clones]
}

# Converter wiring
# Every converter port net keeps to the thin layers, and each forwarded
# clock's net is drawn out to its matched length, so that its extra delay is
# wire alone.
proc hook_converter_routing {port_nets forwarded_nets} {
    set_net_routing -layers $::env(CONVERTER_LAYERS) [get_nets $port_nets]
    foreach net $forwarded_nets length $::env(FORWARDED_CLOCK_WIRE) {
        set_net_routing -layers $::env(FORWARDED_CLOCK_LAYERS) -min_length $length [get_nets $net]
    }
}

# Hold chains of the ECO stage
# Their links keep to the thin layers, where their wire delay is largest.
proc hook_hold_wiring {nets} {
    set_net_routing -layers $::env(ECO_HOLD_LAYERS) [get_nets $nets]
}

# Clock tree once the SRAM buffers load it
# The tree is evened out by skew alone, because a round judged by slack
# spends skew on the data paths.
proc hook_after_tree {} {
    repair_clock_tree -max_skew $::env(TREE_REPAIR_SKEW) -no_timing
}

# After detailed routing
# finish_route mends the markers that the router leaves and opens rings of
# wire, which its check_wiring would count as faults.
proc hook_after_detailed_route {} {
    finish_route
    set faults [check_wiring]
    if {$faults > 0} {
        error "route: $faults wiring faults after detailed routing"
    }
}
