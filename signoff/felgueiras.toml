# The gate-level runs of disable, 5 ms of simulated time, take about 12
# minutes each with the machine to themselves, and ran past the 20-minute
# time-out with two whole runs sharing it (release 1.2), so every time-out
# is doubled.
patience = 2
include = ["signoff/felgueiras.limits.toml", "signoff/felgueiras.power.toml"]
design = "design.json"

[vars]
layout = "final"

[files]
synth = "build/flow/synth/felgueiras.v"
def = "build/flow/$layout/felgueiras.def"
gds = "build/flow/final/felgueiras.gds"

[[mode]]
name = "func"
sdc = ["constraints/felgueiras_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/felgueiras_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after placement"

# Crossings, as the plan lists them

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clocks.u_reset_core.stage1_q"]
reason = "asynchronous reset input, taken through two flops of core_clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_clocks.u_reset_hclk.stage1_q"]
reason = "asynchronous reset input, taken through two flops of hclk"

[[crossing]]
scheme = "reset"
from = ["dac_rst_n"]
to = ["u_clocks.u_reset_dac.stage1_q"]
reason = "asynchronous reset input, taken through two flops of dac_clk"

[[crossing]]
scheme = "reset"
from = ["u_clocks.u_reset_dac.stage2_q", "u_regs.u_host.host_up"]
reason = "a domain's reset state, seen by the other end of its crossings through two flops, so that both ends stay in reset together"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_host.req", "u_regs.u_host.host_live"]
reason = "hclk to core_clk: toggle request and link state of the register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.ack", "u_regs.u_core.core_live", "u_regs.u_core.core_resetting", "u_regs.u_core.drop_level", "u_regs.u_core.bad_slot_level", "u_regs.u_core.busy_level", "u_regs.u_core.underrun_q"]
reason = "core_clk to hclk: acknowledge, link state, and the sticky flags and slot busy as levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_dac.u_fifo.write_gray_q", "u_dac.u_fifo.read_gray_q", "u_dac.u_fifo.core_req_q", "u_dac.u_fifo.core_ack_q", "u_dac.u_fifo.dac_req_q", "u_dac.u_fifo.dac_ack_q"]
reason = "core_clk and dac_clk: Gray pointers of the sample FIFO and its reset handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_dac.underflow_q"]
reason = "dac_clk to hclk: sticky underflow as a level"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_host.host_cfg", "u_regs.u_host.cmd_wdata", "u_regs.u_host.cmd_kind", "u_regs.u_host.cmd_index", "u_regs.u_host.cmd_clear_underrun", "u_regs.u_host.cmd_clear_drop", "u_regs.u_host.cmd_clear_bad_slot"]
reason = "hclk to core_clk: held configuration and command words, taken once the request has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.answer"]
to = ["u_regs.u_host.answer_q"]
reason = "core_clk to hclk: held answer word, taken once the acknowledge has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_dac.u_fifo.gen_entry[*].entry_q"]
to = ["u_dac.sample_q"]
reason = "core_clk to dac_clk: FIFO entries, read only behind the synchronized write pointer"

# Bumps on a 50 um array for each rail, fed at three points along the M9
# strap under each 16 um pad. The straps repeat every 12.5 um from the core
# edge (VSS at 2 um, VDD at 8.25 um), so the points follow the outline.
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite target: bursts are taken as single transfers and protection is not checked, and NONSEQ and SEQ are handled alike, so only htrans[1] is read"
