# -----------------------------------------------------------------------------
# layout_picture.tcl  Picture of a layout DEF for the README
# -----------------------------------------------------------------------------

foreach name {PICTURE_DEF PICTURE_LEFS PICTURE_OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "layout_picture: $name is not set"
    exit 1
  }
}

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros over the grid, without the routing, so the floorplan reads
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
save_image -width 640 $::env(PICTURE_OUT)

if {![file exists $::env(PICTURE_OUT)]} {
  puts stderr "layout_picture: no picture written"
  exit 1
}
