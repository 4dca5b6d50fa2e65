# Felgueiras-MCM four-slot derivative sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Twice the specification's 50,000 cells for four slots, because synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 4.0, fakeram_256x64 = 1.5 }

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# dac_clk and the forwarded clocks generated from it
[[timing.clock]]
name = ["dac_clk", "fwd_clk*"]
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.010, 0.061]

# Clocks, scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Clock and reset inputs
[[timing.port]]
name = ["core_clk", "hclk", "dac_clk", "scan_clk", "core_rst_n", "hresetn", "dac_rst_n"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Subcarrier input, against the clock at the pin: the precoder's clock arrives 350 ps after
# it, and its data 650 ps after that
[[timing.port]]
name = "sc_*"
modes = ["func"]
input_ns = [0.35, 1.0]
output_ns = [-0.35, 0.30]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# AHB-Lite
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Converter lanes and frames, edge to edge against their forwarded clocks
[[timing.port]]
name = ["dac0_*", "dac1_*"]
modes = ["func"]
output_ns = [0.05, -0.05]
against = "pin"
both_edges = true
load_ff = 10

# Forwarded clocks, the converter's load
[[timing.port]]
name = "fwd_clk*"
modes = ["func"]
load_ff = 10

# Scan outputs in functional mode: no receiver, timed against the clock of each chain's last flop at the pin
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0]
against = "pin"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# One composite sample per antenna every four core cycles, from the workload run
[[goal]]
figure = "bench_cycles_per_sample"
max = 4.0

# Outline of the derivative, fixed at its first placement: 54% utilization of the placed cells, taps and
# macros, 1.3 wide to 1 high
[[goal]]
figure = "die_area_um2"
max = 70648
