source $::env(KIT_DIR)/kit.tcl
set session $::env(CHECK_SESSION)
set corner $::env(CHECK_CORNER)

# the timing model alone, under the technology LEF and the abstract
if {$session eq "model"} {
  read_lef $kit_tech_lef
  read_lef $::env(CHECK_LEF)
  read_liberty $::env(CHECK_LIBERTY)
  read_verilog $::env(CHECK_WRAPPER)
  link_design $::env(CHECK_WRAPPER_TOP)

# the block from its netlist and parasitics, with the cells of the same corner
} elseif {$session eq "layout"} {
  read_lef $kit_tech_lef
  foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [set kit_libs_$corner] $kit_macro_libs] {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
} else {
  error "session $session is neither model nor layout"
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(CHECK_REPORT) w]
foreach {kind pattern} [list input $::env(CHECK_INPUTS) output $::env(CHECK_OUTPUTS)] {
  foreach port [get_ports $pattern] {
    puts $report [format "port %s %s %s %s" $kind [get_full_name $port] [get_property $port slack_max] \
      [get_property $port slack_min]]
  }
}

if {$session eq "layout"} {
  # drivers without parasitics, with the loads that their nets reach
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) (partially unannotated|unannotated) drivers} $name -> count kind]} {
      puts $report "annotation [string map {" " _} $kind] $count"
    } elseif {$name ne ""} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $pin] != 1} {
        puts $report "unannotated $name unknown"
        continue
      }
      set net [get_nets -of_objects $pin]
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      puts $report "unannotated $name $loads"
    }
  }

  # clock insertion at the registers, taken as the view step takes it, and the mean that the port budgets count from
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {![get_property [$pin instance] is_macro]} {
        lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
      }
    }
    puts $report [format "insertion %s %.3f %.3f %.3f %d" $clock [tcl::mathfunc::min {*}$arrivals] \
      [mean_clock_arrival $clock] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  }
}
close $report
