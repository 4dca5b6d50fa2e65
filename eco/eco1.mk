# ECO 1: UNDERFLOW cleared by software and the layout revision in ID, made
# on the released routed database of each design
#
# The released sources stay as they are. The patches in eco/ go onto a copy
# in build/eco1/src, which is synthesized again for the equivalence
# reference, and the ECO stage edits the final database of the released
# layout into $(FLOW_DIR)/eco1.

ECO1_SRC = build/eco1/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1-*.patch))
ECO1_SOURCES = $(shell find rtl tb constraints designs -type f | sort) design.json
ECO1_DESIGN_JSON = $(ECO1_SRC)/$(DESIGN_JSON)
ECO1_SDC_FUNC = $(ECO1_SRC)/$(SDC_FUNC)
ECO1_SDC_SHIFT = $(ECO1_SRC)/$(SDC_SHIFT)
ECO1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN_JSON)"))["files"]))' 2>/dev/null)
ECO1_SYNTH_DIR = $(DESIGN_BUILD)/eco1/synth
ECO1_SYNTH_NETLIST = $(ECO1_SYNTH_DIR)/$(DESIGN_TOP).v
ECO1_DIR = $(FLOW_DIR)/eco1
ECO1_DB = $(ECO1_DIR)/$(DESIGN_TOP).odb
ECO1_DEF = $(ECO1_DIR)/$(DESIGN_TOP).def
ECO1_GDS = $(ECO1_DIR)/$(DESIGN_TOP).gds
ECO1_CONFIG = signoff/$(DESIGN)_eco1.toml
ECO1_SIGNOFF_DIR = build/signoff/$(DESIGN_TOP)_eco1
ECO1_CHECKS_DIR = $(DESIGN_BUILD)/eco1/checks
# The design's instance under its top, as the ECO names its registers
ECO1_PREFIX = $(if $(filter felgueiras4,$(DESIGN)),u_felgueiras.,)
# The crossing wire from the register file to the flag gets its own driver
# beyond this length
ECO1_FAR_CROSSING_UM ?= 50
ECO1_VARS = ECO1_PREFIX PLATFORM_DIR FILL_CELLS DETAILED_ROUTE_ITERATIONS ECO1_FAR_CROSSING_UM

.PHONY: eco1-source eco1-synth eco1 eco1-gds eco1-signoff

eco1-source: $(ECO1_SRC)/design.json
eco1-synth: $(ECO1_SYNTH_NETLIST)
eco1: $(ECO1_DB) $(ECO1_GDS)
eco1-gds: $(ECO1_GDS)

# Patched copy
# Stamped by the content of the released sources, the patches and the
# script, so that it is made again only when one of them changes.
build/eco1/source.sha: FORCE
	$(call stamp,$(ECO1_SOURCES) $(ECO1_PATCHES) scripts/eco_source.py,)

$(ECO1_SRC)/design.json: build/eco1/source.sha
	python3 scripts/eco_source.py --out $(ECO1_SRC) $(ECO1_PATCHES)

# Synthesis of the patched copy: the reference of the ECO's equivalence
$(ECO1_SYNTH_DIR)/inputs.sha: $(ECO1_SRC)/design.json FORCE
	$(call stamp,$(ECO1_RTL_FILES) $(ECO1_SDC_FUNC) $(SYNTH_SCRIPT),DESIGN_TOP PLATFORM_DIR SYNTH_SCRIPT)

$(ECO1_SYNTH_NETLIST): SYNTH_DIR = $(ECO1_SYNTH_DIR)
$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH_DIR)/inputs.sha
	rm -f $@
	DESIGN_TOP=$(DESIGN_TOP) SYNTH_DIR=$(ECO1_SYNTH_DIR) SYNTH_THREADS=$(TOOL_THREADS) \
		RTL_FILES="$(ECO1_RTL_FILES)" SDC_FILE=$(ECO1_SDC_FUNC) \
		$(SYNTH) > $(ECO1_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "^cells\|^area" $(ECO1_SYNTH_DIR)/results.txt

# ECO stage on the released final database
eco1_env = DESIGN_TOP=$(DESIGN_TOP) SDC_FUNC=$(ECO1_SDC_FUNC) SDC_SHIFT=$(ECO1_SDC_SHIFT) BACKEND_HOOKS=$(BACKEND_HOOKS) \
	RUNS_TABLE=$(RUNS_TABLE) RUN_NAME=$$(sha256sum $(ECO1_DIR)/inputs.sha | cut -c1-10) STAGE_DIR=$(ECO1_DIR) \
	RELEASED_DB=$(FINAL_DB) ECO1_PREFIX=$(ECO1_PREFIX) ECO1_NETLIST=$(ECO1_SYNTH_NETLIST) ECO1_FAR_CROSSING_UM=$(ECO1_FAR_CROSSING_UM)

$(ECO1_DIR)/inputs.sha: $(FINAL_DB) $(ECO1_SYNTH_NETLIST) FORCE
	$(call stamp,$(FINAL_DB) $(ECO1_SYNTH_NETLIST) $(ECO1_SDC_FUNC) $(ECO1_SDC_SHIFT) flow/eco1.tcl flow/extract.tcl \
		$(BACKEND_SCRIPTS),$(ECO1_VARS))

$(ECO1_DB): $(ECO1_DIR)/inputs.sha
	rm -f $@
	$(eco1_env) $(PNR) $(PNR_LOG) $(ECO1_DIR)/eco1.log flow/eco1.tcl > /dev/null 2>&1 \
		|| { grep -i "error" $(ECO1_DIR)/eco1.log | tail -5; exit 1; }
	@test -f $@
	@cat $(ECO1_DIR)/report.txt $(ECO1_DIR)/paths.txt
	$(call extract,$(ECO1_DEF),$(ECO1_DIR)/$(DESIGN_TOP).rcx.spef,$(ECO1_DIR)/extract.log)
	$(call lane_report,$(ECO1_DIR),$(ECO1_DB),$(ECO1_DIR)/$(DESIGN_TOP).rcx.spef)

$(ECO1_DEF): $(ECO1_DB)

$(ECO1_GDS): $(ECO1_DB) flow/gds.py
	rm -f $@
	$(PYTHON_EXE) flow/gds.py --platform $(PLATFORM_DIR) --def $(ECO1_DEF) --out $@ > $(ECO1_DIR)/gds.log 2>&1 \
		|| { tail -5 $(ECO1_DIR)/gds.log; exit 1; }
	@tail -1 $(ECO1_DIR)/gds.log

# Hand-off views of the ECO's layout, made and read back as the released
# ones are, from the parasitics extracted as sign-off extracts them
ECO1_VIEWS_DIR = $(ECO1_DIR)/views
ECO1_SPEF = $(ECO1_DIR)/$(DESIGN_TOP).rcx.spef
eco1_view_env = DESIGN_TOP=$(DESIGN_TOP) SDC_FUNC=$(ECO1_SDC_FUNC) SDC_SHIFT=$(ECO1_SDC_SHIFT) BACKEND_HOOKS=$(BACKEND_HOOKS) \
	STAGE_DIR=$(ECO1_VIEWS_DIR) FINAL_DB=$(ECO1_DB) FINAL_SPEF=$(ECO1_SPEF)

.PHONY: eco1-views
eco1-views: $(ECO1_VIEWS_DIR)/views.sha

$(ECO1_VIEWS_DIR)/views.sha: $(ECO1_DB) $(ECO1_GDS) flow/views.tcl $(BACKEND_SCRIPTS) scripts/check_views.py doc/interface.rst
	rm -rf $(ECO1_VIEWS_DIR)
	mkdir -p $(ECO1_VIEWS_DIR)
	for view in lib:func:SS lib:func:FF sdc:func:SS sdc:shift:SS abstract:func:SS; do \
		IFS=: read kind mode corner <<< "$$view"; \
		$(eco1_view_env) VIEW=$$kind VIEW_MODE=$$mode VIEW_CORNER=$$corner \
			$(PNR) $(PNR_LOG) $(ECO1_VIEWS_DIR)/$${kind}_$${mode}_$$corner.log flow/views.tcl > /dev/null 2>&1 \
			|| { grep -i "error" $(ECO1_VIEWS_DIR)/$${kind}_$${mode}_$$corner.log | tail -5; exit 1; }; \
	done
	cp $(ECO1_GDS) $(ECO1_VIEWS_DIR)/
	for corner in SS FF; do cp $(ECO1_SPEF) $(ECO1_VIEWS_DIR)/$(DESIGN_TOP)_$$corner.spef; done
	python3 scripts/check_views.py $(ECO1_VIEWS_DIR) --top $(DESIGN_TOP) --interface doc/interface.rst \
		--constraints $(ECO1_SDC_FUNC) $(ECO1_SDC_SHIFT) --edge-layers $(IO_PLACER_H) $(IO_PLACER_V) \
		--supply-layer M9 --signal-top $(MAX_ROUTING_LAYER)
	cd $(ECO1_VIEWS_DIR) && sha256sum $(DESIGN_TOP).* $(DESIGN_TOP)_* > views.sha
	@cat $@

# Sign-off of the ECO's layout, the own checks on it, and the comparison
# with the released layout: the held wires, and the lane report, which the
# released layout's own checks must have written first
eco1_checks = CHECKS_DIR=$(ECO1_CHECKS_DIR) CHECK_LAYOUT=$(ECO1_DEF) SCAN_NETLIST=$(ECO1_DIR)/$(DESIGN_TOP).v \
	CHECK_SPEF_SS=$(ECO1_SIGNOFF_DIR)/parasitics/SS.spef CHECK_SPEF_FF=$(ECO1_SIGNOFF_DIR)/parasitics/FF.spef \
	SDC_FUNC=$(ECO1_SDC_FUNC) SDC_SHIFT=$(ECO1_SDC_SHIFT) RTL_FILES="$(ECO1_RTL_FILES)"

# ECO1_SIGNOFF_ARGS=--record writes the ECO run's figures to
# runs/signoff.csv alone.
ECO1_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

.PHONY: eco1-own-checks eco1-compare
eco1-signoff: eco1 eco1-views
	@status=0; \
	signoff run $(ECO1_CONFIG) $(ECO1_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	$(MAKE) --no-print-directory eco1-compare || status=1; \
	exit $$status

eco1-own-checks:
	$(MAKE) --no-print-directory own-checks $(eco1_checks)

eco1-compare:
	python3 scripts/eco_compare.py wires $(FINAL_DEF) $(ECO1_DEF)
	python3 scripts/eco_compare.py lanes $(CHECKS_DIR) $(ECO1_CHECKS_DIR)

# The bench on the patched copy, as sign-off runs it
.PHONY: eco1-bench
eco1-bench: eco1-source
	signoff run $(ECO1_CONFIG) --only lock,design,bench $(signoff_jobs)

# Picture of the ECO's corner of the layout for the README
ECO1_PICTURE ?= doc/images/$(DESIGN_TOP)_eco1.png
ECO1_ADDED = ^(eco1_|$(subst .,\.,$(ECO1_PREFIX))(u_regs\.u_host\.underflow_clear_toggle|u_dac\.u_sync_clear\.|u_dac\.underflow_clear_seen))

.PHONY: eco1-picture
eco1-picture: $(ECO1_DEF)
	$(PYTHON_EXE) scripts/eco_picture.py $(ECO1_DEF) --added '$(ECO1_ADDED)' --margin 10 --out $(ECO1_PICTURE) \
		--lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
