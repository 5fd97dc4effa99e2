set build_dir $::env(BUILD_DIR)
set_thread_count $::env(FLOW_THREADS)

# libraries
source $::env(KIT_DIR)/kit.tcl
read_liberty {*}$kit_libs_ss
read_liberty {*}$kit_macro_libs
read_lef -tech $kit_tech_lef
read_lef -library {*}$kit_cell_lefs {*}$kit_macro_lefs

# cells kept out of the netlist
# scan flops come in after the floorplan, and every flop must have a scan twin there, so DFFHQx4, DFFLQx4 and the
# asynchronous set/reset flop are barred
set_dont_use {SDF* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx*}
set_dont_use -quiet {*x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# design rules
# registers keep their names and values so that the sign-off and equivalence checks pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# synthesis cuts paths at a case-analysis pin but does not carry its constant forward, so the test-mode reset bypass
# would look like a timed path from the reset pins. No mode times that path (func holds test_mode low and shift holds
# the resets), so the reset pins are cut here, in synthesis only.
set_false_path -from [get_ports {rst_n presetn}]

# the test-mode reset gates stay as written, so that test_mode = 0 holds their outputs constant in the layout
set_dont_touch [get_cells -hierarchical *_test_reset]

# clock gates for the enable registers
# the gates go only where the source has no gate of its own, because a second gate behind an instantiated one gains
# nothing and adds a gate delay to those registers' clock; the test enable is joined to scan_en after the floorplan.
# The map's slice data keeps its multiplexers, because its enable is high in every cycle while the line takes words,
# so its gates would never close on the workload. The output register keeps them too, because its enable comes from
# line_ready late in the cycle, and a gate needs it a gate setup ahead of an early gate clock.
set_clock_gating -cells ICGx1_ASAP7_75t_R -not_behind_gates \
  -except {u_map.slice_data* u_output.line_data* u_output.line_mf_start* u_output.line_map_switch*}

synthesize -stages $build_dir/synth_stages
write_hints $build_dir/synth_hints
report_results
report_cell_usage
write_netlist $build_dir/synth.v
