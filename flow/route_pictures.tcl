# ----------------------------------------------------------------------------
# route_pictures.tcl : routed layout and congestion pictures
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# The heat map fills only in a window, so the pictures are taken inside one
# that is opened and closed again without being shown.
proc save_pictures {} {
  gui::fit
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Detailed view"  visible false

  # Cells, SRAMs and the routed clock nets; signal wires would hide the rest.
  if {[info exists ::env(LAYOUT_PICTURE)]} {
    gui::set_display_controls "Layers/*"   visible true
    gui::set_display_controls "Nets/*"     visible false
    gui::set_display_controls "Nets/Clock" visible true
    save_image -width 960 $::env(LAYOUT_PICTURE)
  }

  # A DEF carries no global routes, so the router's own report of the gcells
  # over their adjusted capacity is shown on the placed cells instead.
  if {[info exists ::env(CONGESTION_PICTURE)]} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*"   visible false
    set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(CONGESTION_REPORT)]
    gui::select_marker_category $category
    save_image -width 960 $::env(CONGESTION_PICTURE)
  }
}

gui::show save_pictures false
