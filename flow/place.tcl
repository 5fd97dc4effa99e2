source flow/settings.tcl
set report_dir $build_dir/reports/place
file mkdir $report_dir
set_thread_count $flow_threads

# design and constraints
foreach lib [concat $kit_libs_ss $kit_macro_libs] {
  read_liberty $lib
}
read_db $build_dir/floorplan.odb
read_sdc $::env(SDC_FILE)
source $kit_rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set block [ord::get_db_block]

# global placement
# the timing-driven iterations estimate their repair and take it back, so the netlist keeps no buffers placed for
# an unfinished spread, and the repair runs once below on the legal placement
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# scan chains by location
source flow/scan.tcl
stitch_scan_chains $block $scan_chains $scan_chain_limit $scan_pclk_chain $sync_first_pattern \
  $report_dir/scan_chains.rpt

# port buffers
# they come after the stitching, so that the scan ports get theirs too
buffer_ports -inputs -outputs

# legal placement
detailed_placement

# electrical repair
# a repair leaves the nets of scan_en and test_mode alone while case analysis holds them, so it is lifted for the
# repair and the constraints are read again after it
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_before_repair.rpt
repair_design -slew_margin $slew_margin
read_sdc $::env(SDC_FILE)

# tie cells shared by macro
# the repair gives every tied macro pin a tie cell of its own, although the tied pins of one macro lie within 10 um
# of each other, so each macro keeps one tie cell for each constant, and its net is kept whole by later repairs
set tie_cells_before 0
set tie_nets {}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set tied [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set tie [[$net getFirstOutput] getInst]
    if {[regexp $tie_cell_pattern [[$tie getMaster] getName]]} {
      dict lappend tied [[$tie getMaster] getName] $iterm
    }
  }
  dict for {master loads} $tied {
    set nets [lsort -unique [lmap load $loads {$load getNet}]]
    set shared [[lindex $loads [expr {[llength $loads] / 2}]] getNet]
    foreach net $nets {
      if {$net eq $shared} {
        continue
      }
      set tie [[$net getFirstOutput] getInst]
      foreach load [$net getITerms] {
        if {$load ne [$net getFirstOutput]} {
          $load disconnect
          $load connect $shared
        }
      }
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
    incr tie_cells_before [llength $nets]
    set x 0
    set y 0
    foreach load $loads {
      lassign [$load getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
      set x [expr {[$box xMin] - $halo}]
    } else {
      set x [expr {[$box xMax] + $halo}]
    }
    [[$shared getFirstOutput] getInst] setLocation $x $y
    $shared setDoNotTouch 1
    lappend tie_nets [$shared getName]
  }
}
puts "tie cells at macro pins: $tie_cells_before shared as [llength $tie_nets]"
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $report_dir/slack.rpt
report_tns -digits 1 >> $report_dir/slack.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_dir/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# scan enable tree
# repairs build it from buffers and inverter pairs
set tree_buffers 0
set widest 0
set scan_enables 0
set pending [list [$block findNet scan_en]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SE"} {
      incr scan_enables
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      incr tree_buffers
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "scan_en tree: $tree_buffers buffers, $scan_enables SE pins, largest fanout $widest"

# utilization over the core, cells, taps and macros together
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
}
set utilization [format "%.1f" [expr {100.0 * $used / $core_area}]]
puts "utilization: $utilization% of [format %.0f $core_area] um2, $cells instances"

# congestion estimate from a global route
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def
