# Layout stages; each keeps its database in $(FLOW_DIR)/<stage>/ and runs
# again only when the content of its inputs changes

FLOW_DIR ?= build/flow
SYNTH_DIR = $(FLOW_DIR)/synth
FLOORPLAN_DIR = $(FLOW_DIR)/floorplan
PLACE_DIR = $(FLOW_DIR)/place

SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
FLOORPLAN_DB = $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb
PLACE_DB = $(PLACE_DIR)/$(DESIGN_TOP).odb

FLOORPLAN_SCRIPTS = $(addprefix flow/,floorplan.tcl libraries.tcl rc.tcl checks.tcl scan_cells.tcl macros.tcl pins.tcl taps.tcl pdn.tcl scan_swap.tcl regions.tcl clocks.tcl)
PLACE_SCRIPTS = $(addprefix flow/,place.tcl libraries.tcl rc.tcl checks.tcl report.tcl scan_stitch.tcl)

FLOORPLAN_VARS = PLATFORM_DIR PLACE_SITE TAP_CELL_NAME CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN DIE_AREA CORE_AREA \
	SLOT_CHANNEL_WIDTH SLOT_COLUMN_GAP REGISTER_FILE_HEIGHT CLOCK_ROOT_HALF_WIDTH CLOCK_ROOT_AT TWIDDLE_BAND_MIN_HEIGHT TWIDDLE_EAST_OFFSET MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
	TAP_DISTANCE ROW_MIN_WIDTH IO_PLACER_H IO_PLACER_V PDN_M5_WIDTH PDN_M5_PITCH PDN_M6_WIDTH PDN_M6_PITCH PDN_M7_WIDTH PDN_M7_PITCH PDN_M7_OFFSET \
	PDN_M8_WIDTH PDN_M8_PITCH PDN_M9_WIDTH PDN_M9_PITCH
PLACE_VARS = PLATFORM_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN PLACE_CLOCK_LATENCY SCAN_CORE_CHAINS SCAN_ROW_BAND

# The stamp of a stage holds the sums of its input files and its settings;
# it is rewritten only when they differ from the last run.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's/ .*//'; $(foreach v,$(2),echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan place FORCE
FORCE:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT),DESIGN_TOP PLATFORM_DIR SYNTH_SCRIPT)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -f $@
	DESIGN_TOP=$(DESIGN_TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(TOOL_THREADS) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FUNC) \
		$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "^cells\|^area" $(SYNTH_DIR)/results.txt

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SDC_FUNC) $(FLOORPLAN_SCRIPTS),$(FLOORPLAN_VARS))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha
	rm -f $@
	DESIGN_TOP=$(DESIGN_TOP) STAGE_DIR=$(FLOORPLAN_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FUNC=$(SDC_FUNC) \
		$(PNR) $(PNR_LOG) $(FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl > /dev/null 2>&1 \
		|| { grep -i "error" $(FLOORPLAN_DIR)/floorplan.log | tail -5; exit 1; }
	@test -f $@

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(SDC_FUNC) $(PLACE_SCRIPTS),$(PLACE_VARS))

$(PLACE_DB): $(PLACE_DIR)/inputs.sha
	rm -f $@
	DESIGN_TOP=$(DESIGN_TOP) STAGE_DIR=$(PLACE_DIR) FLOORPLAN_DB=$(FLOORPLAN_DB) SDC_FUNC=$(SDC_FUNC) \
		$(PNR) $(PNR_LOG) $(PLACE_DIR)/place.log flow/place.tcl > /dev/null 2>&1 \
		|| { grep -i "error" $(PLACE_DIR)/place.log | tail -5; exit 1; }
	@test -f $@
	@cat $(PLACE_DIR)/setup_groups.tsv $(PLACE_DIR)/lane_groups.tsv

# Floorplan and scan targets on a placed design
CHECK_DEF ?= $(PLACE_DIR)/$(DESIGN_TOP).def

.PHONY: check-floorplan
check-floorplan: $(if $(filter $(PLACE_DIR)/%,$(CHECK_DEF)),$(PLACE_DB))
	SDC_FUNC=$(SDC_FUNC) CHECK_DEF=$(CHECK_DEF) $(PNR) scripts/check_floorplan.tcl 2>&1 | grep -v "^\[INFO\|^read \|^generated-by\|STA-9737\|STA-9740\|STA-3438"; exit $${PIPESTATUS[0]}

# Picture of the placed layout for the README
PICTURE_PNG ?= doc/images/placed.png

.PHONY: picture
picture: $(PLACE_DB)
	@mkdir -p $(dir $(PICTURE_PNG))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE_DIR)/$(DESIGN_TOP).def PICTURE_PNG=$(PICTURE_PNG) PICTURE_WIDTH=800 \
		openroad -no_init -no_splash -exit scripts/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || { tail -5 $(PLACE_DIR)/picture.log; exit 1; }
	@test -s $(PICTURE_PNG) && ls -l $(PICTURE_PNG)
