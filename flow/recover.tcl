source flow/settings.tcl
set report_dir $build_dir/reports/recover
file mkdir $report_dir
set_thread_count $flow_threads

# slow corner alone
# a session with both corners puts the port budgets' clock reference 8.6 ps early at the slow corner (307.2 against
# 315.8 ps on the 1.0 layout), which the sign-off's one-corner sessions do not, so port paths would show slack that
# they lack
foreach lib [concat $kit_libs_ss $kit_macro_libs] {
  read_liberty $lib
}

# routed design and its extracted wires
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $build_dir/route.spef
set block [ord::get_db_block]

proc cell_leakage {report} {
  set stream [open $report]
  set leakage 0.0
  foreach line [split [read $stream] \n] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+(\S+)} $line -> group value]} {
      set leakage [expr {$leakage + $value}]
    }
  }
  close $stream
  return [expr {$leakage * 1e6}]
}

proc setup_slack_through {name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

report_power -digits 4 > $report_dir/power_ss_before.rpt
set figures_before [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
  [cell_leakage $report_dir/power_ss_before.rpt]]

# candidates
# an LVT cell whose RVT twin exists, that neither drives nor loads a clock net and whose paths all have the margin
# in hand. The clock tree and the registers keep their threshold voltage, because a twin's clock pin loads the tree
# differently and would move the arrivals that every path counts from.
lassign $vt_swap_suffixes low_vt regular_vt
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *$low_vt $master] || [$inst isDoNotTouch]} {
    continue
  }
  set twin [string range $master 0 end-[string length $low_vt]]$regular_vt
  if {[get_lib_cells -quiet */$twin] eq ""} {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  set slack [setup_slack_through [$inst getName]]
  if {!$on_clock && $slack >= $recovery_setup_margin} {
    lappend candidates [list [$inst getName] $slack $master $twin]
  }
}

# threshold voltage swaps
# one cell at a time from the most slack down; a swap stays only where every path through the cell keeps the margin
# and the worst path of the block stays at or above where it started or the margin
set floor [expr {min([lindex $figures_before 0], $recovery_setup_margin)}]
set swapped {}
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  lassign $candidate name slack master twin
  replace_cell [get_cells $name] $twin
  if {[setup_slack_through $name] < $recovery_setup_margin || [worst_slack -max] < $floor} {
    replace_cell [get_cells $name] $master
  } else {
    lappend swapped [list $name $master $twin]
  }
}

# a swap also changes the load on its drivers, so swaps on the cells of a path that ended under the margin, and on
# the other loads of its nets, are taken back
set swapped_names [dict create]
foreach entry $swapped {
  dict set swapped_names [lindex $entry 0] [lindex $entry 1]
}
set restored 0
while {[worst_slack -max] < $floor} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] {
      lappend names [get_full_name $cell]
    }
  }
  set found 0
  foreach name $names {
    if {[dict exists $swapped_names $name]} {
      replace_cell [get_cells $name] [dict get $swapped_names $name]
      dict unset swapped_names $name
      incr restored
      set found 1
    }
  }
  if {!$found} {
    break
  }
}
set swapped [lmap entry $swapped {expr {[dict exists $swapped_names [lindex $entry 0]] ? $entry : [continue]}}]
puts "swaps taken back on paths under the margin: $restored"

report_power -digits 4 > $report_dir/power_ss_after.rpt
set figures_after [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
  [cell_leakage $report_dir/power_ss_after.rpt]]

# the worst path may not end below where it started or the margin
if {[lindex $figures_after 0] < $floor} {
  error [format "setup slack %.3f ps after the recovery, below %.3f ps" [lindex $figures_after 0] $floor]
}

# the twins keep every footprint and pin, so the wires stay as routed and the routing stage's extraction still holds
write_db $build_dir/recover.odb

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1 > $report_dir/slack.rpt
report_tns -max -digits 1 >> $report_dir/slack.rpt
report_worst_slack -min -digits 1 >> $report_dir/slack.rpt
report_tns -min -digits 1 >> $report_dir/slack.rpt

# change list
set stream [open $report_dir/changes.rpt w]
puts $stream "leakage recovery on $build_dir/route.odb at the slow corner, margin $recovery_setup_margin ps"
puts $stream ""
puts $stream [format "%-32s %10s %10s" "" before after]
foreach label {"setup slack ss (ps)" "setup tns ss (ps)" "hold slack ss (ps)" "cell leakage ss (uW)"} \
    before $figures_before after $figures_after {
  puts $stream [format "%-32s %10.1f %10.1f" $label $before $after]
}
puts $stream ""
puts $stream "candidates [llength $candidates]"
puts $stream "swapped [llength $swapped]"
foreach entry [lsort -index 0 $swapped] {
  lassign $entry name master twin
  puts $stream "  $name $master -> $twin"
}
close $stream
