# Routing stage: global route, repair on its wires, antennas, detailed route, fill

set flow_dir [file dirname [info script]]
source $flow_dir/backend.tcl
read_corner_libraries {slow fast}

read_db $::env(CTS_DB)
set_dont_use $dont_use_cells
source $flow_dir/rc.tcl
read_constraints_after_tree
check_macros
check_supplies
set out $::env(STAGE_DIR)

# Layers
# Signals keep to M2 to M7. Clock trunks, the nets that reach no register,
# go on the upper half where the tree was estimated.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)

# Each forwarded clock must reach its pin about 25 ps after its lanes at
# both corners. The delay is wire drawn out on its port net, because a cell
# delay would shrink by nearly half at FF while the wire's stays.
hook converter_routing {*}[converter_nets]

# Global route
file delete $out/congestion_first.rpt $out/congestion.rpt
global_route -allow_congestion -congestion_report_file $out/congestion_first.rpt

# Repair on global routes
global_route -start_incremental
set_lanes_aside
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
set existing [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set existing [$inst getName] 1
}
repair_hold $::env(HOLD_SLACK_MARGIN) $::env(SCAN_HOLD_SLACK_MARGIN)
set hold_classes [hold_cell_classes $existing]
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
read_constraints_after_tree

# Overflow
# The congestion report marks each gcell edge over its capacity as cut by
# GLOBAL_ROUTE_ADJUSTMENT. An edge overflows only where its usage is over
# the tracks themselves, and any such edge stops the stage before detailed
# routing.
proc overflow_edges {file adjustment} {
    set count 0
    if {[file exists $file]} {
        set in [open $file]
        foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $in]] {
            if {$usage > ceil($capacity / (1.0 - $adjustment) - 1e-9)} {
                incr count
            }
        }
        close $in
    }
    return $count
}
set crowded [count_markers $out/congestion.rpt]
set overflow [overflow_edges $out/congestion.rpt $::env(GLOBAL_ROUTE_ADJUSTMENT)]
if {$overflow > 0} {
    error "route: $overflow gcell edges overflow after global routing (congestion.rpt)"
}

# Antennas
# ASAP7's technology LEF has no antenna rules, so the check finds nothing
# there; a kit with rules needs ANTENNA_DIODE.
set antennas [check_antennas -report_file $out/antennas.rpt]
if {$antennas > 0} {
    if {$::env(ANTENNA_DIODE) eq ""} {
        error "route: $antennas antenna violations and no diode cell to repair them"
    }
    repair_antennas $::env(ANTENNA_DIODE)
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
}

# Routing all nets at once, the router can leave a forwarded clock at its
# direct length where the cells beside its pin crowd the thin layers. The
# two nets then lose their wires and are routed again alone, which draws
# them out.
proc route_forwarded_again {} {
    set block [ord::get_db_block]
    set short 0
    foreach name [lindex [converter_nets] 1] least $::env(FORWARDED_CLOCK_WIRE) {
        set wire [[$block findNet $name] getWire]
        set drawn [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
        if {$drawn < $least - $::env(FORWARDED_CLOCK_WIRE_TOLERANCE)} {
            set short 1
        }
    }
    if {!$short} {
        return 0
    }
    global_route -start_incremental
    foreach name [lindex [converter_nets] 1] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion
    file delete $::env(STAGE_DIR)/drc.rpt
    detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 0
    hook after_detailed_route
    return 1
}

# Detailed route
file delete $out/drc.rpt
detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 0
hook after_detailed_route
set rerouted [route_forwarded_again]
set drc [count_markers $out/drc.rpt]
set forwarded_wires [forwarded_wire_lengths]

# Fill
# Filler cells only: decap cells added after routing can break spacing to
# the wires above them.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
connect_supplies
check_supplies

# Results
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/$::env(DESIGN_TOP).odb
write_def $out/$::env(DESIGN_TOP).def
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$::env(DESIGN_TOP).spef
read_spef $out/$::env(DESIGN_TOP).spef

set hold_cells [tcl::mathop::+ {*}[dict values $hold_classes]]
set class_text [join [lmap {class count} $hold_classes {list $count $class}] {, }]
report_stage route [dict create overflow $overflow crowded_edges $crowded drc $drc antennas $antennas hold_cells $hold_cells \
    forwarded_wire_um $forwarded_wires \
    note "$crowded gcell edges over the reduced capacity; none over the tracks; $hold_cells hold cells ($class_text); forwarded clock wire [join $forwarded_wires { and }] um[expr {$rerouted ? ", routed again alone" : ""}]"]
