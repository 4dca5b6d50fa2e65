# Testbench with the design built for four slots

BUILD ?= build
BENCH_JOBS ?= 4
FOUR_SLOTS_DIR = $(BUILD)/bench/four_slots
FOUR_SLOTS_TEST ?= four_slots
FOUR_SLOTS_TIMEOUT ?= 600

BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_MODELS := $(wildcard tb/models/*.v)

# The watch file binds a read counter into the twiddle macro model. It stays
# out of design.json, because that bench must not reach inside the design.
FOUR_SLOTS_FILES = $(BENCH_RTL) $(BENCH_MODELS) tb/felg_tb_twiddle_watch.sv $(BENCH_SOURCES)

$(FOUR_SLOTS_DIR)/obj/Vfelg_tb: $(FOUR_SLOTS_FILES) design.json tb/bench.mk
	@mkdir -p $(FOUR_SLOTS_DIR)
	@echo "bench-four-slots: building in $(FOUR_SLOTS_DIR)"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module felg_tb -DFELG_FOUR_SLOTS -Mdir $(FOUR_SLOTS_DIR)/obj -j $(BENCH_JOBS) \
		$(FOUR_SLOTS_FILES) > $(FOUR_SLOTS_DIR)/build.log 2>&1 \
		|| { tail -20 $(FOUR_SLOTS_DIR)/build.log; exit 1; }

# A run passes only with BENCH PASS as the bench's last line, no BENCH FAIL and
# a clean exit. A crash or a time-out leaves no such line and fails too.
.PHONY: bench-four-slots
bench-four-slots: $(FOUR_SLOTS_DIR)/obj/Vfelg_tb
	@log=$(FOUR_SLOTS_DIR)/$(FOUR_SLOTS_TEST).log; \
	timeout $(FOUR_SLOTS_TIMEOUT) $< +test=$(FOUR_SLOTS_TEST) +period_ns=1.0 > $$log 2>&1; status=$$?; \
	grep -E "^felg_tb:|twiddle|FIGURE|^antenna|^slot|^AHB|BENCH" $$log; \
	last=$$(grep -v "^- " $$log | tail -1); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then \
		echo "bench-four-slots: failed (exit $$status, last line '$$last'), see $$log"; exit 1; \
	fi
