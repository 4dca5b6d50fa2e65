# Layout settings of felgueiras after placement, by stage

# Clock trees
# Clock wires are estimated as M5, where the tree is routed, not at the
# platform's mean of all layers, which is nearly three times as resistive.
# SLVT buffers and scan muxes take about 50 ps off core_clk's insertion at
# SS, which keeps it under 350 ps, for under 1% of the cells.
export CTS_WIRE_LAYER = M5
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export CTS_BUFFERS = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export CLOCK_MUX = AO22x2_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 64
export CTS_CLUSTER_DIAMETER = 60
export CTS_MAX_SKEW = 60
export SRAM_CLOCK_LEAD_MIN = 30
export SRAM_CLOCK_LEAD_MAX = 60
export SRAM_CLOCK_LEVELS = 3
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL

# Converter outputs
# Every output gets the same three masters. FORWARDED_CLOCK_WIRE is the
# least length in um of each forwarded clock's port net; the router draws
# it out with turns of wire on CONVERTER_LAYERS.
export CONVERTER_MUX = AO222x2_ASAP7_75t_L
export CONVERTER_INVERTER = INVx2_ASAP7_75t_L
export CONVERTER_BUFFER = BUFx6f_ASAP7_75t_L
export SELECT_BUFFER = BUFx12f_ASAP7_75t_L
export DAC_TREE_BUFFER = BUFx12f_ASAP7_75t_SL
export CONVERTER_LAYERS = M2-M3
export FORWARDED_CLOCK_WIRE = 40

# Repair after the tree, both corners loaded
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15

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
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
export ECO_HOLD_CELLS = 8
