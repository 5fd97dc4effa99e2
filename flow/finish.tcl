source flow/settings.tcl
set report_dir $build_dir/reports/finish
file mkdir $report_dir
set_thread_count $flow_threads

# libraries of both corners, which the timing scenes below take apart
foreach lib [concat $kit_libs_ss $kit_libs_ff $kit_macro_libs] {
  read_liberty $lib
}

# design
read_db $build_dir/eco.odb
set ::clock_tree_built 1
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

# database and netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v

# extraction
# the router's own extraction gave 7% more capacitance than the sign-off's on the same layout, most of it on short
# nets, and read hold at the fast corner 2 to 8 ps better on the worst ends (run 28). So the DEF goes to OpenROAD's
# extractor with the kit's rules and via resistances, as the sign-off does. The kit has one set of rules, so every
# corner takes the same SPEF.
set stream [open $kit_rc_script]
set vias [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $stream]]
close $stream
set script $build_dir/logs/extract_final.tcl
set stream [open $script w]
foreach lef [concat [list $kit_tech_lef] $kit_cell_lefs $kit_macro_lefs] {
  puts $stream [list read_lef $lef]
}
puts $stream [list read_def $build_dir/final.def]
foreach {match layer resistance} $vias {
  puts $stream "\[\[ord::get_db_tech\] findLayer $layer\] setResistance [expr {$resistance * 1000.0}]"
}
puts $stream "define_process_corner -ext_model_index 0 X"
puts $stream [list extract_parasitics -ext_model_file $kit_rcx_rules]
puts $stream [list write_spef $build_dir/final.spef]
close $stream
exec openroad -no_init -no_splash -exit -threads $flow_threads $script > $build_dir/logs/extract_final.log 2>@1

# timing scenes
# hold at the fast corner in each mode, setup at the slow one. The constraints are read on the annotated wires, and
# both modes' before the slow scene exists, because a port budget takes its reference pin from the register arrivals
# of every scene that has clocks at that moment, and the sign-off times one corner a session. A scene gets only
# the parasitics read after it is defined.
set_mode func
define_scene ff -mode func -liberty [concat $kit_libs_ff $kit_macro_libs]
set_mode shift
define_scene ff_shift -mode shift -liberty [concat $kit_libs_ff $kit_macro_libs]
read_spef $build_dir/final.spef
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $hold_shift_sdc
define_scene ss -mode func -liberty [concat $kit_libs_ss $kit_macro_libs]
read_spef $build_dir/final.spef
set_mode func
write_sdc $build_dir/final.sdc

# timing on extracted wires
foreach scene {ss ff ff_shift} {
  report_checks -path_delay min_max -scenes $scene -group_path_count 1 -format end -digits 1
  report_checks -path_delay max -scenes $scene -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $report_dir/setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 20 -sort_by_slack -digits 1 \
    > $report_dir/hold_$scene.rpt
}
foreach scene {ss ff} {
  report_clock_latency -scenes $scene -digits 1 > $report_dir/latency_$scene.rpt
  report_checks -path_delay max -scenes $scene \
    -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"] \
    -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 > $report_dir/gate_enables_$scene.rpt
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
# the case analysis on scan_en and test_mode is lifted in the functional mode, because a constant net is not timed
# and its slew would go unreported; this comes last, so the timing above is as constrained
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
foreach scene {ss ff} {
  report_check_types -max_slew -max_capacitance -scenes $scene -digits 1
}
