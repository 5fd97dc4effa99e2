source flow/settings.tcl
set report_dir $build_dir/reports/route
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
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $kit_rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# global route
global_route -verbose -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup repair on the global routes
# hold waits for the extracted wires, because the global routes put the leaves of the longer clock branches later
# than extraction does and hold buffers placed here came out tens of picoseconds beyond their need
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin

# electrical repair on the global routes
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
read_sdc $::env(SDC_FILE)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner {ss ff} {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# the detailed route is long, so a global route that still misses setup by far stops here
set worst [worst_slack -max]
if {$worst < $route_setup_floor} {
  error [format "setup slack %.1f ps at global route, below %.1f: not routed in detail" $worst $route_setup_floor]
}

# detailed route
detailed_route -output_drc $report_dir/drc.rpt -verbose 1

# repair on extracted wires
# the estimates read long wires short, the memory outputs and the scan_en tree most, so one more round of repair
# runs on the extracted layout and the nets that it changed are routed again
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build_dir/route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/route.spef
}
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin
read_sdc $::env(SDC_FILE)
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
check_antennas -report_file $report_dir/antenna.rpt

write_db $build_dir/route.odb

# timing on extracted wires
# extraction drops the router's patches, so it comes after the database is written. The constraints are read again
# once the wires are annotated, because the port budgets take their reference pins from the arrivals at that moment,
# as the sign-off does.
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build_dir/route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/route.spef
}
read_sdc $::env(SDC_FILE)
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1 > $report_dir/slack.rpt
report_tns -max -digits 1 >> $report_dir/slack.rpt
report_worst_slack -min -digits 1 >> $report_dir/slack.rpt
report_tns -min -digits 1 >> $report_dir/slack.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_dir/setup.rpt
