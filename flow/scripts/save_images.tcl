read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# display controls work only inside the viewer, so the drawing runs there
proc draw_images { stem } {
  set width [expr { [info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600 }]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -width $width $stem.layout.png

  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width $width $stem.density.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false

  # the router's overflowed gcells as markers over the cells
  if { [file exists $::env(IMAGE_CONGESTION)] } {
    set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $::env(IMAGE_CONGESTION)]
    gui::select_marker_category $markers
    save_image -width $width $stem.congestion.png
  }
}

gui::show "draw_images $::env(IMAGE_STEM)" false
