# Testbench with the design built for four slots

BUILD ?= build
BENCH_JOBS ?= 4
FOUR_SLOTS_DIR = $(BUILD)/bench/four_slots
FOUR_SLOTS_TEST ?= four_slots
FOUR_SLOTS_TIMEOUT ?= 600

FOUR_SLOTS_DESIGN = designs/felgueiras4.json
FOUR_SLOTS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FOUR_SLOTS_DESIGN)"))["files"]))')
FOUR_SLOTS_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FOUR_SLOTS_DESIGN)"))["bench"]["files"]))')
FOUR_SLOTS_DEFINES := $(shell python3 -c 'import json; print(" ".join("-D" + d for d in json.load(open("$(FOUR_SLOTS_DESIGN)"))["bench"]["defines"]))')
BENCH_MODELS := $(wildcard tb/models/*.v)

# The watch file binds a read counter into the twiddle macro model. It stays
# out of the design descriptions, because sign-off's bench must not reach
# inside the design.
FOUR_SLOTS_FILES = $(FOUR_SLOTS_RTL) $(BENCH_MODELS) tb/felg_tb_twiddle_watch.sv $(FOUR_SLOTS_BENCH)

$(FOUR_SLOTS_DIR)/obj/Vfelg_tb: $(FOUR_SLOTS_FILES) $(FOUR_SLOTS_DESIGN) tb/bench.mk
	@mkdir -p $(FOUR_SLOTS_DIR)
	@echo "bench-four-slots: building in $(FOUR_SLOTS_DIR)"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module felg_tb $(FOUR_SLOTS_DEFINES) -DFELG_TWIDDLE_WATCH \
		-Mdir $(FOUR_SLOTS_DIR)/obj -j $(BENCH_JOBS) \
		$(FOUR_SLOTS_FILES) > $(FOUR_SLOTS_DIR)/build.log 2>&1 \
		|| { tail -20 $(FOUR_SLOTS_DIR)/build.log; exit 1; }

# A run passes only with BENCH PASS as the bench's last line, no BENCH FAIL, a
# clean exit and the read count of the watch. A crash or a time-out leaves no
# such line and fails too.
.PHONY: bench-four-slots
bench-four-slots: $(FOUR_SLOTS_DIR)/obj/Vfelg_tb
	@log=$(FOUR_SLOTS_DIR)/$(FOUR_SLOTS_TEST).log; \
	timeout $(FOUR_SLOTS_TIMEOUT) $< +test=$(FOUR_SLOTS_TEST) +period_ns=1.0 > $$log 2>&1; status=$$?; \
	grep -E "^felg_tb:|twiddle|traffic|FIGURE|^antenna|^slot|^AHB|BENCH" $$log; \
	last=$$(grep -v "^- " $$log | tail -1); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then \
		echo "bench-four-slots: failed (exit $$status, last line '$$last'), see $$log"; exit 1; \
	fi; \
	if [ "$(FOUR_SLOTS_TEST)" = four_slots ] && ! grep -q "twiddle reads by RAM phase" $$log; then \
		echo "bench-four-slots: no twiddle read count in $$log"; exit 1; \
	fi
