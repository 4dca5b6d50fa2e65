# Own checks of the targets that sign-off does not measure

CHECKS_DIR ?= build/checks
SCAN_DIR = $(CHECKS_DIR)/scan

# Inputs
# The routed layout and its parasitics, with one SPEF a corner; ASAP7 has a
# single set of extraction rules, so both corners may be given the same one.
CHECK_LAYOUT ?= $(FLOW_DIR)/final/$(DESIGN_TOP).def
CHECK_SPEF_SS ?= $(FLOW_DIR)/final/$(DESIGN_TOP).rcx.spef
CHECK_SPEF_FF ?= $(CHECK_SPEF_SS)
CHECK_PLACED ?= $(PLACE_DIR)/$(DESIGN_TOP).def
LANE_TABLE ?= $(CHECKS_DIR)/lanes.rst
SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/final/$(DESIGN_TOP).v $(FLOW_DIR)/route/$(DESIGN_TOP).v) \
	$(PLACE_DIR)/$(DESIGN_TOP).v)

include tools/xcheck.mk

OWN_CHECKS = check-lanes check-clocks check-utilization check-vt check-xcheck check-scan

.PHONY: own-checks $(OWN_CHECKS)
own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
		echo "=== $$target"; \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# One timing session a corner, each with only that corner's views loaded
define corner_session
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/$(1)_$(2).tsv
	@CHECK_CORNER=$(2) CHECK_DESIGN=$(CHECK_LAYOUT) CHECK_SPEF=$(CHECK_SPEF_$(2)) SDC_FUNC=$(SDC_FUNC) \
		CHECK_OUT=$(CHECKS_DIR)/$(1)_$(2).tsv $(PNR) $(3) > $(CHECKS_DIR)/$(1)_$(2).log 2>&1 \
		|| { grep -i "error" $(CHECKS_DIR)/$(1)_$(2).log | tail -5; echo; exit 1; }

endef

check-lanes:
	$(call corner_session,lanes,SS,scripts/lane_arrivals.tcl)
	$(call corner_session,lanes,FF,scripts/lane_arrivals.tcl)
	@python3 scripts/lane_report.py $(CHECKS_DIR)/lanes_SS.tsv $(CHECKS_DIR)/lanes_FF.tsv --out $(LANE_TABLE)

check-clocks:
	$(call corner_session,clocks,SS,scripts/clock_arrivals.tcl)
	$(call corner_session,clocks,FF,scripts/clock_arrivals.tcl)
	@python3 scripts/clock_report.py $(CHECKS_DIR)/clocks_SS.tsv $(CHECKS_DIR)/clocks_FF.tsv

# Layout reads without timing. The table goes to a file of its own, apart
# from the tool's log.
define layout_session
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/$(1).txt
	@CHECK_DESIGN=$(2) CHECK_OUT=$(CHECKS_DIR)/$(1).txt $(PNR) $(3) > $(CHECKS_DIR)/$(1).log 2>&1; \
	status=$$?; \
	if [ ! -f $(CHECKS_DIR)/$(1).txt ]; then grep -i "error" $(CHECKS_DIR)/$(1).log | tail -5; echo; exit 1; fi; \
	cat $(CHECKS_DIR)/$(1).txt; \
	exit $$status
endef

check-utilization:
	$(call layout_session,utilization,$(CHECK_PLACED),scripts/utilization.tcl)

check-vt:
	$(call layout_session,vt,$(CHECK_LAYOUT),scripts/vt_share.tcl)

check-scan:
	@rm -rf $(SCAN_DIR)
	@python3 scripts/scan_shift.py prepare $(SCAN_NETLIST) $(SCAN_DIR)
	@$(SCAN_SIMULATION); status=$$?; \
	python3 scripts/scan_shift.py verdict $(SCAN_DIR) $(SCAN_DIR)/sim.log && [ $$status -eq 0 ] \
		|| { grep -m5 -i "error" $(SCAN_DIR)/sim.log; exit 1; }
