source flow/settings.tcl
set report_dir $build_dir/reports/floorplan
file mkdir $report_dir
set_thread_count $flow_threads

# libraries
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $kit_libs_ss $kit_macro_libs] {
  read_liberty $lib
}

# netlist
read_verilog $build_dir/synth.v
link_design $top
set block [ord::get_db_block]

# scan flops
# the swap comes before the outline is sized, so that the scan flops' larger area counts in the utilization
source flow/scan.tcl
swap_scan_flops $block $scan_twins [$block findNet scan_en] $report_dir/scan_swap.rpt
connect_gate_test_enables $block [$block findNet scan_en] $report_dir/gate_test_enables.rpt

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $frozen_core_size] == 2} {
  lassign $frozen_core_size core_width core_height
} else {
  set core_total [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_height [expr {sqrt($core_total / $core_aspect)}]
  set core_width [expr {$core_height * $core_aspect}]
}
set core_width [expr {ceil($core_width / $placement_grid_x) * $placement_grid_x}]
set core_height [expr {ceil($core_height / $placement_grid_y) * $placement_grid_y}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_tracks_script
puts [format "outline: die %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
  $die_width $die_height $cell_area $macro_area]

# macros, pins and taps
source flow/macros.tcl
source flow/pins.tcl
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source flow/pdn.tcl

# reports
report_design_area
report_design_area > $report_dir/area.rpt
write_db $build_dir/floorplan.odb
