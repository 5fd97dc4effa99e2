proc swap_scan_flops {block twins scan_enable report} {
  set db [ord::get_db]
  set swapped [dict create]
  set failed {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_([RL])$} $name -> base flavor]} {
      continue
    }
    if {![regexp {^(DFF|DHL|DLL)} $base]} {
      continue
    }
    if {![dict exists $twins $base]} {
      lappend failed "[$inst getName] ($name)"
      continue
    }
    set twin [$db findMaster "[dict get $twins $base]_ASAP7_75t_$flavor"]

    # the scan twin has the same D, CLK and QN, and the same polarity, so only SE and SI are new
    set instance_name [$inst getName]
    set location [$inst getLocation]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $instance_name]
    foreach pin {D CLK QN} {
      set net [dict get $nets $pin]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    dict incr swapped "$name -> [$twin getName]"
  }

  set channel [open $report w]
  dict for {pair count} $swapped {
    puts $channel "$count $pair"
  }
  foreach flop $failed {
    puts $channel "no scan twin: $flop"
  }
  close $channel
  if {[llength $failed] > 0} {
    error "[llength $failed] flops have no scan twin, first [lindex $failed 0]"
  }
  puts "scan swap: [::tcl::mathop::+ 0 {*}[dict values $swapped]] flops"
}

# clock root of a sequential pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$cell findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc stitch_scan_chains {block chains limit pclk_chain sync_pattern report} {
  set flops {clk {} pclk {}}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] ne "NULL"} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $root]} {
      error "scan flop [$inst getName] is clocked from '$root', not clk or pclk"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $inst $x $y]
  }

  # clk flops fill every chain but the pclk one, in columns of equal count, each walked up and down
  set core_chains {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain != $pclk_chain} {
      lappend core_chains $chain
    }
  }
  set core_flops [lsort -integer -index 1 [dict get $flops clk]]
  set per_chain [expr {int(ceil(double([llength $core_flops]) / [llength $core_chains]))}]
  set orders [dict create]
  set start 0
  foreach chain $core_chains {
    set column [lrange $core_flops $start [expr {$start + $per_chain - 1}]]
    set start [expr {$start + $per_chain}]
    set strips [expr {max(1, [llength $column] / 20)}]
    set column [lsort -integer -index 2 $column]
    set ordered {}
    set strip_size [expr {int(ceil(double([llength $column]) / $strips))}]
    for {set strip 0} {$strip < $strips} {incr strip} {
      set part [lsort -integer -index 1 [lrange $column [expr {$strip * $strip_size}] \
        [expr {($strip + 1) * $strip_size - 1}]]]
      if {$strip % 2} {
        set part [lreverse $part]
      }
      lappend ordered {*}$part
    }
    dict set orders $chain $ordered
  }
  dict set orders $pclk_chain [lsort -integer -index 1 [lsort -integer -index 2 [dict get $flops pclk]]]

  set channel [open $report w]
  puts $channel "chain flops domain first last"
  dict for {chain members} $orders {
    set count [llength $members]
    if {$count == 0} {
      close $channel
      error "scan chain $chain has no flops"
    }
    # the chains are stitched even when one is too long, so that the placement can still be judged; the
    # floorplan check then fails on it
    if {$count > $limit} {
      puts "scan chain $chain has $count flops, over the limit of $limit"
    }

    # a chain must not end on a synchronizer's first stage, so such a flop is moved one place back
    set last [lindex $members end 0]
    if {[regexp $sync_pattern [$last getName]]} {
      set index [expr {$count - 1}]
      while {$index > 0 && [regexp $sync_pattern [[lindex $members $index 0] getName]]} {
        incr index -1
      }
      if {$index == 0} {
        close $channel
        error "scan chain $chain holds only synchronizer first stages"
      }
      set keep [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend members $keep
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      close $channel
      error "ports scan_in\[$chain\] or scan_out\[$chain\] are missing"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach member $members {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }
    connect_scan_out $block $scan_out $previous
    set domain [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
    puts $channel "$chain $count $domain [[lindex $members 0 0] getName] [[lindex $members end 0] getName]"
  }
  close $channel
}

# the port was tied low, through a buffer or directly, until the chain reaches it
proc connect_scan_out {block port chain_net} {
  set net [$port getNet]
  set driver ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $chain_net
    remove_idle_ties $tie_net
    return
  }
  $port disconnect
  $port connect $chain_net
  if {$driver ne ""} {
    set tie_net $net
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
  }
}

proc remove_idle_ties {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
    return
  }
  set tie [[lindex [$net getITerms] 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
