SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/config.mk

PYTHON ?= python3

BUILD := build
KIT_DIR := $(BUILD)/kit
BUILD_DIR := $(BUILD)/$(TOP)
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
SIGNOFF_CONFIG := signoff/$(TOP).toml

include tools/tools.mk

design_field = $(shell $(PYTHON) -c 'import json; value = json.load(open("design.json"))$(1); print(value if isinstance(value, str) else " ".join(value))' 2>/dev/null)
RTL_FILES = $(call design_field,["files"])
BENCH_TOP = $(call design_field,["bench"]["top"])
BENCH_FILES = $(call design_field,["bench"]["files"])
BENCH_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)
SIM_MODELS = $(sort $(wildcard sim/*.sv))

export BUILD_DIR
export KIT_DIR
export FLOW_THREADS
export SDC_FILE := $(FUNC_SDC)
export TOP

.PHONY: all kit cases cases-check model-test bench synth floorplan place picture check-vt check-vt-planted check-floorplan \
	equiv early signoff-function ci signoff clean FORCE

all: place

# stamps
# a stamp holds the content hashes of a stage's inputs and is rewritten only when they change, so a stage reruns on
# new content and never on a new date alone
define hash_inputs
@mkdir -p $(@D)
@{ sha256sum $(sort $(filter-out FORCE,$^)); echo "$(1)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# technology set-up
kit: $(KIT_DIR)/manifest.txt

$(STAMPS)/kit: scripts/tech_setup.py FORCE
	$(call hash_inputs,$(FLOW_HOME))

$(KIT_DIR)/manifest.txt: $(STAMPS)/kit
	$(PYTHON) scripts/tech_setup.py --out $(KIT_DIR)

# model and test cases
cases:
	$(PYTHON) -m model.cases

# the committed cases must be exactly what the generator writes
cases-check: cases
	@changed="$$(git status --porcelain -- tests/cases)"; \
	if [ -n "$$changed" ]; then echo "tests/cases differs from its generator:"; echo "$$changed"; exit 1; fi; \
	echo "tests/cases matches its generator"

model-test:
	$(PYTHON) -m pytest -q model/tests

# testbench in Verilator
# the simulator prints its own report after the bench's verdict, so the verdict is the last BENCH line
bench: $(BUILD_DIR)/bench/$(TOP)_bench
	@$(PYTHON) -c 'import json; [print(entry) for entry in json.load(open("design.json"))["bench"]["plusargs"]]' > $(BUILD_DIR)/bench/runs.txt
	@passed=0; failed=0; \
	while read -r arguments; do \
		log=$(BUILD_DIR)/bench/$$(echo "$$arguments" | tr -c 'A-Za-z0-9=\n' '_').log; \
		if $(BUILD_DIR)/bench/$(TOP)_bench $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1 \
			&& [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
			passed=$$((passed + 1)); echo "pass: $$arguments"; \
		else \
			failed=$$((failed + 1)); echo "FAIL: $$arguments (see $$log)"; tail -n 5 $$log; \
		fi; \
	done < $(BUILD_DIR)/bench/runs.txt; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

$(STAMPS)/bench: design.json $(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS) FORCE
	$(call hash_inputs,$(SIMULATOR_VERSION))

$(BUILD_DIR)/bench/$(TOP)_bench: $(STAMPS)/bench
	@mkdir -p $(@D) $(LOGS)
	$(VERILATE) --binary --timing -Wno-fatal -j $(FLOW_THREADS) --top-module $(BENCH_TOP) \
		-Mdir $(BUILD_DIR)/bench/obj -o $(abspath $@) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) \
		> $(LOGS)/bench_build.log 2>&1 || { tail -n 30 $(LOGS)/bench_build.log; exit 1; }

# synthesis
synth: $(BUILD_DIR)/synth.v

$(STAMPS)/synth: $(KIT_DIR)/manifest.txt design.json $(RTL_FILES) tools/synth.tcl constraints/func.sdc FORCE
	$(call hash_inputs,$(SYNTHESIS_VERSION))

$(BUILD_DIR)/synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	@test -n "$(RTL_FILES)" || { echo "design.json names no RTL files"; exit 1; }
	RTL_FILES="$(RTL_FILES)" $(SYNTHESIZE) > $(LOGS)/synth.log 2>&1 || { tail -n 30 $(LOGS)/synth.log; exit 1; }
	@mkdir -p $(BUILD_DIR)/reports/synth
	@grep -E "FLOW-04[0-6]|^(cells|registers|area|worst slack)" $(LOGS)/synth.log | tee $(BUILD_DIR)/reports/synth/summary.txt
	$(PYTHON) scripts/check_slvt.py $@

# equivalence of the synthesized netlist and the RTL
equiv: $(BUILD_DIR)/equiv.stamp

$(BUILD_DIR)/equiv.stamp: $(BUILD_DIR)/synth.v
	@mkdir -p $(LOGS)
	$(check_equivalence)
	@touch $@

# layout stages
floorplan: $(BUILD_DIR)/floorplan.odb

$(STAMPS)/floorplan: $(BUILD_DIR)/synth.v $(KIT_DIR)/manifest.txt $(SDC_FILE) $(wildcard flow/floorplan.tcl flow/settings.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl) FORCE
	$(call hash_inputs,$(PNR_VERSION))

$(BUILD_DIR)/floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(PNR) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || { tail -n 30 $(LOGS)/floorplan.log; exit 1; }

place: $(BUILD_DIR)/place.odb

$(STAMPS)/place: $(BUILD_DIR)/floorplan.odb $(SDC_FILE) $(wildcard flow/place.tcl flow/settings.tcl flow/scan.tcl) FORCE
	$(call hash_inputs,$(PNR_VERSION))

$(BUILD_DIR)/place.odb: $(STAMPS)/place
	@mkdir -p $(LOGS)
	$(PNR) flow/place.tcl > $(LOGS)/place.log 2>&1 || { tail -n 30 $(LOGS)/place.log; exit 1; }
	$(PYTHON) scripts/check_slvt.py $(BUILD_DIR)/place.def

# pictures are drawn by OpenROAD, which reads the DEF
picture: $(BUILD_DIR)/place.odb
	@mkdir -p $(BUILD_DIR)/pictures
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -n 30 $(LOGS)/picture.log; exit 1; }

# threshold voltage checks
VT_CHECKED = $(wildcard $(BUILD_DIR)/synth.v $(BUILD_DIR)/*.def $(BUILD_DIR)/*.gds $(BUILD_DIR)/*.gds.gz)

check-vt: $(BUILD_DIR)/synth.v
	$(PYTHON) scripts/check_slvt.py $(VT_CHECKED)

# the planted netlist holds one SLVT inverter, so the check must end with exit status 1 and name it
check-vt-planted: | $(LOGS)
	@status=0; $(PYTHON) scripts/check_slvt.py tests/cases/planted_slvt.v > $(LOGS)/planted_slvt.log 2>&1 || status=$$?; \
	cat $(LOGS)/planted_slvt.log; \
	if [ $$status -eq 1 ] && grep -q "1 x INVx1_ASAP7_75t_SL" $(LOGS)/planted_slvt.log; then \
		echo "planted SLVT cell found, as expected"; \
	else \
		echo "the check missed the planted SLVT cell (exit status $$status)"; exit 1; \
	fi

check-floorplan: $(BUILD_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py $(BUILD_DIR)/place.def

# sign-off
early: $(BUILD_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place.def

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

signoff: place
	signoff run $(SIGNOFF_CONFIG)

# continuous integration
CI_STEPS := kit check-vt-planted cases-check model-test signoff-function synth equiv floorplan place check-vt check-floorplan early

# each stage runs once: later steps take its output as it is, or fail on its absence, and never build it again
ci:
	@mkdir -p $(LOGS)
	@passed=0; failed=0; failures=""; done_outputs=""; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$done_outputs $$step; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); failures="$$failures $$step"; \
		fi; \
		case $$step in \
			kit) done_outputs="$$done_outputs -o $(KIT_DIR)/manifest.txt" ;; \
			synth) done_outputs="$$done_outputs -o $(BUILD_DIR)/synth.v" ;; \
			floorplan) done_outputs="$$done_outputs -o $(BUILD_DIR)/floorplan.odb" ;; \
			place) done_outputs="$$done_outputs -o $(BUILD_DIR)/place.odb" ;; \
		esac; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD_DIR) $(KIT_DIR)

$(LOGS):
	@mkdir -p $@
