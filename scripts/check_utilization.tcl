source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0} {
  puts "FAIL: $database has no core area"
  exit 1
}

# cells, taps and macros count, fill and decap do not
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
set counts [dict create cells 0 taps 0 macros 0 fill 0]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILL* [$master getName]]} {
    dict incr counts fill
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set kind taps
  } elseif {[$master isBlock]} {
    set kind macros
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {$used / $core_area}]

puts [format "core %.1f um2: cells %.1f um2 (%d), taps %.1f um2 (%d), macros %.1f um2 (%d), %d fill and decap left out" \
  $core_area [dict get $areas cells] [dict get $counts cells] [dict get $areas taps] [dict get $counts taps] \
  [dict get $areas macros] [dict get $counts macros] [dict get $counts fill]]
puts [format "core_utilization_pct %.1f" [expr {100 * $utilization}]]

if {[info exists ::env(CHECK_UTILIZATION_LIMIT)]} {
  set limit $::env(CHECK_UTILIZATION_LIMIT)
} elseif {[info exists utilization_limit]} {
  set limit $utilization_limit
} else {
  puts "FAIL: the settings give no utilization_limit"
  exit 1
}
if {![string is double -strict $limit] || $limit <= 0 || $limit >= 1} {
  puts "FAIL: the utilization limit '$limit' is not a fraction"
  exit 1
}
puts [format "utilization %.1f%% against %.0f%% at the start, limit %.1f%%" [expr {100 * $utilization}] \
  [expr {100 * $core_utilization}] [expr {100 * $limit}]]

set failed 0
if {$unplaced > 0} {
  puts "FAIL: $unplaced instances are not placed"
  set failed 1
}
if {[dict get $counts cells] == 0 || [dict get $counts macros] == 0} {
  puts "FAIL: no cells or no macros in $database"
  set failed 1
}
if {$utilization > $limit} {
  puts "FAIL: utilization over the limit"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS: utilization"
