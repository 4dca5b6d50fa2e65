# Synthesis of felgueiras for gatesyn, run by tools/tools.mk

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first library sets the units (ps, fF), so the fakeram views, in ns and
# pF, come last.
foreach vt {L R SL} {
    read_liberty [glob $libs/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
                       $libs/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                       $libs/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
                       $libs/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                       $libs/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
read_liberty [list $libs/fakeram7_256x256.lib $libs/fakeram_256x64.lib]
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
               $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $platform/lef/fakeram7_256x256.lef \
               $platform/lef/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

# Barred cells
# Every flop must have a scan twin for the swap after floorplan: DFFHQN goes
# to SDFH and DFFLQN to SDFL. The Q-output x4 flops, the set/reset flop and
# the latches have none. The scan flops themselves come in at that swap.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*]

# Design rules
# Registers keep their names and never hold the complement, so that the RTL
# check pairs them one to one and the scan swap finds every flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -off

# Sources
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The lanes are held to their forwarded clocks, whose latency through the
# output muxes exists only in layout. Here it would count as zero and relax
# all of dac_clk, though the cells on those paths are fixed by the RTL.
set_false_path -to [get_clocks {fwd_clk0 fwd_clk1}]

synthesize -effort high -stages $out/stages

# Reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v
