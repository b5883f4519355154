# Layout picture

# read the views and the layout
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob $platform_dir/lef/fakeram*.lef] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(LAYOUT_DEF)

# draw cells, macros and pins without the supply grid, the longer side at the given size
proc draw_picture {} {
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set size [expr {[info exists ::env(PICTURE_SIZE)] ? $::env(PICTURE_SIZE) : 1000}]
  set die [[ord::get_db_block] getDieArea]
  set width [expr {int($size * [$die dx] / max([$die dx], [$die dy]))}]
  save_image -width $width $::env(PICTURE)
  puts "picture: wrote $::env(PICTURE)"
}
gui::show draw_picture false
