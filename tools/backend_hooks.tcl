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
    set_net_routing -min_length $::env(FORWARDED_CLOCK_WIRE) [get_nets $forwarded_nets]
}

# Clock tree after the SRAMs are hung on it
proc hook_after_tree {} {
    repair_clock_tree -max_skew $::env(CTS_MAX_SKEW)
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
