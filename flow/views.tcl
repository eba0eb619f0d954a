# ----------------------------------------------------------------------------
# views.tcl : abstract and timing model of the routed block
# ----------------------------------------------------------------------------

# One session loads one corner, because a timing model written with several
# corners loaded takes the slow clock-to-output at the fast corner too.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb views_empty.sdc

# Functional constraints against the built tree. The view SDC has no input
# driving cell, which the model would otherwise add to every arc.
set ::clock_tree_built 1
source $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

set corner $::env(CORNERS)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

# Pins, obstructions and the routing layers in use
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
