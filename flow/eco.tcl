source flow/settings.tcl
set report_dir $build_dir/reports/eco
file mkdir $report_dir
set_thread_count $flow_threads

# libraries of both corners, which the timing scenes below take apart
foreach lib [concat $kit_libs_ss $kit_libs_ff $kit_macro_libs] {
  read_liberty $lib
}

# routed design after the leakage recovery
read_db $build_dir/recover.odb
set ::clock_tree_built 1
source $kit_rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# parasitics by the sign-off's extractor
# the router's own extraction gave 7% more capacitance than the sign-off's on the same layout, most of it on short
# nets, and read hold at the fast corner 2 to 8 ps better on the worst ends (run 28). So the layout goes out as DEF
# to OpenROAD's extractor with the kit's rules and via resistances, as the sign-off does.
proc signoff_parasitics {name} {
  global build_dir flow_threads kit_tech_lef kit_cell_lefs kit_macro_lefs kit_rc_script kit_rcx_rules
  write_def $build_dir/$name.def
  set stream [open $kit_rc_script]
  set vias [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $stream]]
  close $stream
  set script $build_dir/logs/extract_$name.tcl
  set stream [open $script w]
  foreach lef [concat [list $kit_tech_lef] $kit_cell_lefs $kit_macro_lefs] {
    puts $stream [list read_lef $lef]
  }
  puts $stream [list read_def $build_dir/$name.def]
  foreach {match layer resistance} $vias {
    puts $stream "\[\[ord::get_db_tech\] findLayer $layer\] setResistance [expr {$resistance * 1000.0}]"
  }
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream [list extract_parasitics -ext_model_file $kit_rcx_rules]
  puts $stream [list write_spef $build_dir/$name.spef]
  close $stream
  exec openroad -no_init -no_splash -exit -threads $flow_threads $script > $build_dir/logs/extract_$name.log 2>@1
  return $build_dir/$name.spef
}

# timing scenes
# hold at the fast corner in each mode, setup and the electrical limits at the slow one. Both modes' constraints are
# read before the slow scene exists, because a port budget takes its reference pin from the register arrivals of
# every scene that has clocks at that moment, and the sign-off times one corner a session. A scene gets only
# the parasitics read after it is defined.
set_mode func
define_scene ff -mode func -liberty [concat $kit_libs_ff $kit_macro_libs]
set_mode shift
define_scene ff_shift -mode shift -liberty [concat $kit_libs_ff $kit_macro_libs]
read_spef [signoff_parasitics recover]
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $hold_shift_sdc
define_scene ss -mode func -liberty [concat $kit_libs_ss $kit_macro_libs]
read_spef $build_dir/recover.spef
set_mode func

# setup at the slow corner, hold at the fast one in both modes, and the electrical limits with scan_en and test_mode
# free, as the finishing stage counts them. The case analysis comes back by command rather than by reading the
# constraints again, which would take the reference pins from the slow scene's arrivals too.
proc eco_figures {} {
  set figures [list [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] \
    [worst_slack -min -scene ff] [total_negative_slack -min -scene ff] \
    [worst_slack -min -scene ff_shift] [total_negative_slack -min -scene ff_shift]]
  unset_case_analysis [get_ports {scan_en test_mode}]
  lappend figures [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $figures
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc pin_of {iterm} {
  return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc is_signal {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set data {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return [list [$wire length] [zlib crc32 $data]]
}

# late memory clocks
# the tree stage hangs each memory buffer from a tree net chosen on placement estimates, which put the map memories'
# clock pins up to 20 ps off their routed arrival (run 37), so a memory can end up as the latest sink and set the
# skew. Such a memory's buffer moves to the tree net with a pin within reach whose arrival, with the wire to the
# buffer and the quickest memory buffer stage, brings the memory nearest the registers' mean less the lead, and
# inside the registers' spread. The two nets are routed again and the layout extracted before the repair.
proc lib_cell_of {inst} {
  return [lindex [get_lib_cells -of_objects [get_cells [string map {\\ {}} [$inst getName]]]] 0]
}

proc arrival_of {iterm} {
  return [get_property [pin_of $iterm] arrival_max_rise]
}

proc distance_of {iterm x y} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  return [ord::dbu_to_microns [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
}

set tree_nets {}
set register_pins {}
set memory_pins {}
set pending [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net gated
  set memory_net 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend memory_pins $iterm
      set memory_net 1
      continue
    }
    set cell [lib_cell_of $inst]
    set gate [get_property $cell is_clock_gate]
    if {$gate || [get_property $cell is_buffer]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$gated || $gate}]]
        }
      }
    } elseif {[get_property $cell is_sequential]} {
      lappend register_pins $iterm
    }
  }
  if {!$gated && !$memory_net && [$net getFirstOutput] ne "NULL"} {
    lappend tree_nets $net
  }
}

set register_arrivals [lmap iterm $register_pins {arrival_of $iterm}]
set earliest [tcl::mathfunc::min {*}$register_arrivals]
set latest [tcl::mathfunc::max {*}$register_arrivals]
set memory_target [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals] - $memory_clock_lead}]
set memory_stages {}
foreach pin $memory_pins {
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  lappend memory_stages [expr {[arrival_of $pin] - [arrival_of [$buffer findITerm A]]}]
}
set quickest_stage [tcl::mathfunc::min {*}$memory_stages]

set clock_moves {}
foreach pin $memory_pins {
  set late [arrival_of $pin]
  if {$late <= $latest} {
    continue
  }
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  set input [$buffer findITerm A]
  set parent [$input getNet]
  lassign [$input getAvgXY] found x y
  set best {}
  foreach net $tree_nets {
    if {$net eq $parent} {
      continue
    }
    set nearest {}
    foreach iterm [$net getITerms] {
      set distance [distance_of $iterm $x $y]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $iterm]
      }
    }
    lassign $nearest distance iterm
    if {$distance > $memory_clock_reach} {
      continue
    }
    set estimate [expr {[arrival_of $iterm] + $memory_clock_ps_per_um * $distance + $quickest_stage}]
    if {$estimate < $earliest + $memory_clock_tolerance || $estimate > $latest - $memory_clock_tolerance} {
      continue
    }
    set score [expr {abs($estimate - $memory_target) + $memory_clock_ps_per_um * $distance}]
    if {$best eq {} || $score < [lindex $best 0]} {
      set best [list $score $net $estimate $distance]
    }
  }
  lappend clock_moves [list $pin $input $parent $late {*}[lrange $best 1 end]]
}

set stream [open $report_dir/memory_clocks.rpt w]
puts $stream [format "register clock pins %d, %.1f to %.1f ps at the slow corner, memory target %.1f ps" \
  [llength $register_pins] $earliest $latest $memory_target]
set moved_nets {}
if {[llength $clock_moves] > 0} {
  global_route -start_incremental
  foreach move $clock_moves {
    lassign $move pin input parent late net estimate distance
    if {$net eq ""} {
      puts $stream [format "%s at %.1f ps: no tree net within reach keeps it inside the registers' spread" \
        [[$pin getInst] getName] $late]
      continue
    }
    $input disconnect
    $input connect $net
    lappend moved_nets $parent $net
  }
  foreach net $moved_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {[llength $moved_nets] > 0} {
    detailed_route -output_drc $report_dir/drc_clocks.rpt -verbose 1
    read_spef [signoff_parasitics clocks]
  }
  foreach move $clock_moves {
    lassign $move pin input parent late net estimate distance
    if {$net ne ""} {
      puts $stream [format "%s at %.1f ps: buffer %s from %s to %s (pin %.1f um away), estimate %.1f ps, routed %.1f ps" \
        [[$pin getInst] getName] $late [[$input getInst] getName] [$parent getName] [$net getName] $distance \
        $estimate [arrival_of $pin]]
    }
  }
} else {
  puts $stream "no memory clock pin later than the registers"
}
close $stream

set figures_before [eco_figures]

# layout before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
set wires_before [dict create]
foreach net [$block getNets] {
  if {[is_signal $net]} {
    dict set nets_before [$net getName] [net_pins $net]
    dict set wires_before [$net getName] [wire_print $net]
  }
}

# repair on extracted wires
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $routed_setup_margin

# hold buffers beyond their need
# the routing stage's hold repair pads some paths by more than the sign-off needs, so a hold buffer comes out where
# the worst hold slack behind it in either mode, less its own delay at the fast corner, keeps the margin and a little
# for the rerouted net. This comes after the setup repair, whose resizing can take hold below the margin and set off
# a hold repair that pads far past it. A buffer stays where its driver, which takes over the loads, has less setup
# slack than the setup repair keeps.
set hold_buffers_removed 0
set hold_buffers_kept_for_setup 0
foreach name [lsort -dictionary [lmap inst [$block getInsts] \
  {expr {[regexp $hold_buffer_pattern [$inst getName]] ? [$inst getName] : [continue]}}]] {
  set inst [$block findInst $name]
  set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set source [$input getNet]
  set sink [$output getNet]
  if {[llength [$sink getBTerms]] > 0 || [$sink isDoNotTouch] || [$source isDoNotTouch]} {
    continue
  }
  set delay [expr {max([get_property [pin_of $output] arrival_min_rise] - [get_property [pin_of $input] arrival_min_rise], \
    [get_property [pin_of $output] arrival_min_fall] - [get_property [pin_of $input] arrival_min_fall])}]
  set slack [get_property [pin_of $output] slack_min]
  if {![string is double -strict $slack] || $slack - $delay < $eco_hold_margin + $hold_removal_guard} {
    continue
  }
  set driver [$source getFirstOutput]
  if {$driver ne "NULL" && [get_property [pin_of $driver] slack_max] < $routed_setup_margin} {
    continue
  }
  set loads [lmap load [$sink getITerms] {expr {$load ne $output ? $load : [continue]}}]
  foreach load $loads {
    $load disconnect
    $load connect $source
  }
  # the driver takes over the buffer's loads, which slowed a path through it by 12 ps below the margin on the 800 ps
  # layout, so the loads go back where the driver's setup slack falls under the margin with them
  if {$driver ne "NULL" && [get_property [pin_of $driver] slack_max] < $routed_setup_margin} {
    foreach load $loads {
      $load disconnect
      $load connect $sink
    }
    incr hold_buffers_kept_for_setup
    continue
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $sink
  incr hold_buffers_removed
}
puts "hold buffers removed: $hold_buffers_removed, kept for the setup of their driver: $hold_buffers_kept_for_setup"

# hold in both modes
# the repair also pads ends that meet the margin narrowly, so it runs only where an end falls short of it, and a
# layout that keeps the margin is left as it is
if {[worst_slack -min] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# changes
# cells that the repair left as they were are locked, so that legalization moves only the new and resized ones
set inserted {}
set resized {}
set moved {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    lappend inserted $name
    continue
  }
  lassign [dict get $cells_before $name] old_master location orient
  if {$master ne $old_master} {
    lappend resized [list $name $old_master]
  } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed {}
dict for {name cell} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed [list $name [lindex $cell 0]]
  }
}

# legalization
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/placement.rpt

# nets whose pins changed or moved lose their wires
set touched [dict create]
foreach name [concat $inserted [lmap entry $resized {lindex $entry 0}] $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [is_signal $net]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![is_signal $net]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# incremental route
global_route -end_incremental
foreach net [$block getNets] {
  if {[is_signal $net] && [$net getWire] eq "NULL" && [llength [net_pins $net]] > 1} {
    dict set touched [$net getName] 1
  }
}
set rerouted [lsort [dict keys $touched]]
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
check_antennas -report_file $report_dir/antenna.rpt

# the router also moves wires of untouched nets to make way
set made_way {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[is_signal $net] && ![dict exists $touched $name] && [dict exists $wires_before $name] \
      && [dict get $wires_before $name] ne [wire_print $net]} {
    lappend made_way $name
  }
}

write_db $build_dir/eco.odb

# timing on extracted wires
# the reference pins stay those of the first extraction. Only the memory buffer moves above change the tree, and the
# finishing stage reads the constraints again.
read_spef [signoff_parasitics eco]
set figures_after [eco_figures]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1 > $report_dir/slack.rpt
report_tns -max -digits 1 >> $report_dir/slack.rpt
report_worst_slack -min -digits 1 >> $report_dir/slack.rpt
report_tns -min -digits 1 >> $report_dir/slack.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_dir/setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/hold.rpt
report_checks -path_delay min -scenes ff_shift -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/hold_shift.rpt

# change list
set stream [open $report_dir/changes.rpt w]
puts $stream "eco on $build_dir/recover.odb"
puts $stream ""
puts $stream [format "%-28s %10s %10s" "" before after]
foreach label {"setup slack ss (ps)" "setup tns ss (ps)" "hold slack ff func (ps)" "hold tns ff func (ps)" \
    "hold slack ff shift (ps)" "hold tns ff shift (ps)"} before [lrange $figures_before 0 5] \
    after [lrange $figures_after 0 5] {
  puts $stream [format "%-28s %10.1f %10.1f" $label $before $after]
}
foreach label {"slew violations" "capacitance violations"} before [lrange $figures_before 6 7] \
    after [lrange $figures_after 6 7] {
  puts $stream [format "%-28s %10d %10d" $label $before $after]
}
puts $stream ""
if {[llength $inserted] + [llength $resized] + [llength $removed] + [llength $moved] + [llength $rerouted] \
    + [llength $made_way] == 0} {
  puts $stream "no changes"
} else {
  puts $stream "inserted [llength $inserted]"
  foreach name [lsort $inserted] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $stream [format "  %s %s (%.3f %.3f)" $name [[$inst getMaster] getName] [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y]]
  }
  puts $stream "resized [llength $resized]"
  foreach entry [lsort -index 0 $resized] {
    lassign $entry name old_master
    puts $stream "  $name $old_master -> [[[$block findInst $name] getMaster] getName]"
  }
  puts $stream "removed [llength $removed]"
  foreach entry [lsort -index 0 $removed] {
    puts $stream "  [lindex $entry 0] [lindex $entry 1]"
  }
  puts $stream "moved by the repair [llength $moved]"
  foreach name [lsort $moved] {
    puts $stream "  $name"
  }
  puts $stream "rerouted nets [llength $rerouted]"
  foreach name $rerouted {
    puts $stream "  $name"
  }
  puts $stream "nets whose wires moved to make way [llength $made_way]"
  foreach name [lsort $made_way] {
    puts $stream "  $name"
  }
}
close $stream
