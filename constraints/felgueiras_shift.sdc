# Felgueiras-MCM, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Mode
# scan_mode turns every clock root to scan_clk and scan_en makes every flop
# shift, so all chains run on the one clock.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram views are typical only, so these macros get twice the derate,
# on their checks too.
set fakerams [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $fakerams
set_timing_derate -cell_delay -late 1.10 $fakerams
set_timing_derate -cell_check -early 1.10 $fakerams
set_timing_derate -cell_check -late 1.10 $fakerams

# Uncertainty
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Tester ports
# Every other port is data in shift, the functional clock inputs among them:
# dac_clk still drives the selects of the converter output muxes.
set tester [at_mean_arrival scan_clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -max 3000 $data_inputs
set_input_delay {*}$tester -min 0 $data_inputs
set_output_delay {*}$tester -max 3000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
