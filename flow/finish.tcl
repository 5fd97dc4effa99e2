source flow/settings.tcl
set report_dir $build_dir/reports/finish
file mkdir $report_dir
set_thread_count $flow_threads

# libraries at both corners
define_corners ss ff
foreach lib [concat $kit_libs_ss $kit_macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $kit_libs_ff $kit_macro_libs] {
  read_liberty -corner ff $lib
}

# design and constraints
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# fill
# plain fillers only, because decaps placed after routing can break spacing to the wires
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $report_dir/placement.rpt

# router checks
drt::check_drc -output_file $report_dir/drc.rpt
check_antennas -report_file $report_dir/antenna.rpt
report_wire_length -summary
report_wire_length -summary > $report_dir/wire_length.rpt

# database, netlist and constraints
# these come before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v
write_sdc $build_dir/final.sdc

# extraction
# the kit has one set of extraction rules, so the slow and fast corners share one SPEF, and the constraints are read
# again on the annotated wires, where the port budgets take their reference pins. The technology LEF gives
# the power layers M8 and M9 no resistance, so they take the rules' values.
set_layer_rc -layer M8 -resistance $resistance_m8
set_layer_rc -layer M9 -resistance $resistance_m9
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/final.spef
}
read_sdc $::env(SDC_FILE)

# timing on extracted wires
foreach corner {ss ff} {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 1
  report_checks -path_delay max -scenes $corner -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $report_dir/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -sort_by_slack -digits 1 \
    > $report_dir/hold_$corner.rpt
  report_clock_latency -scenes $corner -digits 1 > $report_dir/latency_$corner.rpt
  report_checks -path_delay max -scenes $corner \
    -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"] \
    -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 > $report_dir/gate_enables_$corner.rpt
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1 > $report_dir/slack.rpt
report_tns -max -digits 1 >> $report_dir/slack.rpt
report_worst_slack -min -digits 1 >> $report_dir/slack.rpt
report_tns -min -digits 1 >> $report_dir/slack.rpt

# electrical limits on extracted wires
# the case analysis on scan_en and test_mode is lifted, because a constant net is not timed and its slew would go
# unreported; this comes last, so the timing above is as constrained
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
foreach corner {ss ff} {
  report_check_types -max_slew -max_capacitance -scenes $corner -digits 1
}
