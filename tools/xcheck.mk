# Four-state simulations of the own checks

SIMULATE = poppy sim --seed 1 --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) --timescale 1ns/1ps

# Reset check
# Macros and the kit cells that the wrappers instantiate come from tb/models.
# The RTL's assertions are left to the bench: in four states their disable
# terms are unknown until the reset synchronizers fill, so they would fire in
# the first cycles of every run.
XCHECK_DIR = $(CHECKS_DIR)/xcheck
XCHECK_FILES = $(RTL_FILES) $(wildcard tb/models/*.v) tb/felg_xcheck_tb.sv

.PHONY: check-xcheck
check-xcheck:
	@mkdir -p $(XCHECK_DIR)
	@$(SIMULATE) --no-assert -D FELG_XCHECK_TOP=$(DESIGN_TOP) --top felg_xcheck_tb $(XCHECK_FILES) > $(XCHECK_DIR)/sim.log 2>&1; status=$$?; \
	sed -n '/^====/,/^xcheck:/p' $(XCHECK_DIR)/sim.log; \
	grep -q "^xcheck: no control output is unknown" $(XCHECK_DIR)/sim.log && [ $$status -eq 0 ] \
		|| { grep -m5 -i "error" $(XCHECK_DIR)/sim.log; echo "xcheck: failed, see $(XCHECK_DIR)/sim.log"; exit 1; }

# Scan shift, run in the folder that scripts/scan_shift.py fills
SCAN_SIMULATION = (cd $(SCAN_DIR) && $(SIMULATE) -f files.f --top felg_scan_tb > sim.log 2>&1)
