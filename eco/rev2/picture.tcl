# ----------------------------------------------------------------------------
# picture.tcl : revision 2 cells on the routed block
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# The new cells are highlighted on the placed cells, without wires.
proc save_picture {} {
  gui::fit
  gui::set_display_controls "Layers/*"                visible false
  gui::set_display_controls "Nets/*"                  visible false
  gui::set_display_controls "Misc/Instances/Pins"     visible false
  gui::set_display_controls "Misc/Detailed view"      visible false
  select -type Inst -name rev2_* -highlight 0
  save_image -width 960 $::env(REV2_PICTURE)
}

gui::show save_picture false
