source $::env(KIT_DIR)/kit.tcl
set build_dir $::env(BUILD_DIR)
set picture_dir $build_dir/pictures
if {[info exists ::env(PICTURE_DIR)]} {
  set picture_dir $::env(PICTURE_DIR)
}
file mkdir $picture_dir

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
# the placed block unless another layout is named, such as the routed one
set layout_def $build_dir/place.def
if {[info exists ::env(PICTURE_DEF)]} {
  set layout_def $::env(PICTURE_DEF)
}
read_def $layout_def

# whole block with its power grid
save_image -width 1600 $picture_dir/place.png

# cells and macros without wires and straps
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $picture_dir/cells.png

# small view for the documents
save_image -width 640 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $picture_dir/layout.png
