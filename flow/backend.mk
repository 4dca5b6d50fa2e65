# Stages after placement: clock trees, routing, ECO round, final layout and
# the hand-off views. Each stage reads the database of the one before and
# runs again only when its inputs change, as the earlier stages do.

include flow/backend_settings.mk

CTS_DIR = $(FLOW_DIR)/cts
ROUTE_DIR = $(FLOW_DIR)/route
ECO_DIR = $(FLOW_DIR)/eco
FINAL_DIR = $(FLOW_DIR)/final
VIEWS_DIR = $(FLOW_DIR)/views

CTS_DB = $(CTS_DIR)/$(DESIGN_TOP).odb
ROUTE_DB = $(ROUTE_DIR)/$(DESIGN_TOP).odb
ECO_DB = $(ECO_DIR)/$(DESIGN_TOP).odb
FINAL_DB = $(FINAL_DIR)/$(DESIGN_TOP).odb
FINAL_DEF = $(FINAL_DIR)/$(DESIGN_TOP).def
FINAL_GDS = $(FINAL_DIR)/$(DESIGN_TOP).gds

BACKEND_HOOKS ?= tools/backend_hooks.tcl
RUNS_TABLE ?= runs/runs.csv
BACKEND_SCRIPTS = $(addprefix flow/,backend.tcl libraries.tcl rc.tcl checks.tcl report.tcl lanes.tcl) $(BACKEND_HOOKS)

CTS_VARS = PLATFORM_DIR CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CLOCK_MUX DAC_TREE_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW TREE_REPAIR_SKEW \
	SRAM_CLOCK_LEAD_MIN SRAM_CLOCK_LEAD_MAX SRAM_CLOCK_LEVELS SRAM_CLOCK_BUFFERS CONVERTER_MASTERS CONVERTER_BUFFER SELECT_BUFFER \
	CONVERTER_LAYERS FORWARDED_CLOCK_WIRE SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
ROUTE_VARS = PLATFORM_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_ROUTING_LAYERS GLOBAL_ROUTE_ADJUSTMENT ANTENNA_DIODE FILL_CELLS \
	DETAILED_ROUTE_ITERATIONS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN CONVERTER_LAYERS FORWARDED_CLOCK_WIRE
ECO_VARS = PLATFORM_DIR ECO_SPEF_SLOW ECO_SPEF_FAST ECO_SLEW_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_CELL ECO_HOLD_CELLS ECO_PORT_BUFFER ECO_HOLD_SPREAD \
	ECO_HOLD_WIRE_CREDIT ECO_HOLD_LAYERS ECO_SHIFT_HOLD_CELL FILL_CELLS DETAILED_ROUTE_ITERATIONS
FINAL_VARS = PLATFORM_DIR

# A stage's run is named by its inputs, so that the rows of one build in
# the run table can be told apart from those of the next.
backend_env = DESIGN_TOP=$(DESIGN_TOP) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) BACKEND_HOOKS=$(BACKEND_HOOKS) \
	RUNS_TABLE=$(RUNS_TABLE) RUN_NAME=$$(sha256sum $(1)/inputs.sha | cut -c1-10) STAGE_DIR=$(1)
view_env = DESIGN_TOP=$(DESIGN_TOP) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) BACKEND_HOOKS=$(BACKEND_HOOKS) \
	STAGE_DIR=$(VIEWS_DIR) FINAL_DB=$(FINAL_DB) FINAL_SPEF=$(FINAL_DIR)/$(DESIGN_TOP).spef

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

# Lanes against their forwarded clocks, one corner a session
define lane_report
	for corner in slow fast; do \
		$(backend_env) STAGE_DB=$(2) SPEF_DIR=$(3) LANE_CORNER=$$corner \
			$(PNR) $(PNR_LOG) $(1)/lanes_$$corner.log flow/lanes.tcl > /dev/null 2>&1 \
			|| { grep -i "error" $(1)/lanes_$$corner.log | tail -5; exit 1; }; \
		cat $(1)/lanes_$$corner.txt; \
	done
endef

.PHONY: cts route eco final gds views

cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DB) $(FINAL_GDS)
gds: $(FINAL_GDS)
views: $(VIEWS_DIR)/views.sha

# Clock trees and repair after them
$(CTS_DIR)/inputs.sha: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(SDC_FUNC) flow/cts.tcl flow/lanes_place.tcl $(BACKEND_SCRIPTS),$(CTS_VARS))

$(CTS_DB): $(CTS_DIR)/inputs.sha
	$(call run_stage,$(CTS_DIR),PLACE_DB=$(PLACE_DB),cts)
	$(call lane_report,$(CTS_DIR),$(CTS_DB),)

# Global and detailed routing, antennas, fill
$(ROUTE_DIR)/inputs.sha: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(SDC_FUNC) flow/route.tcl $(BACKEND_SCRIPTS),$(ROUTE_VARS))

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha
	$(call run_stage,$(ROUTE_DIR),CTS_DB=$(CTS_DB),route)
	$(call lane_report,$(ROUTE_DIR),$(ROUTE_DB),$(ROUTE_DIR))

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
	$(call lane_report,$(ECO_DIR),$(ECO_DB),$(ECO_DIR))

# Final database, DEF, netlist and parasitics for sign-off
$(FINAL_DIR)/inputs.sha: $(ECO_DB) FORCE
	$(call stamp,$(ECO_DB) $(SDC_FUNC) $(SDC_SHIFT) flow/final.tcl $(BACKEND_SCRIPTS),$(FINAL_VARS))

$(FINAL_DB): $(FINAL_DIR)/inputs.sha
	$(call run_stage,$(FINAL_DIR),ECO_DB=$(ECO_DB),final)
	$(call lane_report,$(FINAL_DIR),$(FINAL_DB),$(FINAL_DIR))

$(FINAL_DEF): $(FINAL_DB)

# Layout of the cells merged into the routed DEF
$(FINAL_GDS): $(FINAL_DB) flow/gds.py
	rm -f $@
	$(PYTHON_EXE) flow/gds.py --platform $(PLATFORM_DIR) --def $(FINAL_DEF) --out $@ > $(FINAL_DIR)/gds.log 2>&1 \
		|| { tail -5 $(FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(FINAL_DIR)/gds.log

# Hand-off views: abstract, netlist, parasitics and constraints from the
# slow session, Liberty from one session a corner, shift constraints apart.
$(VIEWS_DIR)/views.sha: $(FINAL_DB) $(FINAL_GDS) flow/views.tcl $(BACKEND_SCRIPTS) $(SDC_SHIFT)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	for view in lib:func:slow lib:func:fast sdc:func:slow sdc:shift:slow; do \
		IFS=: read kind mode corner <<< "$$view"; \
		$(view_env) VIEW=$$kind VIEW_MODE=$$mode VIEW_CORNER=$$corner \
			$(PNR) $(PNR_LOG) $(VIEWS_DIR)/$${kind}_$${mode}_$$corner.log flow/views.tcl > /dev/null 2>&1 \
			|| { grep -i "error" $(VIEWS_DIR)/$${kind}_$${mode}_$$corner.log | tail -5; exit 1; }; \
	done
	cp $(FINAL_GDS) $(VIEWS_DIR)/
	cd $(VIEWS_DIR) && sha256sum $(DESIGN_TOP).* $(DESIGN_TOP)_* > views.sha
	@cat $@
