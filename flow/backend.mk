# Stages after placement: clock trees, routing, ECO round, final layout and
# the hand-off views. Each stage reads the database of the one before and
# runs again only when its inputs change, as the earlier stages do.

include flow/backend_settings.mk

CTS_DIR = $(FLOW_DIR)/cts
ROUTE_DIR = $(FLOW_DIR)/route
ECO_DIR = $(FLOW_DIR)/eco
TRIM_DIR = $(FLOW_DIR)/trim
FINAL_DIR = $(FLOW_DIR)/final
VIEWS_DIR = $(FLOW_DIR)/views

CTS_DB = $(CTS_DIR)/$(DESIGN_TOP).odb
ROUTE_DB = $(ROUTE_DIR)/$(DESIGN_TOP).odb
ECO_DB = $(ECO_DIR)/$(DESIGN_TOP).odb
TRIM_DB = $(TRIM_DIR)/$(DESIGN_TOP).odb
FINAL_DB = $(FINAL_DIR)/$(DESIGN_TOP).odb
FINAL_RCX_SPEF = $(FINAL_DIR)/$(DESIGN_TOP).rcx.spef
FINAL_DEF = $(FINAL_DIR)/$(DESIGN_TOP).def
FINAL_GDS = $(FINAL_DIR)/$(DESIGN_TOP).gds

BACKEND_HOOKS ?= tools/backend_hooks.tcl
EXTRACTOR ?= openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit
RUNS_TABLE ?= runs/runs.csv
BACKEND_SCRIPTS = $(addprefix flow/,backend.tcl libraries.tcl rc.tcl checks.tcl report.tcl lanes.tcl) $(BACKEND_HOOKS)

CTS_VARS = PLATFORM_DIR CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CLOCK_MUX DAC_TREE_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW TREE_REPAIR_SKEW \
	SRAM_CLOCK_LEAD_MIN SRAM_CLOCK_LEAD_MAX SRAM_CLOCK_LEVELS SRAM_CLOCK_BUFFERS CONVERTER_MASTERS CONVERTER_BUFFER SELECT_BUFFER \
	FORWARDED_BUFFER_SETBACK FORWARDED_SELECT_PIN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SCAN_HOLD_SLACK_MARGIN
ROUTE_VARS = PLATFORM_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_ROUTING_LAYERS GLOBAL_ROUTE_ADJUSTMENT ANTENNA_DIODE FILL_CELLS \
	DETAILED_ROUTE_ITERATIONS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SCAN_HOLD_SLACK_MARGIN CONVERTER_LAYERS FORWARDED_CLOCK_LAYERS FORWARDED_CLOCK_WIRE \
	FORWARDED_CLOCK_WIRE_TOLERANCE
ECO_VARS = PLATFORM_DIR ECO_SPEF_SLOW ECO_SPEF_FAST ECO_SLEW_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_CELL ECO_HOLD_CELLS ECO_PORT_BUFFER ECO_HOLD_SPREAD \
	ECO_HOLD_WIRE_CREDIT ECO_HOLD_LAYERS ECO_SHIFT_HOLD_CELL ECO_SHIFT_CLOCK_ALLOWANCE FILL_CELLS DETAILED_ROUTE_ITERATIONS
TRIM_VARS = PLATFORM_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_ROUTING_LAYERS CONVERTER_LAYERS FORWARDED_CLOCK_LAYERS DETAILED_ROUTE_ITERATIONS \
	FORWARDED_CLOCK_WIRE FORWARDED_CLOCK_WIRE_TOLERANCE TRIM_ROUNDS TRIM_TOLERANCE TRIM_SENSITIVITY TRIM_MAX_STEP
FINAL_VARS = PLATFORM_DIR

# A stage's run is named by its inputs, so that the rows of one build in
# the run table can be told apart from those of the next.
backend_env = DESIGN_TOP=$(DESIGN_TOP) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) BACKEND_HOOKS=$(BACKEND_HOOKS) \
	RUNS_TABLE=$(RUNS_TABLE) RUN_NAME=$$(sha256sum $(1)/inputs.sha | cut -c1-10) STAGE_DIR=$(1)

# Parasitics of the views: the extraction made as sign-off makes it where
# the flow has one, else the final stage's own. ASAP7 has one set of
# extraction rules, so one file serves both corners. FINAL_SPEF may also
# name sign-off's own extraction of the same layout.
FINAL_SPEF ?= $(or $(FINAL_RCX_SPEF),$(FINAL_DIR)/$(DESIGN_TOP).spef)
view_env = DESIGN_TOP=$(DESIGN_TOP) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) BACKEND_HOOKS=$(BACKEND_HOOKS) \
	STAGE_DIR=$(VIEWS_DIR) FINAL_DB=$(FINAL_DB) FINAL_SPEF=$(FINAL_SPEF)

# Runs a stage script; its log stays in the stage folder.
define run_script
	$(backend_env) $(2) $(PNR) $(PNR_LOG) $(1)/$(3).log flow/$(3).tcl > /dev/null 2>&1 \
		|| { grep -i "error" $(1)/$(3).log | tail -5; exit 1; }
endef

define run_stage
	rm -f $@
	$(call run_script,$(1),$(2),$(3))
	@test -f $@
	@cat $(1)/report.txt
endef

# Parasitics as sign-off extracts them, from a routed DEF
define extract
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) $(EXTRACTOR) flow/extract.tcl > $(3) 2>&1 \
		|| { grep -i "error" $(3) | tail -5; exit 1; }
endef

# Lanes against their forwarded clocks, one corner a session
define lane_report
	for corner in slow fast; do \
		$(backend_env) STAGE_DB=$(2) LANE_SPEF=$(3) LANE_CORNER=$$corner \
			$(PNR) $(PNR_LOG) $(1)/lanes_$$corner.log flow/lanes.tcl > /dev/null 2>&1 \
			|| { grep -i "error" $(1)/lanes_$$corner.log | tail -5; exit 1; }; \
		cat $(1)/lanes_$$corner.txt; \
	done
endef

.PHONY: cts route eco trim final gds views

cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
trim: $(TRIM_DB)
final: $(FINAL_DB) $(FINAL_GDS)
gds: $(FINAL_GDS)
views: $(VIEWS_DIR)/views.sha

# Clock trees and repair after them
$(CTS_DIR)/inputs.sha: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(SDC_FUNC) flow/cts.tcl flow/lanes_place.tcl flow/scan_restitch.tcl $(BACKEND_SCRIPTS),$(CTS_VARS))

$(CTS_DB): $(CTS_DIR)/inputs.sha
	$(call run_stage,$(CTS_DIR),PLACE_DB=$(PLACE_DB),cts)
	$(call lane_report,$(CTS_DIR),$(CTS_DB),)

# Global and detailed routing, antennas, fill
$(ROUTE_DIR)/inputs.sha: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(SDC_FUNC) flow/route.tcl $(BACKEND_SCRIPTS),$(ROUTE_VARS))

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha
	$(call run_stage,$(ROUTE_DIR),CTS_DB=$(CTS_DB),route)
	$(call lane_report,$(ROUTE_DIR),$(ROUTE_DB),$(ROUTE_DIR)/$(DESIGN_TOP).spef)

# ECO rounds on the routed database, scan shift first
$(ECO_DIR)/inputs.sha: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(SDC_FUNC) $(SDC_SHIFT) flow/eco_shift.tcl flow/eco.tcl $(BACKEND_SCRIPTS) \
		$(ECO_SPEF_SLOW) $(ECO_SPEF_FAST),$(ECO_VARS))

$(ECO_DB): $(ECO_DIR)/inputs.sha
	rm -f $(ECO_DIR)/shift.odb
	$(call run_script,$(ECO_DIR),ROUTE_DB=$(ROUTE_DB),eco_shift)
	@cat $(ECO_DIR)/shift.txt
	$(call run_stage,$(ECO_DIR),SHIFT_DB=$(ECO_DIR)/shift.odb,eco)
	rm -f $(ECO_DIR)/shift.odb
	$(call lane_report,$(ECO_DIR),$(ECO_DB),$(ECO_DIR)/$(DESIGN_TOP).spef)

# Lane trim on the routed database: each round extracts the wires as
# sign-off does, reads both windows at FF and routes the forwarded clocks
# again at new lengths, until both windows are centred.
$(TRIM_DIR)/inputs.sha: $(ECO_DB) FORCE
	$(call stamp,$(ECO_DB) $(SDC_FUNC) flow/trim.tcl flow/extract.tcl $(BACKEND_SCRIPTS),$(TRIM_VARS))

$(TRIM_DB): $(TRIM_DIR)/inputs.sha
	rm -f $@ $(TRIM_DIR)/round_* $(TRIM_DIR)/centred.txt $(TRIM_DIR)/trim_history.txt $(TRIM_DIR)/trim_lengths.txt
	cp $(ECO_DB) $(TRIM_DIR)/round_0.odb
	cp $(ECO_DIR)/$(DESIGN_TOP).def $(TRIM_DIR)/round_0.def
	for round in $$(seq 1 $(TRIM_ROUNDS)); do \
		last=$$((round - 1)); \
		$(call extract,$(TRIM_DIR)/round_$$last.def,$(TRIM_DIR)/round_$$last.spef,$(TRIM_DIR)/extract_$$last.log); \
		$(call backend_env,$(TRIM_DIR)) TRIM_ROUND=$$round TRIM_IN_DB=$(TRIM_DIR)/round_$$last.odb \
			TRIM_SPEF=$(TRIM_DIR)/round_$$last.spef TRIM_OUT_DB=$(TRIM_DIR)/round_$$round.odb \
			$(PNR) $(PNR_LOG) $(TRIM_DIR)/trim_$$round.log flow/trim.tcl > /dev/null 2>&1 \
			|| { grep -i "error" $(TRIM_DIR)/trim_$$round.log | tail -5; exit 1; }; \
		if [ -f $(TRIM_DIR)/centred.txt ]; then \
			cp $(TRIM_DIR)/round_$$last.odb $@; \
			cp $(TRIM_DIR)/round_$$last.def $(TRIM_DIR)/$(DESIGN_TOP).def; \
			cp $(TRIM_DIR)/round_$$last.spef $(TRIM_DIR)/$(DESIGN_TOP).rcx.spef; \
			break; \
		fi; \
	done
	cat $(TRIM_DIR)/trim_history.txt
	@test -f $@ || { echo "trim: windows not centred after $(TRIM_ROUNDS) rounds"; exit 1; }
	rm -f $(TRIM_DIR)/round_*

# Final database, DEF, netlist and parasitics for sign-off
$(FINAL_DIR)/inputs.sha: $(TRIM_DB) FORCE
	$(call stamp,$(TRIM_DB) $(SDC_FUNC) $(SDC_SHIFT) flow/final.tcl flow/extract.tcl $(BACKEND_SCRIPTS),$(FINAL_VARS))

$(FINAL_DB): $(FINAL_DIR)/inputs.sha
	$(call run_stage,$(FINAL_DIR),TRIM_DB=$(TRIM_DB),final)
	$(call extract,$(FINAL_DEF),$(FINAL_RCX_SPEF),$(FINAL_DIR)/extract.log)
	$(call lane_report,$(FINAL_DIR),$(FINAL_DB),$(FINAL_RCX_SPEF))

$(FINAL_DEF): $(FINAL_DB)

# Layout of the cells merged into the routed DEF
$(FINAL_GDS): $(FINAL_DB) flow/gds.py
	rm -f $@
	$(PYTHON_EXE) flow/gds.py --platform $(PLATFORM_DIR) --def $(FINAL_DEF) --out $@ > $(FINAL_DIR)/gds.log 2>&1 \
		|| { tail -5 $(FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(FINAL_DIR)/gds.log

# Hand-off views: a timing model for each corner, the constraints of each
# mode, and the abstract with the netlist, each from a session of its own.
# The parasitics go out under both corners' names, and every view is read
# back against the interface and the constraints before the folder is
# stamped.
$(VIEWS_DIR)/views.sha: $(FINAL_DB) $(FINAL_GDS) $(wildcard $(FINAL_SPEF)) flow/views.tcl $(BACKEND_SCRIPTS) \
		$(SDC_FUNC) $(SDC_SHIFT) scripts/check_views.py doc/interface.rst
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	for view in lib:func:SS lib:func:FF sdc:func:SS sdc:shift:SS abstract:func:SS; do \
		IFS=: read kind mode corner <<< "$$view"; \
		$(view_env) VIEW=$$kind VIEW_MODE=$$mode VIEW_CORNER=$$corner \
			$(PNR) $(PNR_LOG) $(VIEWS_DIR)/$${kind}_$${mode}_$$corner.log flow/views.tcl > /dev/null 2>&1 \
			|| { grep -i "error" $(VIEWS_DIR)/$${kind}_$${mode}_$$corner.log | tail -5; exit 1; }; \
	done
	cp $(FINAL_GDS) $(VIEWS_DIR)/
	for corner in SS FF; do cp $(FINAL_SPEF) $(VIEWS_DIR)/$(DESIGN_TOP)_$$corner.spef; done
	python3 scripts/check_views.py $(VIEWS_DIR) --top $(DESIGN_TOP) --interface doc/interface.rst \
		--constraints $(SDC_FUNC) $(SDC_SHIFT) --edge-layers $(IO_PLACER_H) $(IO_PLACER_V) \
		--supply-layer M9 --signal-top $(MAX_ROUTING_LAYER)
	cd $(VIEWS_DIR) && sha256sum $(DESIGN_TOP).* $(DESIGN_TOP)_* > views.sha
	@cat $@
