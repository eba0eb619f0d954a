# ----------------------------------------------------------------------------
# path_picture.tcl : worst SRAM read paths on the routed layout
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# Each line of the list holds a path's name and the nets along it. The
# paths take the highlight groups in turn.
set paths {}
set handle [open $::env(PATH_NETS)]
while {[gets $handle text] >= 0} {
  lappend paths $text
}
close $handle

proc save_picture {} {
  global paths
  gui::fit
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Detailed view"  visible false
  gui::set_display_controls "Nets/*"              visible false

  set group 0
  foreach entry $paths {
    foreach net [lindex $entry 1] {
      select -type Net -name $net -highlight [expr {$group % 8}]
    }
    incr group
  }
  gui::clear_selections
  save_image -width 1200 $::env(PATH_PICTURE)
}

gui::show save_picture false
