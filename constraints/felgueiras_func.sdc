# Felgueiras-MCM, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
create_clock -name dac_clk -period 2034.5 [get_ports dac_clk]

# The forwarded clocks leave through the same mux cells as the lanes, with
# dac_clk on the select, so each is dac_clk seen at its own output pin. They
# are combinational, or the timer would trace the falling edge through the
# launch flop behind the mux data pin.
create_generated_clock -name fwd_clk0 -source [get_ports dac_clk] -combinational -divide_by 1 [get_ports {fwd_clk[0]}]
create_generated_clock -name fwd_clk1 -source [get_ports dac_clk] -combinational -divide_by 1 [get_ports {fwd_clk[1]}]

# Mode
# The scan muxes at the clock roots select the functional clocks, the clock
# gates and scan flops see shift disabled, and the tester holds scan_clk and
# the chain inputs low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_clk scan_in[*]}]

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
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]
set_clock_uncertainty -setup 61 [get_clocks {dac_clk fwd_clk0 fwd_clk1}]
set_clock_uncertainty -hold 10 [get_clocks {dac_clk fwd_clk0 fwd_clk1}]

# Subcarrier input
# The precoder's clock reaches its flops 350 ps after ours reaches the pin, and
# its data leaves 650 ps later. The stream has no register on the way, so the
# budget counts from the clock at the pin.
set subcarrier_inputs [get_ports {sc_data[*] sc_slot[*] sc_sos sc_valid}]
set_input_delay -clock core_clk -max 1000 $subcarrier_inputs
set_input_delay -clock core_clk -min 350 $subcarrier_inputs
set_output_delay -clock core_clk -max 300 [get_ports sc_ready]
set_output_delay -clock core_clk -min -350 [get_ports sc_ready]

# AHB-Lite
set bus_clock [at_mean_arrival hclk]
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$bus_clock -max 1800 $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max 1800 $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs

# Converter lanes
# Each lane is checked on both edges against its own forwarded clock at the
# pins, with a window of 50 ps either side.
set lanes(0) [get_ports {dac0_lane[*] dac0_frame}]
set lanes(1) [get_ports {dac1_lane[*] dac1_frame}]
foreach antenna {0 1} {
    set_output_delay -clock fwd_clk$antenna -max -50 $lanes($antenna)
    set_output_delay -clock fwd_clk$antenna -min 50 $lanes($antenna)
    set_output_delay -clock fwd_clk$antenna -max -50 -clock_fall -add_delay $lanes($antenna)
    set_output_delay -clock fwd_clk$antenna -min 50 -clock_fall -add_delay $lanes($antenna)
}

# The select phases of each antenna take dac_clk straight from the port, so a
# lane edge is launched by the same dac_clk edge that makes the forwarded clock
# edge. Compare the two on that edge (setup 0, hold -1). Paths from the launch
# flops through the mux data pins keep the default half-cycle checks, which
# hold the flop data steady while the select reads it. The testbench's lane
# receiver checks at every dac_clk edge that both forwarded clocks follow it
# and that each lane and frame bit changes with that same edge.
set ddr_selects [get_pins -of_objects [get_cells -hier *u_select_*] -filter "direction == output"]
foreach antenna {0 1} {
    set_multicycle_path 0 -setup -rise_from [get_clocks dac_clk] -through $ddr_selects -rise_to [get_clocks fwd_clk$antenna]
    set_multicycle_path 0 -setup -fall_from [get_clocks dac_clk] -through $ddr_selects -fall_to [get_clocks fwd_clk$antenna]
    set_multicycle_path -1 -hold -rise_from [get_clocks dac_clk] -through $ddr_selects -rise_to [get_clocks fwd_clk$antenna]
    set_multicycle_path -1 -hold -fall_from [get_clocks dac_clk] -through $ddr_selects -fall_to [get_clocks fwd_clk$antenna]
}

# Clock domain crossings
# Every crossing goes through a two-flop synchronizer or is a FIFO word or
# held register that one qualifies. Bound each direction to one core_clk
# period, so that Gray pointer bits and handshake data arrive in order, and
# drop hold, which means nothing between unrelated clocks.
foreach {from to} {hclk core_clk core_clk hclk core_clk dac_clk dac_clk core_clk dac_clk hclk} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# Reset inputs
# Each reset is asynchronous and enters through a synchronizer of its own
# domain. The input delay ties it to that clock, and the bound and the
# dropped hold check treat it as a crossing.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_input_delay -clock dac_clk 0 [get_ports dac_rst_n]
set reset_inputs [get_ports {core_rst_n hresetn dac_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Scan outputs
# In functional mode each scan_out shows the last flop of its chain. A zero
# delay against that flop's clock keeps the port timed at no cost: chains 0
# to 5 are core_clk, 6 is hclk and 7 is dac_clk.
set_output_delay -clock core_clk 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay -clock hclk 0 [get_ports {scan_out[6]}]
set_output_delay -clock dac_clk 0 [get_ports {scan_out[7]}]
