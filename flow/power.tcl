source flow/settings.tcl
set report_dir $build_dir/reports/power
file mkdir $report_dir
set_thread_count $flow_threads

# libraries at the slow and typical corners
define_corners ss tt
foreach lib [concat $kit_libs_ss $kit_macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $kit_libs_tt $kit_macro_libs] {
  read_liberty -corner tt $lib
}

# design and its extracted wires
set database [expr {[info exists ::env(POWER_DB)] ? $::env(POWER_DB) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : "$build_dir/final.spef"}]
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {ss tt} {
  read_spef -corner $corner $parasitics
}

# activity
# no workload is read here: every input toggles 0.1 times a clock period at a duty of 0.5 and the timer carries
# that through the logic, so the dynamic figures only compare layouts with one another
set_power_activity -input -activity 0.1 -duty 0.5

# power by group at each corner
# standard cells are the sequential, combinational and clock groups, the clock group being the tree's buffers and
# clock gates; the memories are the macro group, whose only view is typical
set lines [list "power of $database with $parasitics, input activity 0.1 a clock period" ""]
lappend lines [format "%-8s %-14s %12s %12s %12s %12s" corner group "internal mW" "switching mW" "leakage uW" "total mW"]
foreach corner {ss tt} {
  report_power -corner $corner -digits 4 > $report_dir/power_$corner.rpt
  set groups [dict create]
  set stream [open $report_dir/power_$corner.rpt]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
        -> group internal switching leakage total]} {
      dict set groups $group [list $internal $switching $leakage $total]
    }
  }
  close $stream
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $group]} {
      error "report_power at $corner has no $group line"
    }
  }
  set cells {0 0 0 0}
  foreach group {Sequential Combinational Clock} {
    set cells [lmap sum $cells value [dict get $groups $group] {expr {$sum + $value}}]
  }
  dict set groups "standard cells" $cells
  foreach group {Sequential Combinational Clock "standard cells" Macro Total} {
    lassign [dict get $groups $group] internal switching leakage total
    lappend lines [format "%-8s %-14s %12.3f %12.3f %12.2f %12.3f" $corner [string tolower $group] \
      [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e6}] [expr {$total * 1e3}]]
  }
}

set stream [open $report_dir/summary.rpt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
