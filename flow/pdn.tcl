# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# rails on M1 and M2, then straps that cross at each level up to the block pins on M9
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  lassign $strap width pitch
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4}] \
    -spacing [expr {$pitch / 2 - $width}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the kit's default via arrays break the cut spacing rules between M6 and M7 and between M8 and M9
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# memory grid
# M5 straps land on the macros' M4 supply pins, M6 and M7 straps carry them to the core grid's M8. The bank macros
# are narrower than the core's M7 pitch, so the grid brings its own M5 and M7, with two M7 straps of each net on every
# bank macro. Its halo is half the rows' keep-out, so that the rails next to a macro still meet a core strap.
define_pdn_grid -name memory -macro -cells [list $map_master $bank_master] \
  -halo [lrepeat 4 [expr {$macro_halo / 2}]]
foreach {layer strap} [list M5 $memory_strap_m5 M6 $memory_strap_m6 M7 $memory_strap_m7] {
  lassign $strap width pitch
  add_pdn_stripe -grid memory -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4}] \
    -spacing [expr {$pitch / 2 - $width}]
}
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
add_pdn_connect -grid memory -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid memory -layers {M7 M8}

pdngen
