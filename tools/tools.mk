SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTHESIZE = gatesyn tools/synth.tcl

PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
PNR = laypnr -no_init -exit -threads $(FLOW_THREADS)

SIMULATOR_VERSION := $(shell poppy --version 2>/dev/null | head -1)
VERILATE = poppy verilate

# equivalence of a netlist and the RTL
# the checker refuses inputs in its own folder and paths through links, so it runs in the resolved build folder on
# copies one level down; with two clocks its control rule is off, so glitches and crossings stay unchecked there
EQUIVALENCE_DIR = $(shell realpath -m $(BUILD_DIR)/equiv)
EQUIVALENCE_LIBRARIES = $(shell sed -n -e 's/^KIT_LIBS_SS := //p' -e 's/^KIT_MACRO_LIBS := //p' $(KIT_DIR)/kit.mk)
EQUIVALENCE_LIST = $(subst $(eval) ,$(comma) ,$(foreach library,$(EQUIVALENCE_LIBRARIES),'$(library)'))
comma := ,

# a scan netlist is compared with scan_en held low and without scan_out, which the RTL ties low and the chains drive;
# the port becomes a wire in a copy of the netlist
UNSCAN_NETLIST = perl -0pe 's/,\s*scan_out\s*\)/)/; s/(\(\s*)scan_out\s*,\s*/$$1/; s/,\s*scan_out\s*,/,/; \
	s/^(\s*)output\s+(\[\d+:\d+\]\s*)?scan_out\s*;/$$1wire $$2scan_out;/m'

# $(1) is the netlist, $(2) is non-empty for a netlist with scan chains
define check_equivalence
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBRARIES)) $(if $(2),--remove-port scan_out) \
		-o $(EQUIVALENCE_DIR)/in/reference.v --findings $(EQUIVALENCE_DIR)/in/findings.txt $(RTL_FILES) \
		> $(LOGS)/equiv_reference.log 2>&1 || { tail -n 30 $(LOGS)/equiv_reference.log; exit 1; }
	$(if $(2),$(UNSCAN_NETLIST) $(1),cat $(1)) > $(EQUIVALENCE_DIR)/in/netlist.v
	$(if $(2),! grep -qE '^\s*output\b.*\bscan_out\b' $(EQUIVALENCE_DIR)/in/netlist.v)
	cp -r $(BUILD_DIR)/synth_hints $(EQUIVALENCE_DIR)/in/stages
	printf '%s\n' "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/netlist.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: '$(TOP)'" "verilog_design2_top: '$(TOP)'" "liberty_files: [$(EQUIVALENCE_LIST)]" \
		"mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk', 'pclk']" "control_rule: off" \
		$(if $(2),"constants: {scan_en: 0}") \
		"hints: ['in/stages']" "clock_gates: as_enables" "threads: $(FLOW_THREADS)" "budget_wall_s: 1500" "report_json: 'report.json'" \
		> $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -n 5 eqcheck.log; exit 1; }
	@echo "$(1): $$(grep -i "verdict" $(EQUIVALENCE_DIR)/eqcheck.log | tail -n 1)"
endef

# four-state simulation for the project's own checks, of the RTL or of a netlist on the kit's cell models without their
# timing (library files in the second argument)
simulate = poppy sim --threads $(CHECK_THREADS) --top $(1) $(2)
simulate_netlist = poppy sim --threads $(CHECK_THREADS) -nospecify --top $(1) $(addprefix -v ,$(2)) $(3)
CHECK_PNR = laypnr -no_init -exit -threads $(CHECK_THREADS)

# installed tools that the flow and CI call
REQUIRED_TOOLS := gatesyn laypnr poppy eqcheck signoff openroad

.PHONY: tools-present
tools-present:
	@missing=""; for tool in $(REQUIRED_TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "missing tools:$$missing"; exit 1; fi; echo "tools present: $(REQUIRED_TOOLS)"
