# Placement of felgueiras

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl

read_db $::env(FLOORPLAN_DB)
set_dont_use $dont_use_cells
read_sdc_strict $::env(SDC_FUNC)
source $flow_dir/rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
check_macros
check_supplies

# Clock estimate
# Until the trees are built, the clock pins of registers and macros see the
# planned insertion delay. It goes on the pins, not the clocks, because an
# ideal clock's latency would move the port delays with it, and the ports are
# timed against the clocks at the pins.
set_clock_latency $::env(PLACE_CLOCK_LATENCY) [all_registers -clock_pins]

# Global placement
set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend placement_options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend placement_options -routability_driven
}
global_placement {*}$placement_options

# Scan chains
source $flow_dir/scan_stitch.tcl
global_placement -incremental {*}$placement_options
check_constrained

# Repair
# scan_en is held by case analysis in functional mode, so repair_design has to
# be told to buffer it.
estimate_parasitics -placement
buffer_ports

# buffer_ports leaves out the inputs that the functional constraints hold
# constant, so each scan input that meets logic gets its buffer here.
set input_count 0
foreach port [get_ports {scan_mode scan_en scan_in[*]}] {
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    set bare [llength $loads]
    foreach pin $loads {
        set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            incr bare -1
        }
    }
    if {$bare > 0} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -buffer_name scan_input -net_name scan_input
        incr input_count
    }
}
puts "place: $input_count scan inputs buffered"
repair_design -case_ports
repair_timing -setup

# Legal placement
detailed_placement
check_placement -verbose
check_macros
check_supplies

# Reports
set out $::env(STAGE_DIR)
estimate_parasitics -placement
report_groups $out/setup_groups.tsv max {core_clk hclk dac_clk {path delay} {gated clock}}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $out/setup_ends.txt
report_design_area

# Converter lanes
# A forwarded clock takes its latency from its path through the output mux
# only once dac_clk is propagated. The dac_clk tree is not built yet, so these
# figures show how the lanes stand against their clocks, not the final skew.
set_propagated_clock [get_clocks {dac_clk fwd_clk0 fwd_clk1}]
report_groups $out/lane_groups.tsv max {fwd_clk0 fwd_clk1}
report_groups $out/lane_groups_hold.tsv min {fwd_clk0 fwd_clk1}
report_checks -path_delay min_max -to [get_ports {dac0_* dac1_*}] -group_path_count 40 -format end -digits 1 > $out/lanes.txt

write_db $out/$::env(DESIGN_TOP).odb
write_def $out/$::env(DESIGN_TOP).def
write_verilog $out/$::env(DESIGN_TOP).v
