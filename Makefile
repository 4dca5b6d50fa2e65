# Felgueiras-MCM build

SHELL = /bin/bash

# The design to build: felgueiras, the three-slot block, or felgueiras4, its
# four-slot derivative. Each has its own description, sign-off configuration,
# outline and build folder, and both share the RTL and the constraints.
# 'make felgueiras4-TARGET' makes TARGET for the derivative.
DESIGN ?= felgueiras
DESIGN_TOP = $(DESIGN)
ifeq ($(DESIGN),felgueiras)
DESIGN_JSON = design.json
DESIGN_BUILD = build
else
DESIGN_JSON = designs/$(DESIGN).json
DESIGN_BUILD = build/$(DESIGN)
endif
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FUNC = constraints/felgueiras_func.sdc
SDC_SHIFT = constraints/felgueiras_shift.sdc
FLOW_DIR = $(DESIGN_BUILD)/flow
CHECKS_DIR = $(DESIGN_BUILD)/checks

include flow/settings.mk
include flow/$(DESIGN).mk
include flow/flow.mk
include tools/tools.mk

SIGNOFF_CONFIG = signoff/$(DESIGN).toml

.PHONY: test early bench layout-checks
SIGNOFF_JOBS ?=
signoff_jobs = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants $(signoff_jobs)

early: $(PLACE_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/$(DESIGN_TOP).def $(signoff_jobs)

# The bench alone, as sign-off runs it
bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench $(signoff_jobs)

# The layout chain that CI runs for felgueiras: placement, equivalence, early
# sign-off and the floorplan check
layout-checks:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan

# The reference model's own tests, and the bench vectors written again into
# build/vectors and compared with tests/cases, which must be as generated
.PHONY: model-checks
model-checks:
	python3 -m pytest -q -p no:cacheprovider model/
	@rm -rf build/vectors
	@python3 model/gen_vectors.py --out build/vectors > /dev/null
	@diff -r -q --exclude=checks --exclude=README.rst tests/cases build/vectors \
		|| { echo "vectors: tests/cases differs from what model/gen_vectors.py writes"; exit 1; }
	@echo "vectors: tests/cases is as generated"

# Feed points of the drop analysis, from the power grid of the floorplan,
# which the later stages keep
.PHONY: power-sources
power-sources: $(FLOORPLAN_DB)
	python3 scripts/bump_sources.py $(FLOORPLAN_DIR)/$(DESIGN_TOP).def signoff/$(DESIGN).power.toml

felgueiras4-%:
	$(MAKE) --no-print-directory DESIGN=felgueiras4 $*
include flow/backend.mk
include flow/checks.mk
include tb/bench.mk
include eco/eco1.mk
include eco/eco2.mk

# Every stage from a clean checkout to the hand-off views, then the sign-off
# and the project's own checks of the targets that it does not measure, on
# the parasitics that the sign-off run extracted; then the same for the
# layout after ECO 1 (eco/eco1.mk), with its comparison against the released
# one, and for the layout after ECO 2 (eco/eco2.mk) against ECO 1's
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
	$(MAKE) --no-print-directory eco1-signoff || status=1; \
	$(MAKE) --no-print-directory eco2-signoff || status=1; \
	exit $$status
