# spread ports evenly over a stretch of one edge, in the order given, alternating between the edge's layers
proc place_edge_pins {ports edge begin end layers} {
  set die [[ord::get_db_block] getDieArea]
  set step [expr {($end - $begin) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {$begin + ($index + 0.5) * $step}]
    switch $edge {
      west {set location [list 0 $along]}
      east {set location [list [ord::dbu_to_microns [$die xMax]] $along]}
      south {set location [list $along 0]}
      north {set location [list $along [ord::dbu_to_microns [$die yMax]]]}
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]

# client bus on the west edge, lanes 0 to 7 from south to north with the handshake in the middle
set client_ports {}
for {set lane 0} {$lane < $client_lanes} {incr lane} {
  if {$lane == $client_lanes / 2} {
    lappend client_ports client_valid client_ready
  }
  lappend client_ports {*}[bus client_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]
  lappend client_ports {*}[bus client_tag [expr {9 * $lane}] [expr {9 * $lane + 8}]]
  lappend client_ports "client_tag_valid\[$lane\]"
}
place_edge_pins $client_ports west $pin_corner_keepout [expr {$die_top - $pin_corner_keepout}] \
  $pin_layers_horizontal

# line bus on the east edge, bytes 0 to 63 from south to north with the handshake in the middle
set line_ports [concat [bus line_data 0 255] line_valid line_ready line_mf_start line_map_switch \
  [bus line_data 256 511]]
lassign $line_pin_span low high
set line_begin [expr {max($pin_corner_keepout, $core_bottom + $low * ($core_top - $core_bottom))}]
set line_end [expr {min($die_top - $pin_corner_keepout, $core_bottom + $high * ($core_top - $core_bottom))}]
place_edge_pins $line_ports east $line_begin $line_end $pin_layers_horizontal

# apb, scan, resets and clocks on the south edge under the bank columns, the clocks nearest the middle
set south_ports [concat [bus apb_addr 0 15] apb_sel apb_enable apb_write [bus apb_wdata 0 31] \
  [bus apb_rdata 0 31] apb_ready apb_slverr apb_irq scan_en test_mode]
foreach chain [lsort -integer [lmap port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} continue
  set chain
}]] {
  lappend south_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south_ports presetn pclk rst_n clk
place_edge_pins $south_ports south $pin_corner_keepout [expr {$map_west - $pin_corner_keepout}] \
  $pin_layers_vertical

# every port must have been named above
set unplaced {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports have no place, such as [lindex $unplaced 0]"
}
