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

# clock gates' test enables
# synthesis ties the test enable of the gates that it infers low, so in shift mode their registers would get no
# clock; every gate takes scan_en, as the instantiated ones do
proc connect_gate_test_enables {block scan_enable report} {
  set joined {}
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} {
      continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    lappend joined [$inst getName]

    # a tie cell left without loads goes
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {[regexp {^TIE} [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
    }
  }
  set channel [open $report w]
  foreach name $joined {
    puts $channel $name
  }
  close $channel
  puts "clock gate test enables joined to scan_en: [llength $joined]"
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

# the scan flops below a clock net, as a tree of {count x_min y_min x_max y_max branches flops}, in which a leaf
# net has flops and no branches, and a net with a single branch stands for it
proc clock_subtree {net} {
  set branches {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set output NULL
    if {[$inst findITerm SI] ne "NULL" && $pin eq "CLK"} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
      continue
    } elseif {[$inst findITerm GCLK] ne "NULL" && $pin eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[is_repeater $inst] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
    }
    if {$output ne "NULL"} {
      set branch [clock_subtree $output]
      if {[lindex $branch 0] > 0} {
        lappend branches $branch
      }
    }
  }
  if {[llength $flops] > 0} {
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    lappend branches [list [llength $flops] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] {} $flops]
  }
  if {[llength $branches] == 1} {
    return [lindex $branches 0]
  }
  if {[llength $branches] == 0} {
    return {0 0 0 0 0 {} {}}
  }
  set count 0
  foreach branch $branches {
    incr count [lindex $branch 0]
  }
  return [list $count [tcl::mathfunc::min {*}[lmap branch $branches {lindex $branch 1}]] \
    [tcl::mathfunc::min {*}[lmap branch $branches {lindex $branch 2}]] \
    [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 3}]] \
    [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 4}]] $branches {}]
}

# flops of a clock subtree in chain order from a point, and the point where the order ends
# the walk goes depth first, so that neighbours on a chain share as much of their clock path as they can, which the
# timing credits back to the shift path between them. Of a node's branches it takes the nearest next.
proc tree_sequence {node x y} {
  lassign $node count x_min y_min x_max y_max branches flops
  if {[llength $branches] == 0} {
    set path [nearest_path $flops $x $y]
    lassign [lindex $path end] last x y
    return [list $path $x $y]
  }
  set sequence {}
  while {[llength $branches] > 0} {
    set best 0
    set best_cost inf
    set index 0
    foreach branch $branches {
      lassign $branch count x_min y_min x_max y_max
      set outside [expr {max($x_min - $x, 0, $x - $x_max) + max($y_min - $y, 0, $y - $y_max)}]
      set center [expr {abs(($x_min + $x_max) / 2 - $x) + abs(($y_min + $y_max) / 2 - $y)}]
      set cost [expr {$outside + $center / 4.0}]
      if {$cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    lassign [tree_sequence [lindex $branches $best] $x $y] part x y
    set branches [lreplace $branches $best $best]
    lappend sequence {*}$part
  }
  return [list $sequence $x $y]
}

# flops of one clock net in a short path, each next the nearest to the one before
proc nearest_path {flops x y} {
  set path {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      lassign $flop inst flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend path $flop
    lassign $flop inst x y
  }
  return $path
}

# changes of clock net and Manhattan length between the flops of a list of scan links
proc scan_link_figures {links} {
  set changes 0
  set length 0
  foreach {from to} $links {
    if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
      incr changes
    }
    lassign [$from getLocation] from_x from_y
    lassign [$to getLocation] to_x to_y
    incr length [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
  }
  return [list $changes [format %.0f [ord::dbu_to_microns $length]]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# chains stitched again along the built clock tree, each leaf net's flops in one run, with the same ports, domains
# and report as the stitching by location
proc restitch_scan_chains {block chains limit pclk_chain sync_pattern report} {
  set core [$block getCoreArea]
  set trees [dict create]
  set domain_of [dict create]
  foreach root {clk pclk} {
    set port [$block findBTerm $root]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "clock port $root is missing or not connected"
    }
    set sequence [lindex [tree_sequence [clock_subtree [$port getNet]] [$core xMin] [$core yMin]] 0]
    dict set trees $root $sequence
    foreach flop $sequence {
      dict set domain_of [lindex $flop 0] $root
    }
  }

  set old_links {}
  set old_nets {}
  set scan_flops {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} {
      continue
    }
    if {![dict exists $domain_of $inst]} {
      error "scan flop [$inst getName] is clocked from neither clk nor pclk"
    }
    lappend scan_flops $inst

    # the flop that fed this scan input, through repair buffers
    set net [$si getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend old_nets $net
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "" || ![is_repeater [$driver getInst]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver ne "" && [[$driver getMTerm] getName] eq "QN"} {
      lappend old_links [$driver getInst] $inst
    }
  }

  # ends of every chain
  # the head is the net behind the scan_in port and its buffer that reaches the first scan input, and the tail is
  # the input of the buffers that lead to the scan_out port alone
  set heads [dict create]
  set tails [dict create]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
      error "ports scan_in\[$chain\] or scan_out\[$chain\] are missing or not connected"
    }
    set net [$scan_in getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next ""
          break
        }
        if {[is_repeater [$iterm getInst]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {$next eq ""} {
        break
      }
      set net $next
    }
    dict set heads $chain $net

    set driver [net_driver [$scan_out getNet]]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      error "scan_out\[$chain\] has no port buffer"
    }
    set tail [[$driver getInst] findITerm A]
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [net_driver [$tail getNet]]
      if {$driver eq "" || ![is_repeater [$driver getInst]] || [net_loads [$tail getNet]] != 1} {
        break
      }
      set tail [[$driver getInst] findITerm A]
    }
    lappend old_nets [$tail getNet]
    dict set tails $chain $tail
  }

  # old chains off
  # buffers that fed scan inputs alone are left without loads, so they go too
  foreach inst $scan_flops {
    [$inst findITerm SI] disconnect
  }
  dict for {chain tail} $tails {
    $tail disconnect
  }
  set kept [dict values $heads]
  set removed 0
  set pending [lsort -unique $old_nets]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net in $kept || [net_loads $net] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      continue
    }
    set input [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend pending $input
    }
  }

  # chains in the order of the clock trees
  set core_chains {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain != $pclk_chain} {
      lappend core_chains $chain
    }
  }
  set orders [dict create]
  foreach {root chain_list} [list clk $core_chains pclk [list $pclk_chain]] {
    set sequence [dict get $trees $root]

    # equal lengths, cut in sequence
    set count [llength $sequence]
    set shares [llength $chain_list]
    set start 0
    set index 0
    foreach chain $chain_list {
      set length [expr {$count / $shares + ($index < $count % $shares)}]
      dict set orders $chain [lmap flop [lrange $sequence $start [expr {$start + $length - 1}]] {lindex $flop 0}]
      incr start $length
      incr index
    }
  }

  # stitching
  set channel [open $report w]
  puts $channel "chain flops domain first last"
  set new_links {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [dict get $orders $chain]
    set count [llength $members]
    if {$count == 0 || $count > $limit} {
      close $channel
      error "scan chain $chain would hold $count flops, against a limit of $limit"
    }

    # a synchronizer's first stage must not end a chain, so the last flop that is none takes the end
    if {[regexp $sync_pattern [[lindex $members end] getName]]} {
      set index [expr {$count - 1}]
      while {$index >= 0 && [regexp $sync_pattern [[lindex $members $index] getName]]} {
        incr index -1
      }
      if {$index < 0} {
        close $channel
        error "scan chain $chain holds only synchronizer first stages"
      }
      set keep [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend members $keep
    }

    set previous [dict get $heads $chain]
    set previous_flop ""
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
      if {$previous_flop ne ""} {
        lappend new_links $previous_flop $inst
      }
      set previous_flop $inst
    }
    [dict get $tails $chain] connect $previous
    set domain [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
    puts $channel "$chain $count $domain [[lindex $members 0] getName] [[lindex $members end] getName]"
  }
  close $channel

  lassign [scan_link_figures $old_links] old_changes old_length
  lassign [scan_link_figures $new_links] new_changes new_length
  puts "scan restitch: [expr {[llength $new_links] / 2 + $chains}] flops, changes of clock net $old_changes ->\
    $new_changes, scan input wire $old_length -> $new_length um, $removed scan buffers removed"
}
