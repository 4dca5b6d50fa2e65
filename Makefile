# Felgueiras-MCM build

SHELL = /bin/bash

DESIGN_TOP = felgueiras
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC = constraints/felgueiras_func.sdc
SDC_SHIFT = constraints/felgueiras_shift.sdc
FLOW_DIR = build/flow

include flow/settings.mk
include flow/flow.mk
include tools/tools.mk

SIGNOFF_CONFIG = signoff/felgueiras.toml

.PHONY: test early
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

early: $(PLACE_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/$(DESIGN_TOP).def
include flow/backend.mk
include flow/checks.mk
include tb/bench.mk

# Every stage from a clean checkout to the hand-off views, then the sign-off
# and the project's own checks of the targets that it does not measure, on
# the parasitics that the sign-off run extracted
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, which
# the record check compares later runs with, after a change that moves them.
SIGNOFF_DIR = build/signoff/$(DESIGN_TOP)
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: final views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_SPEF_SS=$(SIGNOFF_DIR)/parasitics/SS.spef \
		CHECK_SPEF_FF=$(SIGNOFF_DIR)/parasitics/FF.spef || status=1; \
	exit $$status
