# setup paths at the slow corner by class
# Every endpoint whose worst setup path at SS keeps less than CLASS_WINDOW ps is put into one class, by the first rule
# that fits: clock-gate enables, memory inputs, memory outputs, ports, and register to register by the endpoint's
# unit. For each class the report counts the endpoints below 0 and below the margin and takes the worst path apart:
# launch clock, cells (clock to output included), wires, setup, uncertainty and capture clock.
# Inputs in the environment: CHECK_DB (a layout database), CHECK_SPEF (a parasitics file, "placement" for the
# placement estimate or "global_route" for a global route of the database), CHECK_TREE (1 when the database has a clock tree), CLASS_MARGIN (the setup target),
# CLASS_WINDOW (at least the margin) and CLASS_REPORT.
source flow/settings.tcl
set_thread_count $flow_threads

foreach name {CHECK_DB CHECK_SPEF CHECK_TREE CLASS_MARGIN CLASS_WINDOW CLASS_REPORT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set margin $::env(CLASS_MARGIN)
set window $::env(CLASS_WINDOW)
if {$window < $margin} {
  error "the window of $window ps is narrower than the margin of $margin ps"
}

foreach lib [concat $kit_libs_ss $kit_macro_libs] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
source $kit_rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built $::env(CHECK_TREE)
read_sdc $::env(SDC_FILE)
if {$::env(CHECK_SPEF) eq "placement"} {
  estimate_parasitics -placement
  set parasitics "the placement estimate"
} elseif {$::env(CHECK_SPEF) eq "global_route"} {
  global_route
  estimate_parasitics -global_routing
  set parasitics "a global route"
} else {
  read_spef $::env(CHECK_SPEF)
  set parasitics $::env(CHECK_SPEF)
}
# a port budget takes its reference pin from the register arrivals when the constraints are read, so they are read
# again once the wires are there, as the sign-off reads them
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set period [get_property [get_clocks clk] period]

# the unit of an instance is its first level of hierarchy without the index
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)(\[\d+\])?\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc is_gate {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]]}
}

proc is_macro {inst} {
  [$inst getMaster] isBlock
}

# the endpoint's or startpoint's instance, or "" for a port
proc inst_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set inst [$::block findInst [get_full_name [get_property $pin instance]]]
  if {$inst eq "NULL"} {
    error "no instance for pin [get_full_name $pin]"
  }
  return $inst
}

proc class_of {start end} {
  set end_inst [inst_of $end]
  set start_inst [inst_of $start]
  if {$end_inst ne "" && [is_gate $end_inst]} {
    return "clock-gate enables"
  }
  if {$end_inst ne "" && [is_macro $end_inst]} {
    return "memory inputs ([unit_of [$end_inst getName]])"
  }
  if {$start_inst ne "" && [is_macro $start_inst]} {
    return "memory outputs ([unit_of [$start_inst getName]])"
  }
  if {$start_inst eq ""} {
    return "input ports"
  }
  if {$end_inst eq ""} {
    return "output ports"
  }
  return "register to register, [unit_of [$end_inst getName]]"
}

# the late arrival of the launching clock edge at a register's clock pin, or the clock latency that the timer gives a
# port path
proc launch_latency {path_end} {
  set start [get_property $path_end startpoint]
  if {[get_property $start is_port] || !$::env(CHECK_TREE)} {
    return [expr {[$path_end source_clk_latency] * 1e12}]
  }
  set clock [get_name [get_property $path_end startpoint_clock]]
  foreach pin [get_pins -of_objects [get_property $start instance]] {
    if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
      with_output_to_variable text [list report_arrival -digits 3 $pin]
      if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return $late
      }
      error "no rising arrival at [get_full_name $pin] in: $text"
    }
  }
  error "no clock pin on the instance of [get_full_name $start]"
}

# where the time of a path goes, in ps
proc path_parts {path_end} {
  set launch [launch_latency $path_end]
  set capture [expr {[$path_end target_clk_delay] * 1e12}]
  set setup [expr {[$path_end margin] * 1e12}]
  set crpr [expr {[$path_end check_crpr] * 1e12}]
  set required [get_property $path_end required]
  set edge [expr {[$path_end target_clk_time] * 1e12}]
  set uncertainty [expr {$edge + $capture + $crpr - $setup - $required}]
  set cells 0.0
  set wires 0.0
  set stages 0
  set previous $launch
  set first 1
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous}]
    if {$first} {
      # clock to output of a register, or the input delay of a port
      set start_delay $delay
      set first 0
    } elseif {[get_property $pin direction] eq "output"} {
      set cells [expr {$cells + $delay}]
      incr stages
    } else {
      set wires [expr {$wires + $delay}]
    }
    set previous $arrival
  }
  list launch $launch start $start_delay cells $cells stages $stages wires $wires setup $setup \
    uncertainty $uncertainty capture $capture crpr $crpr arrival $previous required $required
}

set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $window -sort_by_slack]
set classes {}
foreach path_end $path_ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  set class [class_of $start $end]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create below_zero 0 below_margin 0 below_window 0 worst $slack path $path_end \
      start [get_full_name $start] end [get_full_name $end]]
  }
  dict with classes $class {
    incr below_window
    if {$slack < $margin} {
      incr below_margin
    }
    if {$slack < 0} {
      incr below_zero
    }
  }
}

set report [open $::env(CLASS_REPORT) w]
puts $report "setup at SS on $::env(CHECK_DB) with [expr {$::env(CHECK_TREE) ? {the clock tree} : {ideal clocks}}] and\
$parasitics, clock clk at [format %.0f $period] ps"
puts $report "endpoints whose worst path keeps less than 0, $margin and $window ps, by class"
puts $report ""
puts $report [format "%-40s %7s %7s %7s %9s" class "< 0" "< $margin" "< $window" worst]
set total_zero 0
set total_margin 0
set total_window 0
foreach class [lsort [dict keys $classes]] {
  dict with classes $class {
    puts $report [format "%-40s %7d %7d %7d %9.1f" $class $below_zero $below_margin $below_window $worst]
    incr total_zero $below_zero
    incr total_margin $below_margin
    incr total_window $below_window
  }
}
puts $report [format "%-40s %7d %7d %7d" "all" $total_zero $total_margin $total_window]
puts $report ""
puts $report "worst path of each class, in ps: launch clock, clock to output (or a port's input delay), cells (stages), wires,"
puts $report "setup (for an output port its external delay), uncertainty, capture clock and pessimism removal"
foreach class [lsort [dict keys $classes]] {
  set entry [dict get $classes $class]
  set parts [path_parts [dict get $entry path]]
  puts $report ""
  puts $report "$class: [format %.1f [dict get $entry worst]] ps"
  puts $report "  from [dict get $entry start]"
  puts $report "  to   [dict get $entry end]"
  puts $report [format "  launch %.1f, start %.1f, cells %.1f (%d), wires %.1f, setup %.1f, uncertainty %.1f, capture %.1f, crpr %.1f" \
    [dict get $parts launch] [dict get $parts start] [dict get $parts cells] [dict get $parts stages] \
    [dict get $parts wires] [dict get $parts setup] [dict get $parts uncertainty] [dict get $parts capture] \
    [dict get $parts crpr]]
}
close $report
puts "path classes: [dict size $classes] classes, $total_zero endpoints below 0, $total_margin below $margin ps,\
$total_window below $window ps"
