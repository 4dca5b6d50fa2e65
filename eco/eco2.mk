# ECO 2: the FIFO entries hold through a core reset, and ID shows layout
# revision 2, made on the database of ECO 1 of each design
#
# The patched copy in build/eco2/src takes ECO 1's patches and then ECO 2's.
# The ECO stage edits ECO 1's final database into $(FLOW_DIR)/eco2.

ECO2_SRC = build/eco2/src
ECO2_PATCHES = $(sort $(wildcard eco/eco1-*.patch)) $(sort $(wildcard eco/eco2-*.patch))
ECO2_DESIGN_JSON = $(ECO2_SRC)/$(DESIGN_JSON)
ECO2_SDC_FUNC = $(ECO2_SRC)/$(SDC_FUNC)
ECO2_SDC_SHIFT = $(ECO2_SRC)/$(SDC_SHIFT)
ECO2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN_JSON)"))["files"]))' 2>/dev/null)
ECO2_SYNTH_DIR = $(DESIGN_BUILD)/eco2/synth
ECO2_SYNTH_NETLIST = $(ECO2_SYNTH_DIR)/$(DESIGN_TOP).v
ECO2_DIR = $(FLOW_DIR)/eco2
ECO2_DB = $(ECO2_DIR)/$(DESIGN_TOP).odb
ECO2_DEF = $(ECO2_DIR)/$(DESIGN_TOP).def
ECO2_GDS = $(ECO2_DIR)/$(DESIGN_TOP).gds
ECO2_SPEF = $(ECO2_DIR)/$(DESIGN_TOP).rcx.spef
ECO2_CONFIG = signoff/$(DESIGN)_eco2.toml
ECO2_SIGNOFF_DIR = build/signoff/$(DESIGN_TOP)_eco2
ECO2_CHECKS_DIR = $(DESIGN_BUILD)/eco2/checks
ECO2_VARS = ECO1_PREFIX PLATFORM_DIR FILL_CELLS DETAILED_ROUTE_ITERATIONS

.PHONY: eco2-source eco2-synth eco2 eco2-gds eco2-signoff

eco2-source: $(ECO2_SRC)/design.json
eco2-synth: $(ECO2_SYNTH_NETLIST)
eco2: $(ECO2_DB) $(ECO2_GDS) $(ECO2_SYNTH_NETLIST)
eco2-gds: $(ECO2_GDS)

# Patched copy
build/eco2/source.sha: FORCE
	$(call stamp,$(ECO1_SOURCES) $(ECO2_PATCHES) scripts/eco_source.py,)

$(ECO2_SRC)/design.json: build/eco2/source.sha
	python3 scripts/eco_source.py --out $(ECO2_SRC) $(ECO2_PATCHES)

# Synthesis of the patched copy: the reference of the ECO's equivalence
$(ECO2_SYNTH_DIR)/inputs.sha: $(ECO2_SRC)/design.json FORCE
	$(call stamp,$(ECO2_RTL_FILES) $(ECO2_SDC_FUNC) $(SYNTH_SCRIPT),DESIGN_TOP PLATFORM_DIR SYNTH_SCRIPT)

$(ECO2_SYNTH_NETLIST): SYNTH_DIR = $(ECO2_SYNTH_DIR)
$(ECO2_SYNTH_NETLIST): $(ECO2_SYNTH_DIR)/inputs.sha
	rm -f $@
	DESIGN_TOP=$(DESIGN_TOP) SYNTH_DIR=$(ECO2_SYNTH_DIR) SYNTH_THREADS=$(TOOL_THREADS) \
		RTL_FILES="$(ECO2_RTL_FILES)" SDC_FILE=$(ECO2_SDC_FUNC) \
		$(SYNTH) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "^cells\|^area" $(ECO2_SYNTH_DIR)/results.txt

# ECO stage on ECO 1's database
eco2_env = DESIGN_TOP=$(DESIGN_TOP) SDC_FUNC=$(ECO2_SDC_FUNC) SDC_SHIFT=$(ECO2_SDC_SHIFT) BACKEND_HOOKS=$(BACKEND_HOOKS) \
	RUNS_TABLE=$(RUNS_TABLE) RUN_NAME=$$(sha256sum $(ECO2_DIR)/inputs.sha | cut -c1-10) STAGE_DIR=$(ECO2_DIR) \
	START_DB=$(ECO1_DB) ECO_PREFIX=$(ECO1_PREFIX)

$(ECO2_DIR)/inputs.sha: $(ECO1_DB) $(ECO2_SRC)/design.json FORCE
	$(call stamp,$(ECO1_DB) $(ECO2_SDC_FUNC) $(ECO2_SDC_SHIFT) flow/eco2.tcl flow/extract.tcl \
		$(BACKEND_SCRIPTS),$(ECO2_VARS))

$(ECO2_DB): $(ECO2_DIR)/inputs.sha
	rm -f $@
	$(eco2_env) $(PNR) $(PNR_LOG) $(ECO2_DIR)/eco2.log flow/eco2.tcl > /dev/null 2>&1 \
		|| { grep -i "error" $(ECO2_DIR)/eco2.log | tail -5; exit 1; }
	@test -f $@
	@cat $(ECO2_DIR)/report.txt $(ECO2_DIR)/paths.txt
	$(call extract,$(ECO2_DEF),$(ECO2_SPEF),$(ECO2_DIR)/extract.log)
	$(call lane_report,$(ECO2_DIR),$(ECO2_DB),$(ECO2_SPEF))

$(ECO2_DEF): $(ECO2_DB)

$(ECO2_GDS): $(ECO2_DB) flow/gds.py
	rm -f $@
	$(PYTHON_EXE) flow/gds.py --platform $(PLATFORM_DIR) --def $(ECO2_DEF) --out $@ > $(ECO2_DIR)/gds.log 2>&1 \
		|| { tail -5 $(ECO2_DIR)/gds.log; exit 1; }
	@tail -1 $(ECO2_DIR)/gds.log

# Hand-off views of the ECO's layout, made and read back as the released
# ones are
ECO2_VIEWS_DIR = $(ECO2_DIR)/views
eco2_view_env = DESIGN_TOP=$(DESIGN_TOP) SDC_FUNC=$(ECO2_SDC_FUNC) SDC_SHIFT=$(ECO2_SDC_SHIFT) BACKEND_HOOKS=$(BACKEND_HOOKS) \
	STAGE_DIR=$(ECO2_VIEWS_DIR) FINAL_DB=$(ECO2_DB) FINAL_SPEF=$(ECO2_SPEF)

.PHONY: eco2-views
eco2-views: $(ECO2_VIEWS_DIR)/views.sha

$(ECO2_VIEWS_DIR)/views.sha: $(ECO2_DB) $(ECO2_GDS) flow/views.tcl $(BACKEND_SCRIPTS) scripts/check_views.py doc/interface.rst
	rm -rf $(ECO2_VIEWS_DIR)
	mkdir -p $(ECO2_VIEWS_DIR)
	for view in lib:func:SS lib:func:FF sdc:func:SS sdc:shift:SS abstract:func:SS; do \
		IFS=: read kind mode corner <<< "$$view"; \
		$(eco2_view_env) VIEW=$$kind VIEW_MODE=$$mode VIEW_CORNER=$$corner \
			$(PNR) $(PNR_LOG) $(ECO2_VIEWS_DIR)/$${kind}_$${mode}_$$corner.log flow/views.tcl > /dev/null 2>&1 \
			|| { grep -i "error" $(ECO2_VIEWS_DIR)/$${kind}_$${mode}_$$corner.log | tail -5; exit 1; }; \
	done
	cp $(ECO2_GDS) $(ECO2_VIEWS_DIR)/
	for corner in SS FF; do cp $(ECO2_SPEF) $(ECO2_VIEWS_DIR)/$(DESIGN_TOP)_$$corner.spef; done
	python3 scripts/check_views.py $(ECO2_VIEWS_DIR) --top $(DESIGN_TOP) --interface doc/interface.rst \
		--constraints $(ECO2_SDC_FUNC) $(ECO2_SDC_SHIFT) --edge-layers $(IO_PLACER_H) $(IO_PLACER_V) \
		--supply-layer M9 --signal-top $(MAX_ROUTING_LAYER)
	cd $(ECO2_VIEWS_DIR) && sha256sum $(DESIGN_TOP).* $(DESIGN_TOP)_* > views.sha
	@cat $@

# Sign-off of the ECO's layout, the own checks on it, and the comparison
# with ECO 1's layout: the held wires, and the own lane check of each layout
# on its own extraction
eco2_checks = CHECKS_DIR=$(ECO2_CHECKS_DIR) CHECK_LAYOUT=$(ECO2_DEF) SCAN_NETLIST=$(ECO2_DIR)/$(DESIGN_TOP).v \
	CHECK_SPEF_SS=$(ECO2_SIGNOFF_DIR)/parasitics/SS.spef CHECK_SPEF_FF=$(ECO2_SIGNOFF_DIR)/parasitics/FF.spef \
	SDC_FUNC=$(ECO2_SDC_FUNC) SDC_SHIFT=$(ECO2_SDC_SHIFT) RTL_FILES="$(ECO2_RTL_FILES)"
ECO2_COMPARE_DIR = $(DESIGN_BUILD)/eco2/compare

# ECO2_SIGNOFF_ARGS=--record writes the ECO run's figures to
# runs/signoff.csv alone.
ECO2_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

.PHONY: eco2-own-checks eco2-compare
eco2-signoff: eco2 eco2-views
	@status=0; \
	signoff run $(ECO2_CONFIG) $(ECO2_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco2-own-checks || status=1; \
	$(MAKE) --no-print-directory eco2-compare || status=1; \
	exit $$status

eco2-own-checks:
	$(MAKE) --no-print-directory own-checks $(eco2_checks)

eco2-compare: $(ECO2_DB)
	python3 scripts/eco_compare.py wires $(ECO1_DEF) $(ECO2_DEF) --removed eco1_read_8_y
	$(MAKE) --no-print-directory check-lanes CHECKS_DIR=$(ECO2_COMPARE_DIR)/eco1 CHECK_LAYOUT=$(ECO1_DEF) \
		CHECK_SPEF_SS=$(ECO1_SPEF) SDC_FUNC=$(ECO1_SDC_FUNC)
	$(MAKE) --no-print-directory check-lanes CHECKS_DIR=$(ECO2_COMPARE_DIR)/eco2 CHECK_LAYOUT=$(ECO2_DEF) \
		CHECK_SPEF_SS=$(ECO2_SPEF) SDC_FUNC=$(ECO2_SDC_FUNC)
	python3 scripts/eco_compare.py lanes $(ECO2_COMPARE_DIR)/eco1 $(ECO2_COMPARE_DIR)/eco2

# The bench on the patched copy, as sign-off runs it
.PHONY: eco2-bench
eco2-bench: eco2-source
	signoff run $(ECO2_CONFIG) --only lock,design,bench $(signoff_jobs)

# Picture of the ECO's cells for the README
ECO2_PICTURE ?= doc/images/$(DESIGN_TOP)_eco2.png
ECO2_ADDED = ^eco2_

.PHONY: eco2-picture
eco2-picture: $(ECO2_DEF)
	$(PYTHON_EXE) scripts/eco_picture.py $(ECO2_DEF) --added '$(ECO2_ADDED)' --margin 10 --out $(ECO2_PICTURE) \
		--lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
