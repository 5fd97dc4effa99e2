SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTHESIZE = gatesyn tools/synth.tcl

PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
PNR = laypnr -no_init -exit -threads $(FLOW_THREADS)

SIMULATOR_VERSION := $(shell poppy --version 2>/dev/null | head -1)
VERILATE = poppy verilate

# equivalence of the synthesized netlist and the RTL
# the checker refuses inputs in its own folder and paths through links, so it runs in the resolved build folder on
# copies one level down; with two clocks its control rule is off, so glitches and crossings stay unchecked there
EQUIVALENCE_DIR = $(shell realpath -m $(BUILD_DIR)/equiv)
EQUIVALENCE_LIBRARIES = $(shell sed -n -e 's/^KIT_LIBS_SS := //p' -e 's/^KIT_MACRO_LIBS := //p' $(KIT_DIR)/kit.mk)
EQUIVALENCE_LIST = $(subst $(eval) ,$(comma) ,$(foreach library,$(EQUIVALENCE_LIBRARIES),'$(library)'))
comma := ,

define check_equivalence
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBRARIES)) -o $(EQUIVALENCE_DIR)/in/reference.v \
		--findings $(EQUIVALENCE_DIR)/in/findings.txt $(RTL_FILES) > $(LOGS)/equiv_reference.log 2>&1
	cp $(BUILD_DIR)/synth.v $(EQUIVALENCE_DIR)/in/netlist.v
	cp -r $(BUILD_DIR)/synth_stages $(EQUIVALENCE_DIR)/in/stages
	printf '%s\n' "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/netlist.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: '$(TOP)'" "verilog_design2_top: '$(TOP)'" "liberty_files: [$(EQUIVALENCE_LIST)]" \
		"mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk', 'pclk']" "control_rule: off" \
		"hints: ['in/stages']" "threads: $(FLOW_THREADS)" "budget_wall_s: 1500" "report_json: 'report.json'" \
		> $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -n 5 eqcheck.log; exit 1; }
	grep -i "verdict" $(EQUIVALENCE_DIR)/eqcheck.log | tail -n 1
endef
