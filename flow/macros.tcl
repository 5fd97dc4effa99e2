proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# macros by master and instance name
# the database escapes the brackets of flattened names, so they are matched without the escapes
set maps [dict create]
set banks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq $map_master && [regexp $map_pattern $name -> slice copy]} {
    dict set maps $slice,$copy $inst
  } elseif {$master eq $bank_master && [regexp $bank_pattern $name -> bank]} {
    dict set banks $bank $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro [$inst getName] ($master) has no place in the floorplan"
  }
}
if {[dict size $maps] != 8 || [dict size $banks] != 16} {
  error "found [dict size $maps] map and [dict size $banks] bank macros, expected 8 and 16"
}

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set placements {}

# map macros
# copy A stands in the north row and copy B below it in the south row, slice 0 at the west. Pins are on the west
# edge, so slices 0 and 2 are mirrored and each pair faces a channel that opens into the network band between the rows.
set map_cell [[dict get $maps 0,0] getMaster]
set map_width [ord::dbu_to_microns [$map_cell getWidth]]
set map_height [ord::dbu_to_microns [$map_cell getHeight]]
set slice_x(3) [expr {$core_right - $map_east_margin - $map_width}]
set slice_x(2) [expr {$slice_x(3) - $map_channel - $map_width}]
set slice_x(1) [expr {$slice_x(2) - 2 * $macro_halo - $map_width}]
set slice_x(0) [expr {$slice_x(1) - $map_channel - $map_width}]
set north_y [snap_down [expr {$core_top - $map_height}] $placement_grid_y]
set south_y [expr {ceil($core_bottom / $placement_grid_y - 1e-6) * $placement_grid_y}]
foreach slice {0 1 2 3} {
  set orientation [expr {$slice % 2 ? "R0" : "MY"}]
  set x [snap_down $slice_x($slice) $placement_grid_x]
  if {$orientation eq "R0"} {
    set x [expr {$x + $macro_pin_offset}]
  }
  lappend placements [dict get $maps $slice,0] $x $north_y $orientation
  lappend placements [dict get $maps $slice,1] $x $south_y $orientation
}

# bank macros
# four columns in two mirrored pairs, each pair facing a channel that holds its banks' write and read logic
set bank_cell [[dict get $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_cell getWidth]]
set bank_height [ord::dbu_to_microns [$bank_cell getHeight]]
set column_x(0) [expr {$core_left + $bank_west_margin}]
set column_x(1) [expr {$column_x(0) + $bank_width + $bank_channel}]
set column_x(2) [expr {$column_x(1) + $bank_width + 2 * $macro_halo}]
set column_x(3) [expr {$column_x(2) + $bank_width + $bank_channel}]
set row_pitch [expr {($core_top - $core_bottom) / $bank_rows}]
for {set bank 0} {$bank < 16} {incr bank} {
  set column [expr {$bank / $bank_rows}]
  set row [expr {$bank % $bank_rows}]
  set orientation [expr {$column % 2 ? "R0" : "MY"}]
  set x [snap_down $column_x($column) $placement_grid_x]
  if {$orientation eq "R0"} {
    set x [expr {$x + $macro_pin_offset}]
  }
  set y [snap_down [expr {$core_bottom + $row * $row_pitch + ($row_pitch - $bank_height) / 2}] $placement_grid_y]
  lappend placements [dict get $banks $bank] $x $y $orientation
}

# a gap under 14 um between the bank columns and the map rows holds no rows, because no tap fits there
set bank_east [expr {$column_x(3) + $bank_width + $macro_halo}]
set map_west [expr {$slice_x(0) - $macro_halo}]
if {$map_west < $bank_east} {
  error [format "the bank columns overlap the map rows by %.1f um" [expr {$bank_east - $map_west}]]
}
puts [format "macros: %.1f um between the bank columns and the map rows" [expr {$map_west - $bank_east}]]

set channel [open $report_dir/macros.rpt w]
foreach {inst x y orientation} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  puts $channel [format "%-45s %-20s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}
close $channel
