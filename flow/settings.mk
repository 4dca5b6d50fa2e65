# Layout settings of felgueiras and felgueiras4, by stage

# Platform
export PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SLVT_MAX_PERCENT = 25

# Floorplan
# Each design's outline is in flow/DESIGN.mk. CORE_UTILIZATION and the ratio
# size the core only when DIE_AREA is empty.
export CORE_UTILIZATION = 54
export UTILIZATION_MARGIN = 5
export CORE_ASPECT_RATIO = 1.3
export CORE_MARGIN = 1.08
export SLOT_CHANNEL_WIDTH = 30
export SLOT_COLUMN_GAP = 10
export TWIDDLE_BAND_MIN_HEIGHT = 50
export TWIDDLE_EAST_OFFSET = 24
export REGISTER_FILE_HEIGHT = 40
export CLOCK_ROOT_HALF_WIDTH = 4
export CLOCK_ROOT_AT = gap
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAP_DISTANCE = 25
export ROW_MIN_WIDTH = 14
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Power grid
# Each rail is fed from bumps on a 50 um array, and the drop target is 2%
# of 0.7 V at sign-off. M5 and M6 carry the current from the rails to the
# upper straps.
export PDN_M5_WIDTH = 0.12
export PDN_M5_PITCH = 5.4
export PDN_M6_WIDTH = 0.288
export PDN_M6_PITCH = 5.4
# M7 straps join M6 to M8. The width is the widest in the M7 width table,
# under the 0.64 um limit. A pitch of 12.5 um is the widest that kept VSS
# under 1.8% (1.95% at 25 um, 1.77% at 15 um), and the two rails then take
# about a tenth of the M7 signal tracks.
export PDN_M7_WIDTH = 0.544
export PDN_M7_PITCH = 12.5
export PDN_M7_OFFSET = 4.0
# M8 and M9 spread the bump current. M9 stays at 1.6 um so that a 16 um
# bump pad covers two straps of its rail.
export PDN_M8_WIDTH = 1.6
export PDN_M8_PITCH = 12.5
export PDN_M9_WIDTH = 1.6
export PDN_M9_PITCH = 12.5

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_CLOCK_LATENCY = 350
export SCAN_CORE_CHAINS = 6
export SCAN_ROW_BAND = 10
