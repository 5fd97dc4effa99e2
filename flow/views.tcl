source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set_thread_count $flow_threads

# one corner per session, so that no other corner's delays leak into the view
switch $corner {
  ss {set libraries $kit_libs_ss}
  ff {set libraries $kit_libs_ff}
  tt {set libraries $kit_libs_tt}
  default {error "corner $corner is not one of ss, ff and tt"}
}
foreach lib [concat $libraries $kit_macro_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb

# constraints without the port drivers
# a driving cell on the clock port would be counted into every arc of the view
set source [open $::env(SDC_FILE)]
set constraints [open $build_dir/views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $build_dir/views.sdc
read_spef $build_dir/final.spef

write_timing_model -library_name ${top}_$corner $build_dir/${top}_$corner.lib
