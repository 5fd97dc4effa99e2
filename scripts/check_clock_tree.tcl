source flow/settings.tcl
set corner $::env(CHECK_CORNER)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build_dir/final.spef"}]
set clock_name clk

# one corner per session
switch $corner {
  ss {set libraries $kit_libs_ss}
  tt {set libraries $kit_libs_tt}
  ff {set libraries $kit_libs_ff}
  default {error "corner $corner is not one of ss, tt and ff"}
}
foreach lib [concat $libraries $kit_macro_libs] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# a placed database can be judged on estimated wires, but only when asked for by name
if {$parasitics eq "placement"} {
  source $kit_rc_script
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  if {![file exists $parasitics]} {
    puts "FAIL: no parasitics $parasitics"
    exit 1
  }
  read_spef $parasitics
}

# latency of the tree itself, without the analysis derates
unset_timing_derate

# sinks: every clock pin that the clock port reaches through buffers, inverters and clock gates
set block [ord::get_db_block]
set sinks {}
set kinds [dict create register 0 gate 0 memory 0]
set unknown {}
set pending [list [[$block findBTerm $clock_name] getNet]]
set seen [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin_name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    set cell [get_lib_cells -of_objects [get_cells [string map {\\ {}} [$inst getName]]]]
    if {[[$inst getMaster] isBlock]} {
      lappend sinks [list $pin_name memory]
      dict incr kinds memory
    } elseif {[get_property $cell is_clock_gate]} {
      lappend sinks [list $pin_name gate]
      dict incr kinds gate
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[get_property $cell is_sequential]} {
      lappend sinks [list $pin_name register]
      dict incr kinds register
    } else {
      lappend unknown $pin_name
    }
  }
}

# rising-edge latency at each sink
set latencies {}
set ranges [dict create]
foreach sink $sinks {
  lassign $sink name kind
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e6} {
    puts "FAIL: $name has no clock arrival ($arrival)"
    exit 1
  }
  lappend latencies [list $name $arrival]
  if {![dict exists $ranges $kind]} {
    dict set ranges $kind [list $arrival $arrival]
  }
  lassign [dict get $ranges $kind] low high
  dict set ranges $kind [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
}
# a clock gate drives a tree of its own, so its clock pin comes early by design: gates count for the insertion
# delay, and the skew is taken over the registers and memories that end the tree
set latencies [lsort -real -index 1 $latencies]
set insertion [lindex $latencies end 1]
set ends {}
foreach kind {register memory} {
  if {[dict exists $ranges $kind]} {
    lappend ends {*}[dict get $ranges $kind]
  }
}
set skew [expr {[tcl::mathfunc::max {*}$ends] - [tcl::mathfunc::min {*}$ends]}]

puts [format "clock tree %s at %s: %d sinks (%d registers, %d gates, %d memory pins), parasitics %s" $clock_name $corner \
  [llength $sinks] [dict get $kinds register] [dict get $kinds gate] [dict get $kinds memory] $parasitics]
dict for {kind range} $ranges {
  puts [format "  %-8s %7.1f to %7.1f ps" $kind {*}$range]
}
foreach entry [lrange $latencies 0 4] {
  puts [format "  early %7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}
foreach entry [lrange $latencies end-4 end] {
  puts [format "  late  %7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts [format "insertion %.1f ps (limit %s), skew %.1f ps (limit %s)" $insertion $clock_insertion_limit $skew $clock_skew_limit]

set failed 0
if {[llength $unknown] > 0} {
  puts "FAIL: the clock reaches [llength $unknown] pins of other cells, first [lindex $unknown 0]"
  set failed 1
}
if {[dict get $kinds register] == 0 || [dict get $kinds memory] == 0} {
  puts "FAIL: the clock reaches no register or no memory"
  set failed 1
}
if {$insertion > $clock_insertion_limit} {
  puts "FAIL: insertion delay over the limit at $corner"
  set failed 1
}
if {$skew > $clock_skew_limit} {
  puts "FAIL: skew over the limit at $corner"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS: clock tree $clock_name at $corner"
