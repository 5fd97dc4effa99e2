source flow/settings.tcl
set report_dir $build_dir/reports/cts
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
read_db $build_dir/place.odb
read_sdc $::env(SDC_FILE)
source $kit_rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
source flow/scan.tcl

# memory clock pins
# the tree builder would give the memories a tree of their own, clocked well ahead of the registers, so their clock
# pins leave the net while the tree is built and join the register tree afterwards
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
    if {![get_property $pin is_clock]} {
      continue
    }
    lappend memory_clocks $iterm [$net getName]
    $iterm disconnect
  }
}
puts "memory clock pins off the tree: [expr {[llength $memory_clocks] / 2}]"

# clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -max_skew $clock_tree_skew
report_cts -out_file $report_dir/cts.rpt

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -of_objects [get_cells [string map {\\ {}} [$inst getName]]]] 0]
  return [get_property $cell is_buffer]
}

# nets of a tree below a root net, through its buffers, with those that drive registers marked as leaves
proc clock_tree_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      } else {
        set leaf 1
      }
    }
    lappend nets $net $leaf
  }
  return $nets
}

proc pin_of {iterm} {
  return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  return [get_property [pin_of $driver] arrival_max_rise]
}

# tree nets by how near their arrival is to the target, with distance from the point priced in
proc nearest_in_time {candidates target x y} {
  global memory_clock_ps_per_um
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net arrival location
    lassign $location net_x net_y
    set distance [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
    lappend ranked [list [expr {abs($arrival - $target) + $memory_clock_ps_per_um * $distance}] $net]
  }
  return [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
}

proc mean_arrival {iterms} {
  set arrivals [lmap iterm $iterms {get_property [pin_of $iterm] arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / max(1, [llength $arrivals])}]
}

proc register_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      set clock_iterm [$inst findITerm CLK]
      if {[$clock_iterm getNet] ne "NULL" && [clock_root $clock_iterm] eq "clk"} {
        lappend pins $clock_iterm
      }
    }
  }
  return $pins
}

# memories onto the register tree
# a memory clock pin loads as much as 50 register clock pins, so each memory gets a buffer of its own, which stands in
# for a leaf buffer. It is first driven from the tree net whose arrival best matches the inputs of the register leaves.
estimate_parasitics -placement
set memory_pins [dict create]
foreach {iterm root} $memory_clocks {
  dict lappend memory_pins [$iterm getInst] $iterm
  dict set memory_roots [$iterm getInst] $root
}
set tree_of [dict create]
set index 0
dict for {inst iterms} $memory_pins {
  set root [dict get $memory_roots $inst]
  if {![dict exists $tree_of $root]} {
    set nets [clock_tree_nets [$block findNet $root]]
    set leaf_inputs {}
    set sinks {}
    set candidates {}
    foreach {net leaf} $nets {
      if {[$net getFirstOutput] eq "NULL"} {
        continue
      }
      lappend candidates [list $net [driver_arrival $net] [[[$net getFirstOutput] getInst] getLocation]]
      if {!$leaf} {
        continue
      }
      foreach input [[[$net getFirstOutput] getInst] getITerms] {
        if {[$input isInputSignal]} {
          lappend leaf_inputs [driver_arrival [$input getNet]]
        }
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend sinks $load
        }
      }
    }
    set target [expr {[tcl::mathop::+ {*}$leaf_inputs] / [llength $leaf_inputs]}]
    dict set tree_of $root [list $target $candidates $sinks]
  }
  lassign [dict get $tree_of $root] target candidates
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set parent [lindex [nearest_in_time $candidates $target $x $y] 0]
  if {$parent eq ""} {
    error "no net of the $root tree for [$inst getName]"
  }
  set pins {}
  foreach iterm $iterms {
    $iterm connect $parent
    lappend pins [pin_of $iterm]
  }
  insert_buffer -buffer_cell $clock_memory_buffer -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_memory_$index -net_name clknet_memory_$index
  incr index
}
detailed_placement

# memory buffers moved ahead of the registers' mean
# a memory buffer's own delay depends on the wire to its input, so a memory that is off its target tries the nets
# nearest in time, each timed, and keeps the best
estimate_parasitics -placement
dict for {inst iterms} $memory_pins {
  lassign [dict get $tree_of [dict get $memory_roots $inst]] target candidates sinks
  if {![info exists register_mean]} {
    set register_mean [mean_arrival [register_clock_pins $block]]
    set memory_target [expr {$register_mean - $memory_clock_lead}]
  }
  set pin [lindex $iterms 0]
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  foreach input [$buffer getITerms] {
    if {[$input isInputSignal]} {
      set buffer_input $input
    }
  }
  set arrival [get_property [pin_of $pin] arrival_max_rise]
  if {abs($arrival - $memory_target) <= $memory_clock_tolerance} {
    continue
  }
  set stage [expr {$arrival - [get_property [pin_of $buffer_input] arrival_max_rise]}]
  lassign [$pin getAvgXY] found x y
  set best [list [expr {abs($arrival - $memory_target)}] [$buffer_input getNet]]
  foreach net [lrange [nearest_in_time $candidates [expr {$memory_target - $stage}] $x $y] 0 $memory_clock_tries-1] {
    $buffer_input disconnect
    $buffer_input connect $net
    estimate_parasitics -placement
    set error [expr {abs([get_property [pin_of $pin] arrival_max_rise] - $memory_target)}]
    if {$error < [lindex $best 0]} {
      set best [list $error $net]
    }
  }
  $buffer_input disconnect
  $buffer_input connect [lindex $best 1]
}
estimate_parasitics -placement
dict for {inst iterms} $memory_pins {
  puts [format "%s: clock at %.1f ps, register mean %.1f ps, target %.1f ps" [$inst getName] \
    [get_property [pin_of [lindex $iterms 0]] arrival_max_rise] $register_mean $memory_target]
}

# scan chains along the clock tree
# chains stitched by location change clock leaf at over a third of their links, and the hold repair buffers most
# shift paths between leaves that part high in the tree, so the chains are stitched again in the tree's order
restitch_scan_chains $block $scan_chains $scan_chain_limit $scan_pclk_chain $sync_first_pattern \
  $report_dir/scan_chains.rpt

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency -digits 1 > $report_dir/tree.rpt

# setup repair at both corners
# hold is repaired on extracted wires in the routing stage, because the placement estimates put the port and memory
# paths' clocks apart by other amounts than extraction does, and hold buffers placed here cost setup and came out
# beyond their need
repair_timing -setup -setup_margin $setup_margin

# electrical repair
# timing repair also resizes and rebuffers the scan_en tree, which it does not time, so the limits are repaired
# after it with the case analysis lifted
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin
read_sdc $::env(SDC_FILE)

# latest gated branches
# the tree builder balances a branch behind a clock gate coarsely, and the latest registers sit behind a few gates
# whose branches are deep. Such a gate tries the tree nets nearby that are driven earlier than its own, each timed,
# and keeps the one that brings the latest register in most without moving the earliest; a net takes one moved
# gate, so that its own loads keep their time.
proc register_span {register_clocks} {
  set arrivals [lmap iterm $register_clocks {list $iterm [get_property [pin_of $iterm] arrival_max_rise]}]
  set arrivals [lsort -real -decreasing -index 1 $arrivals]
  return [list [lindex $arrivals end 1] [lindex $arrivals 0 1] $arrivals]
}

proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[regexp {^ICG} [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![is_buffer $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

estimate_parasitics -placement
set register_clocks [register_clock_pins $block]
set tree_nets {}
foreach {net leaf} [clock_tree_nets [$block findNet clk]] {
  if {[$net getFirstOutput] ne "NULL"} {
    lappend tree_nets [list $net [driver_arrival $net] [[[$net getFirstOutput] getInst] getLocation]]
  }
}
lassign [register_span $register_clocks] first_low first_high
set settled {}
set taken {}
set moved_gates 0
for {set round 0} {$round < $gate_clock_rounds} {incr round} {
  lassign [register_span $register_clocks] low high arrivals
  set gate ""
  foreach entry $arrivals {
    set gate [gate_of [lindex $entry 0]]
    if {$gate eq "" || [lsearch -exact $settled $gate] < 0} {
      break
    }
  }
  if {$gate eq ""} {
    break
  }
  lappend settled $gate
  set clock_iterm [$gate findITerm CLK]
  set net [$clock_iterm getNet]
  if {[lsearch -exact -index 0 $tree_nets $net] < 0} {
    continue
  }
  set branch {}
  foreach entry $arrivals {
    if {[gate_of [lindex $entry 0]] eq $gate} {
      lappend branch [lindex $entry 0]
    }
  }
  set branch_high [get_property [pin_of [lindex $branch 0]] arrival_max_rise]
  set driven_now [driver_arrival $net]
  lassign [$gate getLocation] x y
  set ranked {}
  foreach candidate $tree_nets {
    lassign $candidate other driven location
    lassign $location other_x other_y
    set distance [ord::dbu_to_microns [expr {abs($other_x - $x) + abs($other_y - $y)}]]
    if {$other eq $net || $driven >= $driven_now || $distance > $gate_clock_reach || [lsearch -exact $taken $other] >= 0} {
      continue
    }
    set wanted [expr {$driven_now - ($branch_high - ($low + $high) / 2.0)}]
    lappend ranked [list [expr {abs($driven - $wanted) + $memory_clock_ps_per_um * $distance}] $other]
  }
  set best [list $branch_high $net]
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 $gate_clock_tries-1] {
    set other [lindex $candidate 1]
    $clock_iterm disconnect
    $clock_iterm connect $other
    estimate_parasitics -placement
    set new_branch_high [tcl::mathfunc::max {*}[lmap iterm $branch {get_property [pin_of $iterm] arrival_max_rise}]]
    set new_branch_low [tcl::mathfunc::min {*}[lmap iterm $branch {get_property [pin_of $iterm] arrival_max_rise}]]
    if {$new_branch_high < [lindex $best 0] - 1.0 && $new_branch_low >= $low} {
      set best [list $new_branch_high $other]
    }
  }
  $clock_iterm disconnect
  $clock_iterm connect [lindex $best 1]
  if {[lindex $best 1] ne $net} {
    lappend taken [lindex $best 1]
    incr moved_gates
  }
}
estimate_parasitics -placement
lassign [register_span $register_clocks] low high
puts [format "latest gated branches: %d gates moved in %d rounds; registers %.1f to %.1f ps before, %.1f to %.1f ps after" \
  $moved_gates $round $first_low $first_high $low $high]

detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
foreach corner {ss ff} {
  report_clock_latency -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1 > $report_dir/latency_$corner.rpt
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 1
}
report_clock_skew -digits 1 > $report_dir/skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/skew.rpt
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
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/hold.rpt
report_checks -path_delay max -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"] \
  -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 > $report_dir/gate_enables.rpt

write_db $build_dir/cts.odb
