CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS := 4
CHECK_NAMES := scan-shift reset-state utilization final-vt vt-mix check-clock-tree check-views cell-report \
	check-abstract
PLANTED_NAMES := scan-shift-planted reset-state-planted utilization-planted check-vt-planted vt-mix-planted \
	check-clock-tree-planted check-views-planted cell-report-planted check-abstract-planted

SCAN_CHAINS = $(shell sed -n 's/^set scan_chains //p' flow/settings.tcl)
SCAN_REPORT ?= $(BUILD_DIR)/reports/cts/scan_chains.rpt
CELL_MODEL_SOURCE := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(CHECKS_DIR)/cells/*.v))
MACRO_MODELS := sim/fakeram7_256x256.sv sim/fakeregfile_128x64.sv
SCAN_BENCH := tb/scan/scan_shift_tb.sv

.PHONY: own-checks own-checks-planted scan-shift reset-state utilization final-vt scan-shift-planted \
	reset-state-planted utilization-planted scan-shift-on reset-state-on

# the checks read the flow's outputs as they are and never build them, so a missing one fails the check
require = @for file in $(1); do [ -f $$file ] || { echo "FAIL: no $$file"; exit 1; }; done
KEEP_LAYOUT = $(addprefix -o $(BUILD_DIR)/,place.odb final.odb final.spef)

# every check runs, and the figures of all of them are gathered, before the verdict
own-checks:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/*.figure
	@touch $(CHECKS_DIR)/started
	@passed=0; failed=0; failures=""; \
	for check in $(CHECK_NAMES); do \
		echo "== $$check"; \
		if $(MAKE) --no-print-directory $(KEEP_LAYOUT) $$check; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); failures="$$failures $$check"; \
		fi; \
	done; \
	for corner in ss tt ff; do \
		[ $(LOGS)/check_clock_tree_$$corner.log -nt $(CHECKS_DIR)/started ] && \
		sed -n "s/^insertion \([0-9.]*\) ps.*skew \([0-9.]*\) ps.*/clock_insertion_$${corner}_ps \1\nclock_skew_$${corner}_ps \2/p" \
			$(LOGS)/check_clock_tree_$$corner.log; \
	done > $(CHECKS_DIR)/check-clock-tree.figure || true; \
	cat $(CHECKS_DIR)/*.figure > $(CHECKS_DIR)/figures.txt 2>/dev/null || true; \
	echo "== figures"; cat $(CHECKS_DIR)/figures.txt; \
	[ -z "$$failures" ] || echo "failed checks:$$failures"; \
	echo "own checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# each planted fault must make its check fail
own-checks-planted:
	@passed=0; failed=0; failures=""; \
	for check in $(PLANTED_NAMES); do \
		echo "== $$check"; \
		if $(MAKE) --no-print-directory $(KEEP_LAYOUT) $$check; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); failures="$$failures $$check"; \
		fi; \
	done; \
	[ -z "$$failures" ] || echo "planted faults missed:$$failures"; \
	echo "planted faults: $$passed found, $$failed missed"; \
	[ $$failed -eq 0 ]

# cell models
# the kit's models are written for the RVT cells, so the LVT ones are renamed copies, made at run time
$(CHECKS_DIR)/cells/stamp: | $(CELL_MODEL_SOURCE)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for model in $(CELL_MODEL_SOURCE)/asap7sc7p5t_*_RVT_*.v $(CELL_MODEL_SOURCE)/empty.v; do \
		name=$$(basename $$model .v); \
		cp $$model $(@D)/$$name.rvt.v; \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(@D)/$$name.lvt.v; \
	done
	@touch $@

# scan shift through every chain of the final netlist
# the chain lengths come from the layout's stitching report, and the trace of the netlist must agree with them
define scan_shift
	@mkdir -p $(2)
	@trace=0; $(PYTHON) scripts/trace_scan_chains.py $(1) --chains $(SCAN_CHAINS) --report $(SCAN_REPORT) \
		--plusargs $(2)/scan.plusargs > $(2)/trace.log 2>&1 || trace=$$?; \
	tail -n 4 $(2)/trace.log; \
	[ -s $(2)/scan.plusargs ] || { echo "no chain lengths for the simulation"; exit 1; }; \
	simulation=0; $(call simulate_netlist,scan_shift_tb,$(CELL_MODELS),$(MACRO_MODELS) $(1) $(SCAN_BENCH) $$(cat $(2)/scan.plusargs)) \
		> $(2)/simulation.log 2>&1 || simulation=$$?; \
	grep -E "^chain [0-9]+: length|^scan_shift|^SCAN" $(2)/simulation.log | tail -n 20 || true; \
	grep -E "^scan_(chain_flops|flops_off_chains|shift_failed_chains) " $(2)/trace.log $(2)/simulation.log -h > $(2)/scan-shift.figure || true; \
	if [ $$simulation -ne 0 ] || ! grep -q "^SCAN PASS" $(2)/simulation.log; then \
		echo "scan shift: the simulation failed (see $(2)/simulation.log)"; exit 1; \
	fi; \
	if [ $$trace -ne 0 ]; then echo "scan shift: the trace failed (see $(2)/trace.log)"; exit 1; fi
endef

scan-shift: $(CHECKS_DIR)/cells/stamp
	$(call require,$(BUILD_DIR)/final.v $(SCAN_REPORT))
	$(call scan_shift,$(BUILD_DIR)/final.v,$(CHECKS_DIR)/scan)
	@cp $(CHECKS_DIR)/scan/scan-shift.figure $(CHECKS_DIR)/scan-shift.figure

# two scan flops trade their scan inputs, so that two chains cross
scan-shift-planted: $(CHECKS_DIR)/cells/stamp
	$(call require,$(BUILD_DIR)/final.v $(SCAN_REPORT))
	@mkdir -p $(CHECKS_DIR)/scan_planted
	$(PYTHON) scripts/plant_scan_fault.py $(BUILD_DIR)/final.v $(CHECKS_DIR)/scan_planted/final.v
	@if $(MAKE) --no-print-directory scan-shift-on NETLIST=$(CHECKS_DIR)/scan_planted/final.v \
		RUN_DIR=$(CHECKS_DIR)/scan_planted; then \
		echo "the scan shift check passed a netlist with crossed chains"; exit 1; \
	fi; \
	grep -q "^scan_shift_failed_chains [1-9]" $(CHECKS_DIR)/scan_planted/simulation.log || \
		{ echo "the planted netlist failed, but not in the simulation"; exit 1; }; \
	echo "scan shift check fails on crossed chains, as it must"

scan-shift-on:
	$(call scan_shift,$(NETLIST),$(RUN_DIR))

# four-state simulation through the reset, of the RTL and of the final netlist, whose cells do not take the RTL's
# optimistic branch on an unknown condition
define reset_state
	@mkdir -p $(2)
	@status=0; $(1) > $(2)/simulation.log 2>&1 || status=$$?; \
	grep -E "unknown|^after reset|samples|^RESET" $(2)/simulation.log || true; \
	sed -n 's/^reset_unknown_outputs /$(3) /p' $(2)/simulation.log > $(2)/reset-state.figure; \
	if [ $$status -ne 0 ] || ! grep -q "^RESET PASS" $(2)/simulation.log; then \
		echo "reset state: failed (see $(2)/simulation.log)"; exit 1; \
	fi
endef

RESET_BENCH := scripts/reset_state_tb.sv
reset_rtl = $(call simulate,reset_state_tb,$(sort $(wildcard sim/*.sv)) $(1) $(RESET_BENCH))
reset_netlist = $(call simulate_netlist,reset_state_tb,$(CELL_MODELS),$(MACRO_MODELS) $(1) $(RESET_BENCH))

reset-state: $(CHECKS_DIR)/cells/stamp
	$(call require,$(RTL_FILES))
	$(call reset_state,$(call reset_rtl,$(RTL_FILES)),$(CHECKS_DIR)/reset,reset_unknown_outputs)
	$(call require,$(BUILD_DIR)/final.v)
	$(call reset_state,$(call reset_netlist,$(BUILD_DIR)/final.v),$(CHECKS_DIR)/reset_netlist,reset_unknown_outputs_netlist)
	@cat $(CHECKS_DIR)/reset/reset-state.figure $(CHECKS_DIR)/reset_netlist/reset-state.figure > $(CHECKS_DIR)/reset-state.figure

# the reset of apb_slverr is removed from a copy of the RTL
RESET_PLANTED_DIR := $(CHECKS_DIR)/reset_planted
reset-state-planted:
	$(call require,$(RTL_FILES))
	@rm -rf $(RESET_PLANTED_DIR)
	@mkdir -p $(RESET_PLANTED_DIR)/rtl
	@cp $(RTL_FILES) $(RESET_PLANTED_DIR)/rtl/
	@sed -i "0,/^ *apb_slverr <= 1'b0;$$/{//d}" $(RESET_PLANTED_DIR)/rtl/fgm_apb.sv
	@! cmp -s rtl/fgm_apb.sv $(RESET_PLANTED_DIR)/rtl/fgm_apb.sv || { echo "the reset to remove was not found"; exit 1; }
	@if $(MAKE) --no-print-directory reset-state-on RTL_COPY="$(addprefix $(RESET_PLANTED_DIR)/rtl/,$(notdir $(RTL_FILES)))" \
		RUN_DIR=$(RESET_PLANTED_DIR); then \
		echo "the reset state check passed RTL without the reset of apb_slverr"; exit 1; \
	fi; \
	grep -q "^apb_slverr unknown" $(RESET_PLANTED_DIR)/simulation.log || \
		{ echo "the planted RTL failed, but not on apb_slverr"; exit 1; }; \
	echo "reset state check fails on a removed reset, as it must"

reset-state-on:
	$(call reset_state,$(call reset_rtl,$(RTL_COPY)),$(RUN_DIR),reset_unknown_outputs)

# utilization of the core in the final layout
utilization:
	$(call require,$(BUILD_DIR)/final.odb)
	@mkdir -p $(CHECKS_DIR)
	@status=0; $(CHECK_PNR) scripts/check_utilization.tcl > $(CHECKS_DIR)/utilization.log 2>&1 || status=$$?; \
	grep -E "^core|^utilization|^PASS|^FAIL" $(CHECKS_DIR)/utilization.log || true; \
	grep -h "^core_utilization_pct" $(CHECKS_DIR)/utilization.log > $(CHECKS_DIR)/utilization.figure || true; \
	[ $$status -eq 0 ] && grep -q "^PASS" $(CHECKS_DIR)/utilization.log

# a bound below the starting utilization
utilization-planted:
	$(call require,$(BUILD_DIR)/final.odb)
	@mkdir -p $(CHECKS_DIR)
	@status=0; CHECK_UTILIZATION_LIMIT=0.50 $(CHECK_PNR) scripts/check_utilization.tcl \
		> $(CHECKS_DIR)/utilization_planted.log 2>&1 || status=$$?; \
	grep -E "^utilization|^FAIL|^PASS" $(CHECKS_DIR)/utilization_planted.log || true; \
	if [ $$status -eq 1 ] && grep -q "^FAIL: utilization over the limit" $(CHECKS_DIR)/utilization_planted.log; then \
		echo "utilization check fails on a bound of 50%, as it must"; \
	else \
		echo "the utilization check did not fail on a bound of 50% (exit status $$status)"; exit 1; \
	fi

# die, pins and pin layers against the abstract of release 1.2, the grade that the block replaces in the chip, taken
# from that release's commit
RELEASED_ABSTRACT_COMMIT := d449250
RELEASED_ABSTRACT = $(CHECKS_DIR)/abstract/released.lef

.PHONY: check-abstract check-abstract-planted

$(RELEASED_ABSTRACT):
	@mkdir -p $(@D)
	git show $(RELEASED_ABSTRACT_COMMIT):views/$(TOP).lef > $@.new && mv $@.new $@

check-abstract: $(RELEASED_ABSTRACT)
	$(call require,$(VIEW_DIR)/$(TOP).lef)
	@status=0; $(PYTHON) scripts/check_abstract.py --released $(RELEASED_ABSTRACT) --abstract $(VIEW_DIR)/$(TOP).lef \
		> $(CHECKS_DIR)/abstract/check.log 2>&1 || status=$$?; \
	head -n 20 $(CHECKS_DIR)/abstract/check.log; \
	[ $$status -eq 0 ] && grep -q "^PASS" $(CHECKS_DIR)/abstract/check.log

# client_data[0] one track north in a copy of the abstract
check-abstract-planted: $(RELEASED_ABSTRACT)
	$(call require,$(VIEW_DIR)/$(TOP).lef)
	@awk -f tests/faults/abstract_pin.awk $(VIEW_DIR)/$(TOP).lef > $(CHECKS_DIR)/abstract/moved.lef \
		|| { echo "client_data[0] not found in $(VIEW_DIR)/$(TOP).lef"; exit 1; }
	@status=0; $(PYTHON) scripts/check_abstract.py --released $(RELEASED_ABSTRACT) --abstract $(CHECKS_DIR)/abstract/moved.lef \
		> $(CHECKS_DIR)/abstract/planted.log 2>&1 || status=$$?; \
	grep -E "^(FAIL|PASS)" $(CHECKS_DIR)/abstract/planted.log || true; \
	if [ $$status -eq 1 ] && grep -q "^FAIL: pin client_data\[0\] moved" $(CHECKS_DIR)/abstract/planted.log; then \
		echo "the abstract check finds the moved pin, as it must"; \
	else \
		echo "the abstract check missed the moved pin (exit status $$status)"; exit 1; \
	fi

# threshold voltage of every cell in the synthesized and final netlists, the final DEF and the GDS
FINAL_VT_FILES = $(BUILD_DIR)/synth.v $(BUILD_DIR)/final.v $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds
final-vt:
	$(call require,$(FINAL_VT_FILES))
	@mkdir -p $(CHECKS_DIR)
	@status=0; $(PYTHON) scripts/check_slvt.py $(FINAL_VT_FILES) > $(CHECKS_DIR)/final_vt.log 2>&1 || status=$$?; \
	cat $(CHECKS_DIR)/final_vt.log; \
	sed -n 's/.*, \([0-9]*\) SLVT,.*/\1/p' $(CHECKS_DIR)/final_vt.log | \
		awk '{ total += $$1; files++ } END { if (files == $(words $(FINAL_VT_FILES))) print "slvt_instances " total }' \
		> $(CHECKS_DIR)/final-vt.figure; \
	[ $$status -eq 0 ] && [ -s $(CHECKS_DIR)/final-vt.figure ]

# threshold voltage mix
# RVT and LVT cells with their LEF area after synthesis, after the clock tree and in the final layout; the tree's
# database is written out as DEF for it
VT_MIX_DIR = $(BUILD_DIR)/reports/vt
vt_mix = $(PYTHON) scripts/vt_mix.py $(addprefix --lef ,$(call kit_value,KIT_CELL_LEFS) $(call kit_value,KIT_MACRO_LEFS))

.PHONY: vt-mix vt-mix-planted

vt-mix:
	$(call require,$(BUILD_DIR)/synth.v $(BUILD_DIR)/cts.odb $(BUILD_DIR)/final.def $(KIT_DIR)/kit.mk)
	@mkdir -p $(VT_MIX_DIR) $(CHECKS_DIR)
	@DEF_SOURCE=$(BUILD_DIR)/cts.odb DEF_TARGET=$(VT_MIX_DIR)/cts.def $(CHECK_PNR) scripts/write_def.tcl \
		> $(VT_MIX_DIR)/cts_def.log 2>&1 || { tail -n 5 $(VT_MIX_DIR)/cts_def.log; exit 1; }
	@status=0; $(vt_mix) --label synth --label cts --label final --figures $(CHECKS_DIR)/vt-mix.figure \
		$(BUILD_DIR)/synth.v $(VT_MIX_DIR)/cts.def $(BUILD_DIR)/final.def > $(VT_MIX_DIR)/mix.rpt 2>&1 || status=$$?; \
	cat $(VT_MIX_DIR)/mix.rpt; \
	[ $$status -eq 0 ] && grep -q "^PASS" $(VT_MIX_DIR)/mix.rpt

# a netlist with an SLVT inverter and one with a cell that the kit lacks must each fail and be named
vt-mix-planted:
	@mkdir -p $(CHECKS_DIR)
	@for planted in planted_slvt:"banned threshold voltage: 1 x INVx1_ASAP7_75t_SL" \
		planted_unknown_cell:"unclassified: 1 x BUFx7_ASAP7_75t_L"; do \
		name=$${planted%%:*}; expected=$${planted#*:}; \
		status=0; $(vt_mix) tests/cases/$$name.v > $(CHECKS_DIR)/vt_mix_$$name.log 2>&1 || status=$$?; \
		grep -E "^  (banned|unclassified)|^FAIL|^PASS" $(CHECKS_DIR)/vt_mix_$$name.log || true; \
		if [ $$status -eq 1 ] && grep -qF "$$expected" $(CHECKS_DIR)/vt_mix_$$name.log; then \
			echo "the Vt mix report fails on $$name, as it must"; \
		else \
			echo "the Vt mix report missed $$name (exit status $$status)"; exit 1; \
		fi; \
	done

# standard cells that the layout steps added, by kind, against the synthesized netlist
CELL_REPORT_INPUTS = $(addprefix $(BUILD_DIR)/,synth.v final.v final.def place.def) $(KIT_DIR)/kit.mk
count_cells = $(PYTHON) scripts/count_added_cells.py --synthesized $(BUILD_DIR)/synth.v --netlist $(1) --def $(2) \
	--placed $(BUILD_DIR)/place.def --lef $(call kit_value,KIT_CELL_LEFS) $(call kit_value,KIT_MACRO_LEFS) --out $(3)

.PHONY: cell-report cell-report-planted

cell-report:
	$(call require,$(CELL_REPORT_INPUTS))
	@mkdir -p $(CHECKS_DIR)
	@status=0; $(call count_cells,$(BUILD_DIR)/final.v,$(BUILD_DIR)/final.def,$(CHECKS_DIR)/added_cells.rpt) \
		> $(CHECKS_DIR)/added_cells.log 2>&1 || status=$$?; \
	cat $(CHECKS_DIR)/added_cells.log; \
	grep -E "^(added_cells|hold_buffers|hold_buffers_sram_inputs|unclassified_cells) " $(CHECKS_DIR)/added_cells.log \
		> $(CHECKS_DIR)/cell-report.figure || true; \
	[ $$status -eq 0 ] && grep -q "^PASS" $(CHECKS_DIR)/added_cells.log

# one hold buffer takes a name that no layout step gives, in copies of the final netlist and DEF
CELL_PLANTED_DIR := $(CHECKS_DIR)/cells_planted

cell-report-planted:
	$(call require,$(CELL_REPORT_INPUTS))
	@rm -rf $(CELL_PLANTED_DIR)
	@mkdir -p $(CELL_PLANTED_DIR)
	@name=$$(grep -m 1 -oE '\bhold[0-9]+\b' $(BUILD_DIR)/final.v) || { echo "no hold buffer in $(BUILD_DIR)/final.v"; exit 1; }; \
	for file in final.v final.def; do \
		sed -E "s/\b$$name\b/spare_$$name/g" $(BUILD_DIR)/$$file > $(CELL_PLANTED_DIR)/$$file; \
	done; \
	status=0; $(call count_cells,$(CELL_PLANTED_DIR)/final.v,$(CELL_PLANTED_DIR)/final.def,$(CELL_PLANTED_DIR)/added_cells.rpt) \
		> $(CELL_PLANTED_DIR)/added_cells.log 2>&1 || status=$$?; \
	grep -E "^(unclassified|FAIL|PASS)" $(CELL_PLANTED_DIR)/added_cells.log || true; \
	rm -f $(CELL_PLANTED_DIR)/final.v $(CELL_PLANTED_DIR)/final.def; \
	if [ $$status -eq 1 ] && grep -q "^unclassified: spare_$$name " $(CELL_PLANTED_DIR)/added_cells.log; then \
		echo "the cell report fails on an unknown cell name, as it must"; \
	else \
		echo "the cell report did not fail on the renamed cell spare_$$name (exit status $$status)"; exit 1; \
	fi

# hand-off views
# the committed views and the built netlist and parasitics load in fresh timing sessions with only the kit's files,
# read no other file and no environment variable, agree on their pins, and each mode's Liberty agrees with the
# extracted layout at its ports, at every corner of the mode, for each speed grade. $(1) is the work folder, $(2) the
# folder of the Liberty files, $(3) the functional constraints, $(4) and $(5) the corners of the functional and the
# shift models, and $(6) the grade.
VIEW_CHECK_DIR = $(CHECKS_DIR)/views
check_views = $(PYTHON) scripts/check_views.py --top $(TOP) --grade $(6) --core-period $(GRADE_PERIOD_$(6)) \
	--kit $(KIT_DIR)/kit.mk --timer "$(CHECK_PNR)" --work $(1) --lef views/$(TOP).lef --netlist $(VIEW_DIR)/$(TOP).v \
	--sdc func $(3) --sdc shift views/$(GRADE_NAME_$(6))_shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),--spef $(corner) $(VIEW_DIR)/$(TOP)_$(corner).spef) \
	$(foreach corner,$(4),--model func $(corner) $(2)/$(GRADE_NAME_$(6))_$(corner).lib) \
	$(foreach corner,$(5),--model shift $(corner) $(2)/$(GRADE_NAME_$(6))_shift_$(corner).lib)
VIEW_GRADE_CHECKS := $(addprefix check-views-,$(VIEW_GRADES))

.PHONY: check-views check-views-planted $(VIEW_GRADE_CHECKS)

# every grade is checked before the verdict
check-views:
	@rm -f $(CHECKS_DIR)/check-views.figure
	@failed=""; \
	for check in $(VIEW_GRADE_CHECKS); do \
		echo "-- $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	mkdir -p $(CHECKS_DIR); \
	cat $(foreach grade,$(VIEW_GRADES),$(VIEW_CHECK_DIR)/$(grade)/check.figure) > $(CHECKS_DIR)/check-views.figure \
		2>/dev/null || true; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

$(VIEW_GRADE_CHECKS): check-views-%:
	$(call require,$(VIEWS) $(addprefix views/,$(COMMITTED_VIEWS)) $(KIT_DIR)/kit.mk)
	@rm -rf $(VIEW_CHECK_DIR)/$*
	@mkdir -p $(VIEW_CHECK_DIR)/$*
	@status=0; $(call check_views,$(VIEW_CHECK_DIR)/$*,views,views/$(GRADE_NAME_$*)_func.sdc,$(VIEW_CORNERS),$(SHIFT_CORNERS),$*) \
		--figures $(VIEW_CHECK_DIR)/$*/check.figure > $(VIEW_CHECK_DIR)/$*/check.log 2>&1 || status=$$?; \
	grep -v "^FAIL" $(VIEW_CHECK_DIR)/$*/check.log || true; \
	grep -m 20 "^FAIL" $(VIEW_CHECK_DIR)/$*/check.log || true; \
	[ $$status -eq 0 ] && grep -q "^PASS: views agree" $(VIEW_CHECK_DIR)/$*/check.log

# planted faults, each in a copy of one committed view, checked at the slow corner: the setup arc of client_data[0]
# moved 10 ps later, client_valid turned into an output, the functional constraints sourcing the sign-off command's
# sdc.tcl, as the first release's did, or reading the core period from the environment, as the source constraints
# do, and the 1.25 GHz grade's functional constraints with the 1.15 GHz grade's period. The check must fail on each
# and name the fault.
VIEW_PLANTED_DIR = $(CHECKS_DIR)/views_planted
move_setup_arc = 'if (/^\s*pin\("(.*?)"\)/) { $$pin = $$1 } if (/timing\(\)/) { $$setup = 0 } \
	if (/timing_type : setup_rising;/) { $$setup = 1 } \
	if ($$pin eq "client_data[0]" && $$setup && /^\s*(values\()?"/) { s/(-?\d+(?:\.\d+)?)/sprintf("%.2f", $$1 + 10)/ge; $$moved++ } \
	END { exit !$$moved }'
flip_direction = 'if (/^\s*pin\("(.*?)"\)/) { $$pin = $$1 } \
	if ($$pin eq "client_valid" && !$$flipped && s/direction : input;/direction : output;/) { $$flipped = 1 } \
	END { exit !$$flipped }'
source_signoff = 'if (!$$done && /^\# units/) { print "source /opt/signoff/sdc.tcl\n"; $$done = 1 } END { exit !$$done }'
read_environment = 'if (!$$done && /^\# units/) { print "set core_period \$$::env(CORE_PERIOD)\n"; $$done = 1 } \
	END { exit !$$done }'
other_period = 'if (!$$done && s/^(create_clock -name clk -period )$(GRADE_PERIOD_1g25)\b/$${1}$(GRADE_PERIOD_1g15)/) { $$done = 1 } \
	END { exit !$$done }'

# $(1) is the fault, $(2) the grade, $(3) the folder of the Liberty files, $(4) the functional constraints, $(5) the
# expected message
define planted_view
	@status=0; $(call check_views,$(VIEW_PLANTED_DIR)/$(1),$(3),$(4),ss,,$(2)) > $(VIEW_PLANTED_DIR)/$(1)/check.log 2>&1 \
		|| status=$$?; \
	grep -m 5 -E "^(FAIL|ERROR|PASS)" $(VIEW_PLANTED_DIR)/$(1)/check.log || true; \
	if [ $$status -eq 1 ] && grep -qE $(5) $(VIEW_PLANTED_DIR)/$(1)/check.log; then \
		echo "the view check fails on the planted fault $(1), as it must"; \
	else \
		echo "the view check missed the planted fault $(1) (exit status $$status)"; exit 1; \
	fi
endef

# $(1) is the fault and $(2) the perl program that plants it in a copy of the committed view $(3)
define plant_view
	@mkdir -p $(VIEW_PLANTED_DIR)/$(1)
	@perl -pe $(2) views/$(3) > $(VIEW_PLANTED_DIR)/$(1)/$(3) || { echo "the fault $(1) was not planted"; exit 1; }
endef

check-views-planted:
	$(call require,$(VIEWS) $(addprefix views/,$(COMMITTED_VIEWS)) $(KIT_DIR)/kit.mk)
	@rm -rf $(VIEW_PLANTED_DIR)
	$(call plant_view,moved_arc,$(move_setup_arc),$(TOP)_ss.lib)
	$(call planted_view,moved_arc,1g15,$(VIEW_PLANTED_DIR)/moved_arc,views/$(TOP)_func.sdc,'^FAIL: 1g15 func ss: setup at client_data\[0\] is .* \(\+1[0-9]\.[0-9] ps\)')
	$(call plant_view,flipped_pin,$(flip_direction),$(TOP)_ss.lib)
	$(call planted_view,flipped_pin,1g15,$(VIEW_PLANTED_DIR)/flipped_pin,views/$(TOP)_func.sdc,'^FAIL: pin client_valid is an output in the Liberty 1g15 func ss but an input in the netlist')
	$(call plant_view,outside_source,$(source_signoff),$(TOP)_func.sdc)
	$(call planted_view,outside_source,1g15,views,$(VIEW_PLANTED_DIR)/outside_source/$(TOP)_func.sdc,'^FAIL: 1g15 func ss handed session: reading \S+_func\.sdc calls source on /opt/signoff/sdc\.tcl')
	$(call plant_view,environment_read,$(read_environment),$(TOP)_func.sdc)
	$(call planted_view,environment_read,1g15,views,$(VIEW_PLANTED_DIR)/environment_read/$(TOP)_func.sdc,'^FAIL: 1g15 func ss handed session: reading \S+_func\.sdc reads the environment variable CORE_PERIOD')
	$(call plant_view,other_period,$(other_period),$(GRADE_NAME_1g25)_func.sdc)
	$(call planted_view,other_period,1g25,views,$(VIEW_PLANTED_DIR)/other_period/$(GRADE_NAME_1g25)_func.sdc,'^FAIL: 1g25: \S+_1g25_func\.sdc gives clk a period of $(GRADE_PERIOD_1g15) ps against the grade.s $(GRADE_PERIOD_1g25) ps')
