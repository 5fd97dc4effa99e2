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
export CORE_PERIOD
export TOP

.PHONY: all kit cases cases-check model-test bench bench-cases synth floorplan place cts route recover eco finish power views gds \
	picture doc-picture check-vt check-vt-planted check-floorplan check-floorplan-planted check-clock-tree \
	check-clock-tree-planted equiv equiv-synth early signoff-function layout-checks ci signoff clean FORCE

all: gds views

# stamps
# a stamp holds the content hashes of a stage's inputs and is rewritten only when they change, so a stage reruns on
# new content and never on a new date alone; the core period that the constraints read is one of the inputs
define hash_inputs
@mkdir -p $(@D); new=$@.$$$$.new; \
{ sha256sum $(sort $(filter-out FORCE,$^)); echo "$(1)"; echo "core period $(CORE_PERIOD)"; } > $$new; \
if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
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

# bench runs beyond the sign-off's limit of 12, run by CI after the sign-off's own
BENCH_CASE_RUNS := "+test=switch_rule +pclk_ns=1.27" "+test=evaluation_word +pclk_ns=1.27" \
	"+test=allowance +start=steady +rate_mix=1 +seed=3 +multiframes=300 +pclk_ns=1.27" \
	"+test=allowance +start=empty +rate_mix=1 +seed=5 +multiframes=1000 +pclk_ns=1.27" \
	"+test=allowance +start=empty +seed=4 +multiframes=1000 +pclk_ns=1.27" \
	"+test=allowance +start=delayed +start_delay=1 +rate_mix=1 +seed=7 +multiframes=1000 +pclk_ns=1.27" \
	"+test=allowance +start=delayed +start_delay=3 +seed=2 +multiframes=1000 +pclk_ns=1.27"

bench-cases: $(BUILD_DIR)/bench/$(TOP)_bench
	@passed=0; failed=0; \
	for arguments in $(BENCH_CASE_RUNS); do \
		log=$(BUILD_DIR)/bench/$$(echo "$$arguments" | tr -c 'A-Za-z0-9=\n' '_').log; \
		if $(BUILD_DIR)/bench/$(TOP)_bench $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1 \
			&& [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
			passed=$$((passed + 1)); echo "pass: $$arguments"; \
		else \
			failed=$$((failed + 1)); echo "FAIL: $$arguments (see $$log)"; tail -n 5 $$log; \
		fi; \
	done; \
	echo "bench-cases: $$passed passed, $$failed failed"; \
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

cts: $(BUILD_DIR)/cts.odb

$(STAMPS)/cts: $(BUILD_DIR)/place.odb $(KIT_DIR)/manifest.txt $(SDC_FILE) flow/cts.tcl flow/settings.tcl flow/scan.tcl FORCE
	$(call hash_inputs,$(PNR_VERSION))

$(BUILD_DIR)/cts.odb: $(STAMPS)/cts
	@mkdir -p $(LOGS)
	$(PNR) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || { tail -n 30 $(LOGS)/cts.log; exit 1; }

# routing gates
# a router violation or a negative setup or hold slack fails the step unless signoff/pending has a row for it, keyed
# $(TOP):routing for the router and $(TOP):slack (or $(TOP):slack:ITEM) for timing. The database is kept either way,
# so later stages and the diagnosis can use it.
PENDING := signoff/pending
listed_open = awk -v key="$(TOP):$(1)" '$$1 == key || index($$1, key ":") == 1 {found = 1} END {exit !found}' $(PENDING) 2>/dev/null

define router_gate
	@report=$(1); \
	if [ ! -f $$report ]; then echo "FAIL: no router report $$report"; exit 1; fi; \
	violations=$$(grep -c '^violation type' $$report || true); \
	if [ -s $$report ] && [ $$violations -eq 0 ]; then echo "FAIL: $$report could not be read"; exit 1; fi; \
	echo "router violations: $$violations"; \
	if [ $$violations -ne 0 ]; then \
		if $(call listed_open,routing); then echo "router violations are listed in $(PENDING)"; \
		else echo "FAIL: router violations not listed in $(PENDING)"; exit 1; fi; \
	fi
endef

define slack_gate
	@report=$(1); \
	if [ ! -f $$report ]; then echo "FAIL: no slack report $$report"; exit 1; fi; \
	setup=$$(awk '$$1 == "worst" && $$2 == "slack" && $$3 == "max" {print $$4}' $$report); \
	hold=$$(awk '$$1 == "worst" && $$2 == "slack" && $$3 == "min" {print $$4}' $$report); \
	if ! [[ "$$setup" =~ ^-?[0-9.]+$$ && "$$hold" =~ ^-?[0-9.]+$$ ]]; then echo "FAIL: $$report could not be read"; exit 1; fi; \
	echo "worst setup slack $$setup ps, worst hold slack $$hold ps ($$report)"; \
	if awk -v setup=$$setup -v hold=$$hold 'BEGIN {exit !(setup < 0 || hold < 0)}'; then \
		if $(call listed_open,slack); then echo "negative slack is listed in $(PENDING)"; \
		else echo "FAIL: negative slack not listed in $(PENDING)"; exit 1; fi; \
	fi
endef

route: $(BUILD_DIR)/route.odb
	$(call router_gate,$(BUILD_DIR)/reports/route/drc.rpt)
	$(call slack_gate,$(BUILD_DIR)/reports/route/slack.rpt)

$(STAMPS)/route: $(BUILD_DIR)/cts.odb $(KIT_DIR)/manifest.txt $(SDC_FILE) flow/route.tcl flow/settings.tcl FORCE
	$(call hash_inputs,$(PNR_VERSION))

$(BUILD_DIR)/route.odb: $(STAMPS)/route
	@mkdir -p $(LOGS)
	$(PNR) flow/route.tcl > $(LOGS)/route.log 2>&1 || { tail -n 30 $(LOGS)/route.log; exit 1; }

$(BUILD_DIR)/route.spef: $(BUILD_DIR)/route.odb
	@test -f $@ || { echo "FAIL: the routing stage wrote no $@"; exit 1; }

# leakage recovery on the routed layout
# LVT cells go back to RVT where every path through them keeps the recovery margin at the slow corner; the twins
# keep every footprint and wire, so the routing stage's extraction still holds for the ECO stage.
# reports/recover/changes.rpt lists every swap.
recover: $(BUILD_DIR)/recover.odb
	$(call slack_gate,$(BUILD_DIR)/reports/recover/slack.rpt)

$(STAMPS)/recover: $(BUILD_DIR)/route.odb $(BUILD_DIR)/route.spef $(KIT_DIR)/manifest.txt $(SDC_FILE) flow/recover.tcl \
	flow/settings.tcl FORCE
	$(call hash_inputs,$(PNR_VERSION))

$(BUILD_DIR)/recover.odb: $(STAMPS)/recover
	@mkdir -p $(LOGS)
	$(PNR) flow/recover.tcl > $(LOGS)/recover.log 2>&1 || { tail -n 30 $(LOGS)/recover.log; exit 1; }

# eco on the routed layout
# the repair on wires extracted as the sign-off extracts them, with hold in both modes; reports/eco/changes.rpt lists
# every change, or says there was none
eco: $(BUILD_DIR)/eco.odb
	$(call router_gate,$(BUILD_DIR)/reports/eco/drc.rpt)
	$(call slack_gate,$(BUILD_DIR)/reports/eco/slack.rpt)

$(STAMPS)/eco: $(BUILD_DIR)/recover.odb $(KIT_DIR)/manifest.txt $(SDC_FILE) $(SHIFT_SDC) flow/eco.tcl flow/settings.tcl FORCE
	$(call hash_inputs,$(PNR_VERSION))

$(BUILD_DIR)/eco.odb: $(STAMPS)/eco
	@mkdir -p $(LOGS)
	$(PNR) flow/eco.tcl > $(LOGS)/eco.log 2>&1 || { tail -n 30 $(LOGS)/eco.log; exit 1; }

# the final timing is on extracted wires, so its slack is held to the same rule as the router's
FINAL_OUTPUTS := $(addprefix $(BUILD_DIR)/,final.def final.v final.sdc final.spef)

finish: $(BUILD_DIR)/final.odb
	$(call slack_gate,$(BUILD_DIR)/reports/finish/slack.rpt)

$(STAMPS)/finish: $(BUILD_DIR)/eco.odb $(KIT_DIR)/manifest.txt $(SDC_FILE) $(SHIFT_SDC) flow/finish.tcl flow/settings.tcl FORCE
	$(call hash_inputs,$(PNR_VERSION))

$(BUILD_DIR)/final.odb: $(STAMPS)/finish
	@mkdir -p $(LOGS)
	$(PNR) flow/finish.tcl > $(LOGS)/finish.log 2>&1 || { tail -n 30 $(LOGS)/finish.log; exit 1; }
	$(PYTHON) scripts/check_slvt.py $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v

$(FINAL_OUTPUTS): $(BUILD_DIR)/final.odb
	@test -f $@ || { echo "FAIL: the finishing stage wrote no $@"; exit 1; }

# power of the final layout at the slow and typical corners, by group, at the timer's default activity; the
# sign-off's power check runs the testbench's workload instead, so these figures only compare layouts
POWER_REPORT := $(BUILD_DIR)/reports/power/summary.rpt

power: $(POWER_REPORT)

$(STAMPS)/power: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(KIT_DIR)/manifest.txt $(SDC_FILE) flow/power.tcl \
	flow/settings.tcl FORCE
	$(call hash_inputs,$(PNR_VERSION))

$(POWER_REPORT): $(STAMPS)/power
	@mkdir -p $(LOGS)
	$(PNR) flow/power.tcl > $(LOGS)/power.log 2>&1 || { tail -n 30 $(LOGS)/power.log; exit 1; }
	@cat $@

# setup paths at the slow corner by class, on the database of a stage: place (ideal clocks, before the timing
# repair), cts (after the tree and the repair) or final (on the finishing stage's parasitics)
CLASS_STAGE ?= cts
CLASS_MARGIN ?= 16
CLASS_WINDOW ?= 50
CLASS_SPEF = $(if $(filter final,$(CLASS_STAGE)),$(BUILD_DIR)/final.spef,placement)
CLASS_TREE = $(if $(filter place,$(CLASS_STAGE)),0,1)

.PHONY: path-classes

path-classes: scripts/path_classes.tcl $(KIT_DIR)/manifest.txt
	@mkdir -p $(BUILD_DIR)/reports/classes $(LOGS)
	@test -f $(BUILD_DIR)/$(CLASS_STAGE).odb || { echo "FAIL: no $(BUILD_DIR)/$(CLASS_STAGE).odb"; exit 1; }
	CHECK_DB=$(BUILD_DIR)/$(CLASS_STAGE).odb CHECK_SPEF=$(CLASS_SPEF) CHECK_TREE=$(CLASS_TREE) CLASS_MARGIN=$(CLASS_MARGIN) \
		CLASS_WINDOW=$(CLASS_WINDOW) CLASS_REPORT=$(BUILD_DIR)/reports/classes/$(CLASS_STAGE).rpt \
		$(PNR) scripts/path_classes.tcl > $(LOGS)/path_classes_$(CLASS_STAGE).log 2>&1 || \
		{ tail -n 30 $(LOGS)/path_classes_$(CLASS_STAGE).log; exit 1; }
	@cat $(BUILD_DIR)/reports/classes/$(CLASS_STAGE).rpt

# hand-off views
# the abstract and the netlist come from one session, and each corner's parasitics from another. Every speed grade
# has timing models and register clock arrivals of its own, from a session for each corner and mode at the grade's
# core period, and each mode's constraints, written last from the arrivals of all the grade's sessions.
VIEW_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := ss tt ff
SHIFT_CORNERS := ss ff
VIEW_MODES := func shift
VIEW_SESSIONS := $(VIEW_CORNERS) $(addprefix shift_,$(SHIFT_CORNERS))
VIEW_SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC)

# speed grades of the one layout, each with its core period in ps and the name that its views begin with; the
# 1.15 GHz grade keeps the names of release 1.2
VIEW_GRADES := 1g15 1g25
GRADE_PERIOD_1g15 := 870
GRADE_PERIOD_1g25 := 800
GRADE_NAME_1g15 := $(TOP)
GRADE_NAME_1g25 := $(TOP)_1g25

grade_models = $(foreach corner,$(VIEW_CORNERS),$(GRADE_NAME_$(1))_$(corner).lib) \
	$(foreach corner,$(SHIFT_CORNERS),$(GRADE_NAME_$(1))_shift_$(corner).lib)
grade_constraints = $(foreach mode,$(VIEW_MODES),$(GRADE_NAME_$(1))_$(mode).sdc)
grade_arrivals = $(foreach session,$(VIEW_SESSIONS),$(VIEW_DIR)/arrivals_$(GRADE_NAME_$(1))_$(session).txt)
COMMITTED_VIEWS := $(TOP).lef $(foreach grade,$(VIEW_GRADES),$(call grade_models,$(grade)) $(call grade_constraints,$(grade)))
VIEWS := $(addprefix $(VIEW_DIR)/,$(COMMITTED_VIEWS) $(TOP).v $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef))

.PHONY: views-commit

views: $(VIEWS)

$(STAMPS)/views: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(KIT_DIR)/manifest.txt $(VIEW_SDC_FILES) flow/views.tcl flow/settings.tcl FORCE
	$(call hash_inputs,$(PNR_VERSION) $(foreach grade,$(VIEW_GRADES),$(GRADE_NAME_$(grade)):$(GRADE_PERIOD_$(grade))))

$(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v &: $(STAMPS)/views
	@mkdir -p $(LOGS)
	VIEW=abstract $(PNR) flow/views.tcl > $(LOGS)/views_abstract.log 2>&1 || { tail -n 30 $(LOGS)/views_abstract.log; exit 1; }

# each corner's parasitics are the finishing stage's, from the sign-off's extractor, because the router's own
# extraction gave 7% more capacitance (run 36). The kit has one set of rules, so the three files are the same. The
# date line is cleared, so that a rebuild gives the same file.
$(VIEW_DIR)/$(TOP)_%.spef: $(BUILD_DIR)/final.spef $(STAMPS)/views
	@mkdir -p $(@D)
	sed '1,10s/^\*DATE .*/*DATE ""/' $< > $@

# timing models and constraints of the grade $(1)
# make takes the rule with the shorter stem, so the shift files never match the functional rule, nor the 1.25 GHz
# grade's files the 1.15 GHz grade's rules
define grade_views
$(VIEW_DIR)/$(GRADE_NAME_$(1))_%.lib $(VIEW_DIR)/arrivals_$(GRADE_NAME_$(1))_%.txt: $(VIEW_DIR)/$(TOP)_%.spef $(STAMPS)/views
	@mkdir -p $(LOGS)
	VIEW=$$* VIEW_NAME=$(GRADE_NAME_$(1)) VIEW_SDC=$(FUNC_SDC) CORE_PERIOD=$(GRADE_PERIOD_$(1)) $(PNR) flow/views.tcl \
		> $(LOGS)/views_$(GRADE_NAME_$(1))_$$*.log 2>&1 || { tail -n 30 $(LOGS)/views_$(GRADE_NAME_$(1))_$$*.log; exit 1; }

$(VIEW_DIR)/$(GRADE_NAME_$(1))_shift_%.lib $(VIEW_DIR)/arrivals_$(GRADE_NAME_$(1))_shift_%.txt: $(VIEW_DIR)/$(TOP)_%.spef \
	$(STAMPS)/views
	@mkdir -p $(LOGS)
	VIEW=shift_$$* VIEW_NAME=$(GRADE_NAME_$(1)) VIEW_SDC=$(SHIFT_SDC) CORE_PERIOD=$(GRADE_PERIOD_$(1)) $(PNR) flow/views.tcl \
		> $(LOGS)/views_$(GRADE_NAME_$(1))_shift_$$*.log 2>&1 || \
		{ tail -n 30 $(LOGS)/views_$(GRADE_NAME_$(1))_shift_$$*.log; exit 1; }

$(VIEW_DIR)/$(GRADE_NAME_$(1))_func.sdc: $(FUNC_SDC) $(call grade_arrivals,$(1))
	@mkdir -p $(LOGS)
	VIEW=func_sdc VIEW_NAME=$(GRADE_NAME_$(1)) VIEW_SDC=$$< CORE_PERIOD=$(GRADE_PERIOD_$(1)) VIEW_SESSIONS="$(VIEW_SESSIONS)" \
		$(PNR) flow/views.tcl > $(LOGS)/views_$(GRADE_NAME_$(1))_func_sdc.log 2>&1 || \
		{ tail -n 30 $(LOGS)/views_$(GRADE_NAME_$(1))_func_sdc.log; exit 1; }

$(VIEW_DIR)/$(GRADE_NAME_$(1))_shift.sdc: $(SHIFT_SDC) $(call grade_arrivals,$(1))
	@mkdir -p $(LOGS)
	VIEW=shift_sdc VIEW_NAME=$(GRADE_NAME_$(1)) VIEW_SDC=$$< CORE_PERIOD=$(GRADE_PERIOD_$(1)) VIEW_SESSIONS="$(VIEW_SESSIONS)" \
		$(PNR) flow/views.tcl > $(LOGS)/views_$(GRADE_NAME_$(1))_shift_sdc.log 2>&1 || \
		{ tail -n 30 $(LOGS)/views_$(GRADE_NAME_$(1))_shift_sdc.log; exit 1; }
endef

$(foreach grade,$(VIEW_GRADES),$(eval $(call grade_views,$(grade))))

# the small text views of both grades are kept in views/ as built, and a rebuild must give the same files
views-commit: $(addprefix $(VIEW_DIR)/,$(COMMITTED_VIEWS))
	@mkdir -p views
	@for view in $(COMMITTED_VIEWS); do \
		head -n 1 $(VIEW_DIR)/$$view | grep -q "generated by make views" || { echo "FAIL: $$view lacks its first line"; exit 1; }; \
		! grep -qE "generated-by|/(var|work|opt|tmp|home|usr|root)/|[0-9]{4}-[0-9]{2}-[0-9]{2}" $(VIEW_DIR)/$$view || \
			{ echo "FAIL: $$view holds a date, a path or the tool's name"; exit 1; }; \
		cp $(VIEW_DIR)/$$view views/$$view; echo "views/$$view"; \
	done

# layout merge
# KLayout reads the routed DEF and the cells' GDS, and the memories stay black boxes
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
kit_value = $(shell sed -n 's/^$(1) := //p' $(KIT_DIR)/kit.mk)

gds: $(BUILD_DIR)/final.gds

$(STAMPS)/gds: $(BUILD_DIR)/final.def $(KIT_DIR)/manifest.txt flow/gds.py FORCE
	$(call hash_inputs,$(shell $(KLAYOUT_PYTHON) -c 'import klayout.db; print(klayout.db.__version__)' 2>/dev/null))

$(BUILD_DIR)/final.gds: $(STAMPS)/gds
	@mkdir -p $(LOGS)
	$(KLAYOUT_PYTHON) flow/gds.py --def $(BUILD_DIR)/final.def --layers $(call kit_value,KIT_LAYER_TECH) \
		--cells $(call kit_value,KIT_GDS) --black-box fakeram7_256x256 fakeregfile_128x64 --top $(TOP) --out $@ \
		> $(LOGS)/gds.log 2>&1 || { tail -n 30 $(LOGS)/gds.log; exit 1; }
	@tail -n 1 $(LOGS)/gds.log
	$(PYTHON) scripts/check_slvt.py $@

# pictures are drawn by OpenROAD, which reads the DEF
picture: $(BUILD_DIR)/place.odb
	@mkdir -p $(BUILD_DIR)/pictures
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -n 30 $(LOGS)/picture.log; exit 1; }

# the documents' picture is the cells view of the routed block, scaled down
DOC_PICTURE_DIR := $(BUILD_DIR)/pictures/routed

doc-picture: $(BUILD_DIR)/final.def
	@mkdir -p $(DOC_PICTURE_DIR) $(LOGS)
	PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE_DIR=$(DOC_PICTURE_DIR) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(LOGS)/doc_picture.log 2>&1 || { tail -n 30 $(LOGS)/doc_picture.log; exit 1; }
	convert $(DOC_PICTURE_DIR)/cells.png -resize 640x doc/layout.png

# standard cells of the routed block by unit, and the README's picture of them
# KLayout draws it from the table, because most cells carry a synthesis number, so no name pattern that OpenROAD's
# selection takes can tell their unit
UNIT_DIR := $(BUILD_DIR)/reports/units
UNIT_LEFS = $(call kit_value,KIT_CELL_LEFS) $(call kit_value,KIT_MACRO_LEFS)

.PHONY: cell-units doc-units-picture

cell-units: $(UNIT_DIR)/cells.csv

$(UNIT_DIR)/cells.csv: $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v scripts/cell_units.py scripts/count_added_cells.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_units.py --def $(BUILD_DIR)/final.def --netlist $(BUILD_DIR)/final.v --lef $(UNIT_LEFS) \
		--csv $@ --summary $(UNIT_DIR)/summary.rpt

# registers by unit, group and gating state on the workload, from the sign-off power check of the same layout
REGISTER_POWER_CHECK ?= $(SIGNOFF_OUT)/$(TOP)
REGISTER_POWER := $(BUILD_DIR)/reports/power/registers.rpt

.PHONY: register-power

register-power: $(UNIT_DIR)/cells.csv scripts/register_power.py
	$(PYTHON) scripts/register_power.py --netlist $(BUILD_DIR)/final.v --lef $(UNIT_LEFS) --units $< \
		--power $(REGISTER_POWER_CHECK)/power/instances.tsv --activity $(REGISTER_POWER_CHECK)/activity/activity.tcl \
		--liberty $(filter %_SEQ_RVT_TT_nldm_220123.lib %_SEQ_LVT_TT_nldm_220123.lib,$(call kit_value,KIT_LIBS_TT)) \
		--out $(REGISTER_POWER)

doc-units-picture: $(UNIT_DIR)/cells.csv flow/unit_picture.py
	$(KLAYOUT_PYTHON) flow/unit_picture.py --csv $< --def $(BUILD_DIR)/final.def --lef $(UNIT_LEFS) --width 640 \
		--out doc/units.png

# threshold voltage checks
VT_CHECKED = $(wildcard $(BUILD_DIR)/synth.v $(BUILD_DIR)/final.v $(BUILD_DIR)/*.def $(BUILD_DIR)/*.gds $(BUILD_DIR)/*.gds.gz)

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

# floorplan and scan targets
check-floorplan: $(BUILD_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py $(BUILD_DIR)/place.def

# a copy of the placed DEF with client_data[0] moved to the east edge must fail on that pin
PLANTED_DIR := $(BUILD_DIR)/planted

check-floorplan-planted: $(BUILD_DIR)/place.odb
	@mkdir -p $(PLANTED_DIR) $(LOGS)
	@awk -f tests/faults/east_pin.awk $(BUILD_DIR)/place.def > $(PLANTED_DIR)/place_east_pin.def \
		|| { echo "client_data[0] not found in $(BUILD_DIR)/place.def"; exit 1; }
	@status=0; $(PYTHON) scripts/check_floorplan.py $(PLANTED_DIR)/place_east_pin.def > $(LOGS)/planted_floorplan.log 2>&1 \
		|| status=$$?; \
	grep -E "^FAIL|^check_floorplan" $(LOGS)/planted_floorplan.log; \
	if [ $$status -eq 1 ] && grep -q "pin client_data\[0\] is on the east edge, expected west" $(LOGS)/planted_floorplan.log; then \
		echo "the floorplan check found the planted east pin, as expected"; \
	else \
		echo "the floorplan check missed the planted east pin (exit status $$status)"; exit 1; \
	fi

# clock tree targets, at every corner on the extracted layout
# every corner is checked and printed before the verdict
check-clock-tree: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
	@mkdir -p $(LOGS)
	@failed=""; \
	for corner in ss tt ff; do \
		status=0; CHECK_CORNER=$$corner $(PNR) scripts/check_clock_tree.tcl > $(LOGS)/check_clock_tree_$$corner.log 2>&1 \
			|| status=$$?; \
		grep -E "^(clock tree|insertion|FAIL|PASS)" $(LOGS)/check_clock_tree_$$corner.log || true; \
		if [ $$status -ne 0 ] || ! grep -q "^PASS: clock tree" $(LOGS)/check_clock_tree_$$corner.log; then \
			failed="$$failed $$corner"; \
		fi; \
	done; \
	[ -z "$$failed" ] || { echo "FAIL: clock tree at$$failed"; exit 1; }

# in CI a clock tree miss that signoff/pending lists under check-clock-tree lets the step pass, as negative slack
# does in the layout stages; make signoff's own checks keep it a failure
.PHONY: ci-clock-tree

ci-clock-tree: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
	@if $(MAKE) --no-print-directory -o $(BUILD_DIR)/final.odb -o $(BUILD_DIR)/final.spef check-clock-tree; then :; \
	elif awk '$$1 == "check-clock-tree" {found = 1} END {exit !found}' $(PENDING) 2>/dev/null; then \
		echo "the clock tree miss is listed in $(PENDING)"; \
	else \
		echo "FAIL: clock tree miss not listed in $(PENDING)"; exit 1; \
	fi

# the placed database has no tree, so its clock arrives nanoseconds late and the check must fail
check-clock-tree-planted: $(BUILD_DIR)/place.odb
	@mkdir -p $(LOGS)
	@status=0; CHECK_CORNER=ss CHECK_DB=$(BUILD_DIR)/place.odb CHECK_SPEF=placement $(PNR) scripts/check_clock_tree.tcl \
		> $(LOGS)/planted_clock_tree.log 2>&1 || status=$$?; \
	grep -E "^(insertion|FAIL|PASS)" $(LOGS)/planted_clock_tree.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL: insertion delay over the limit" $(LOGS)/planted_clock_tree.log; then \
		echo "the clock tree check fails on a database without a tree, as it must"; \
	else \
		echo "the clock tree check passed a database without a tree (exit status $$status)"; exit 1; \
	fi

# equivalence with the RTL
# equiv proves the final netlist, with scan_en held low and the scan outputs taken off both sides; equiv-synth proves
# the synthesized netlist, which has no scan yet
equiv: $(BUILD_DIR)/final.v
	@mkdir -p $(LOGS)
	$(call check_equivalence,$(BUILD_DIR)/final.v,scan)

equiv-synth: $(BUILD_DIR)/synth.v
	@mkdir -p $(LOGS)
	$(call check_equivalence,$(BUILD_DIR)/synth.v,)

# sign-off
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= 4
# --record or --release, for a run that renews the record or applies the release bars
SIGNOFF_FLAGS ?=

early: $(BUILD_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place.def

# coverage joins these checks from RTL freeze on
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(TOP).function

# placement, macros, supplies and routing of the finished layout, judged by the sign-off command alone
layout-checks: $(BUILD_DIR)/final.def
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(TOP).layout

# project checks
-include scripts/checks.mk

# both grades of the one layout are signed off side by side, each configuration into its own folder, and the
# project's own checks run even when the sign-off command fails; any failure fails the target. With no failure the
# listing of failure marks finds nothing and exits 2, which the shell's pipefail would take for the target's own
SIGNOFF_CONFIGS := $(SIGNOFF_CONFIG) signoff/$(TOP)_1g25.toml

signoff: gds views
	@mkdir -p $(LOGS)
	@rm -f $(LOGS)/signoff_*.failed
	@for config in $(SIGNOFF_CONFIGS); do \
		name=$$(basename $$config .toml); \
		echo "signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$name > $(LOGS)/signoff_$$name.log"; \
		{ signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$name > $(LOGS)/signoff_$$name.log 2>&1 \
			|| touch $(LOGS)/signoff_$$name.failed; } & \
	done; \
	wait; \
	for config in $(SIGNOFF_CONFIGS); do tail -n 3 $(LOGS)/signoff_$$(basename $$config .toml).log; done
	$(MAKE) --no-print-directory own-checks
	@failed=$$(ls $(LOGS)/signoff_*.failed 2>/dev/null | sed 's|.*/signoff_||; s|\.failed$$||' || true); \
	if [ -n "$$failed" ]; then echo "the sign-off command failed for:" $$failed; exit 1; fi

# continuous integration
# the sign-off command's function checks need only the sources, so they run beside the layout flow on their own cores
CI_STEPS := kit cases-check model-test bench-cases check-vt-planted synth floorplan place check-floorplan check-floorplan-planted early \
	cts route recover eco finish ci-clock-tree check-clock-tree-planted gds layout-checks check-vt equiv

# each stage runs once: later steps take its output as it is, or fail on its absence, and never build it again
ci:
	@mkdir -p $(LOGS)
	@passed=0; failed=0; failures=""; done_outputs=""; finished=0; \
	$(MAKE) --no-print-directory signoff-function > $(LOGS)/ci_function.log 2>&1 & function_job=$$!; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		target=$$step; \
		if [ $$step = equiv ] && [ $$finished -eq 0 ]; then \
			echo "no final netlist, so the synthesized one is proved instead"; target=equiv-synth; \
		fi; \
		start=$$(date +%s); \
		if [ $$step = finish ]; then \
			$(MAKE) --no-print-directory $$done_outputs $(BUILD_DIR)/final.v && finished=1; \
			done_outputs="$$done_outputs -o $(BUILD_DIR)/final.odb"; \
		fi; \
		if $(MAKE) --no-print-directory $$done_outputs $$target; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); failures="$$failures $$step"; \
		fi; \
		echo "-- $$step: $$(( $$(date +%s) - start )) s"; \
		case $$step in \
			kit) done_outputs="$$done_outputs -o $(KIT_DIR)/manifest.txt" ;; \
			synth) done_outputs="$$done_outputs -o $(BUILD_DIR)/synth.v" ;; \
			floorplan) done_outputs="$$done_outputs -o $(BUILD_DIR)/floorplan.odb" ;; \
			place) done_outputs="$$done_outputs -o $(BUILD_DIR)/place.odb" ;; \
			cts) done_outputs="$$done_outputs -o $(BUILD_DIR)/cts.odb" ;; \
			route) done_outputs="$$done_outputs -o $(BUILD_DIR)/route.odb" ;; \
			recover) done_outputs="$$done_outputs -o $(BUILD_DIR)/recover.odb" ;; \
			eco) done_outputs="$$done_outputs -o $(BUILD_DIR)/eco.odb" ;; \
			gds) done_outputs="$$done_outputs -o $(BUILD_DIR)/final.gds" ;; \
		esac; \
	done; \
	echo "== signoff-function"; \
	if wait $$function_job; then passed=$$((passed + 1)); else failed=$$((failed + 1)); failures="$$failures signoff-function"; fi; \
	cat $(LOGS)/ci_function.log; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD_DIR) $(KIT_DIR)

$(LOGS):
	@mkdir -p $@
