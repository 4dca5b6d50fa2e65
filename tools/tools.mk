# Tool command lines and the steps that hold them; the rest of the build
# names no tool

TOOL_THREADS ?= 8

# Synthesis
SYNTH_SCRIPT = tools/synth.tcl
SYNTH = gatesyn --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT)

# Place and route
PNR = laypnr -no_init -no_splash -threads $(TOOL_THREADS) -exit
PNR_LOG = -log

# Equivalence of the placed netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down. Scan is held
# off and the scan outputs, which the RTL ties low, are compared in neither.
EQUIV_LIBS = $(foreach vt,L R SL,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,\
	AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
EQUIV_NETLIST ?= $(PLACE_DIR)/$(DESIGN_TOP).v

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	@set -e; work=$$(realpath -m $(FLOW_DIR))/equiv; rm -rf $$work; mkdir -p $$work/in; \
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--findings $$work/in/ref.found -o $$work/in/ref.v $(RTL_FILES) > $$work/ref.log 2>&1; \
	python3 tools/remove_port.py $(EQUIV_NETLIST) scan_out $$work/in/net.v; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(EQUIV_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, hclk, dac_clk, scan_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['$$(realpath $(SYNTH_DIR))/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: 600"; } > $$work/job.yaml; \
	cd $$work && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }; \
	grep -o "Verdict: [A-Z]*.*" eqcheck.log | cut -c1-160
comma = ,
