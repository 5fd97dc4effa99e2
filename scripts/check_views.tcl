set session $::env(CHECK_SESSION)
set report_path $::env(CHECK_REPORT)
set sdc_path $::env(CHECK_SDC)

# file reads
# the session may read only the files named to it: any other file that a view sources, opens or reads is recorded
# and left unread, and a command that a view runs is recorded and not run
set allowed {}
foreach name {CHECK_LEFS CHECK_LIBERTIES CHECK_VERILOG CHECK_SPEF CHECK_SDC} {
  if {[info exists ::env($name)]} {
    foreach path $::env($name) {
      lappend allowed [file normalize $path]
    }
  }
}
set outside {}
set reading {}
namespace eval guarded {}

proc allowed_read {command path} {
  if {[file normalize $path] in $::allowed} {
    return 1
  }
  lappend ::outside [list $command $path [lindex $::reading end]]
  return 0
}

foreach command [concat source [info commands read_*]] {
  rename ::$command ::guarded::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set path [lindex $args end]
    if {![allowed_read COMMAND $path]} {
      return
    }
    lappend ::reading $path
    try {
      uplevel 1 [list ::guarded::COMMAND {*}$args]
    } finally {
      set ::reading [lrange $::reading 0 end-1]
    }
  }]
}
rename ::open ::guarded::open
proc ::open {path args} {
  if {[file normalize $path] ne [file normalize $::report_path] && ![allowed_read open $path]} {
    error "$path is outside the files of this session"
  }
  uplevel 1 [list ::guarded::open $path {*}$args]
}
foreach command [concat [info commands exec] [info commands load]] {
  rename ::$command ::guarded::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::outside [list COMMAND [join $args] [lindex $::reading end]]
    return ""
  }]
}

# views and kit
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBERTIES) {
  read_liberty $lib
}
read_verilog $::env(CHECK_VERILOG)
link_design $::env(CHECK_TOP)
if {$session in {layout handed}} {
  read_spef $::env(CHECK_SPEF)
}

# environment reads
# the handed constraints must load in any session, so every environment variable that they read is recorded
set environment {}
proc record_environment {array name operation} {
  lappend ::environment [list $name [lindex $::reading end]]
}
set sdc_error ""
trace add variable ::env read record_environment
if {[catch {read_sdc $sdc_path} message]} {
  set sdc_error $message
}
trace remove variable ::env read record_environment
set_propagated_clock [all_clocks]

set report [open $report_path w]
foreach entry $outside {
  puts $report [join [concat outside $entry] \t]
}
foreach entry [lsort -unique $environment] {
  puts $report [join [concat environment $entry] \t]
}
if {$sdc_error ne ""} {
  puts $report [join [list sdc_error [string map {\n " " \t " "} $sdc_error]] \t]
}

# register clock arrivals, midway between early and late, without the memories
proc register_arrivals {clock} {
  set memories {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend memories [$master getName]
      }
    }
  }
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $memories} {
      lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
  }
  return $arrivals
}

# port slacks from the ideal clock edge
if {$session in {model layout}} {
  foreach {kind pattern} [list input $::env(CHECK_INPUTS) output $::env(CHECK_OUTPUTS)] {
    foreach port [get_ports $pattern] {
      puts $report [format "port %s %s %s %s" $kind [get_full_name $port] [get_property $port slack_max] \
        [get_property $port slack_min]]
    }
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
      # a driver is a cell's output pin or an input port
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $pin] != 1} {
        set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
      }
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

  # clock insertion at the registers, taken as the view step takes it
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set arrivals [register_arrivals $clock]
    puts $report [format "insertion %s %.3f %.3f %.3f %d" $clock [tcl::mathfunc::min {*}$arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals] \
      [llength $arrivals]]
  }
}

# the reference pins of the handed constraints against the mean register arrival
if {$session eq "handed"} {
  foreach {clock name} $::env(CHECK_REFERENCES) {
    set arrivals [register_arrivals $clock]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pins] != 1} {
      puts $report [join [list reference $clock $name [llength $pins] $mean] \t]
      continue
    }
    set early [get_property $pins arrival_min_rise]
    set late [get_property $pins arrival_max_rise]
    puts $report [join [list reference $clock [get_full_name $pins] 1 $mean $early $late] \t]
  }
}
close $report
