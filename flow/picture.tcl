# ----------------------------------------------------------------------------
# picture.tcl : layout and density pictures of a DEF
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# The heat map fills only in a window, so the pictures are taken inside one
# that is opened and closed again without being shown.
proc save_pictures {} {
  set prefix $::env(PICTURE_DIR)/$::env(PICTURE_NAME)

  # Layout
  gui::fit
  gui::set_display_controls "Nets/*"              visible false
  gui::set_display_controls "Layers/*"            visible false
  gui::set_display_controls "Misc/Detailed view"  visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  save_image -width 960 ${prefix}_layout.png

  # Placement density
  gui::set_display_controls "Layers/*"                    visible false
  gui::set_display_controls "Misc/Detailed view"          visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement GridX 5
  gui::set_heatmap Placement GridY 5
  gui::set_heatmap Placement rebuild
  save_image -width 1400 ${prefix}_density.png
  gui::dump_heatmap Placement $::env(DENSITY_TABLE)
}

gui::show save_pictures false
