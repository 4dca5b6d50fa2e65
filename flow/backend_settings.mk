# Layout settings of felgueiras after placement, by stage

# Clock trees
# Clock wires are estimated as M5, where the tree is routed, not at the
# platform's mean of all layers, which is nearly three times as resistive.
# The tree is built of SLVT buffers of x12 and up in clusters of 32, which
# takes about 60 ps off core_clk's insertion at SS against a tree free to
# use x4 and x8 buffers in clusters of 64.
export CTS_WIRE_LAYER = M5
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export CTS_BUFFERS = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CLOCK_MUX = AO22x2_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 32
export CTS_CLUSTER_DIAMETER = 40

# The builder's own skew bound stays loose, because a bound of 20 ps made
# the tree 20 ps later. The tree is evened out to TREE_REPAIR_SKEW once the
# SRAM buffers hang on it.
export CTS_MAX_SKEW = 60
export TREE_REPAIR_SKEW = 20

# SRAM clocks
# Levels above the leaves, and the buffers that the SRAM clock pin may be
# driven by, from fastest to slowest. None is under x4, whose slew at the
# 25 fF pin stays inside the clock slew limit.
export SRAM_CLOCK_LEAD_MIN = 30
export SRAM_CLOCK_LEAD_MAX = 60
export SRAM_CLOCK_LEVELS = 3
export SRAM_CLOCK_BUFFERS = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_R \
	BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L

# Converter outputs
# CONVERTER_MASTERS gives the master of each cell of felg_ddr_out by its
# leaf name, the same for all 20 outputs and both antennas' select phases.
# CONVERTER_BUFFER follows each output at its port, and DAC_TREE_BUFFER
# takes the launch flops' tree off the dac_clk port net. SELECT_BUFFER must
# stay empty, because the select phases take dac_clk straight from its pin.
# FORWARDED_SELECT_PIN is the pin of each forwarded clock's first NAND2
# that takes its select phase: its rising arc is about 1.2 ps (FF) and 2 ps
# (SS) faster than pin A's at the select's slew, and its falling arc the
# same, which moves the clock's falling edge earlier against its rising one
# (runs/final-4.rst).
# FORWARDED_CLOCK_WIRE is the least length in um of the port net of
# fwd_clk[0] and of fwd_clk[1], which the router draws out with turns of
# wire on FORWARDED_CLOCK_LAYERS. The upper layers carry three fifths of the
# delay per um, so the wire stays on M2 and M3. The route stage stops where
# a net is more than FORWARDED_CLOCK_WIRE_TOLERANCE short of it. The lane
# trim stage then sets each length anew so that its antenna's window is
# centred at FF.
export CONVERTER_MASTERS = u_select_p BUFx6f_ASAP7_75t_SL u_select_n INVx3_ASAP7_75t_SL \
	u_nand_fall NAND2x1_ASAP7_75t_SL u_nand_rise NAND2x1_ASAP7_75t_SL u_mux NAND2x1_ASAP7_75t_SL
export CONVERTER_BUFFER = BUFx4f_ASAP7_75t_SL
export SELECT_BUFFER =
export DAC_TREE_BUFFER = BUFx4f_ASAP7_75t_SL
export CONVERTER_LAYERS = M2-M3
export FORWARDED_CLOCK_LAYERS = M2-M3
export FORWARDED_BUFFER_SETBACK = 8
export FORWARDED_SELECT_PIN = B
export FORWARDED_CLOCK_WIRE = 70 70
export FORWARDED_CLOCK_WIRE_TOLERANCE = 0.5

# Lane trim
# A round ends the stage when both antennas' windows at FF are centred to
# TRIM_TOLERANCE ps. The first step takes TRIM_SENSITIVITY ps of clock delay
# per um of wire, and no step exceeds TRIM_MAX_STEP um. The router draws a
# length up to 0.6 um off the one asked, about 0.3 ps, so a window can take
# more than four rounds to centre.
export TRIM_ROUNDS = 6
export TRIM_TOLERANCE = 0.25
export TRIM_SENSITIVITY = 0.4
export TRIM_MAX_STEP = 10

# Repair after the tree, both corners loaded
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15
export SCAN_HOLD_SLACK_MARGIN = 3

# Routing
# Signal layers are MIN_ROUTING_LAYER to MAX_ROUTING_LAYER of the
# placement settings.
export CLOCK_ROUTING_LAYERS = M4-M7
export GLOBAL_ROUTE_ADJUSTMENT = 0.2
export ANTENNA_DIODE =
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export DETAILED_ROUTE_ITERATIONS = 64

# ECO
# Parasitics of the routed design for the ECO round: sign-off's, when given
# for the same routed database, else the stage extracts its own.
export ECO_SPEF_SLOW ?=
export ECO_SPEF_FAST ?=
# ECO_SLEW_MARGIN is the share of each slew limit in percent that the ECO
# repair keeps in hand. Without it an SE pin of the scan enable's tree
# came out at 319.5 ps against the 320 ps limit.
export ECO_SLEW_MARGIN = 5
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
export ECO_HOLD_CELL = BUFx12f_ASAP7_75t_SL
export ECO_HOLD_CELLS = 24
export ECO_PORT_BUFFER = BUFx6f_ASAP7_75t_SL
export ECO_HOLD_SPREAD = 45
export ECO_HOLD_WIRE_CREDIT = 12
export ECO_HOLD_LAYERS = M2-M3
export ECO_SHIFT_HOLD_CELL = BUFx2_ASAP7_75t_R
# Delay cells at the dac_clk scan mux aim this far above the hold margin,
# since they are timed without their wires until routed.
export ECO_SHIFT_CLOCK_ALLOWANCE = 2
