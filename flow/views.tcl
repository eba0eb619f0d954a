# ----------------------------------------------------------------------------
# views.tcl : abstract and timing model of the routed block
# ----------------------------------------------------------------------------

# One session loads one corner, because a timing model written with several
# corners loaded takes the slow clock-to-output at the fast corner too.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb views_empty.sdc

# The func constraints of the views, less the input driving cell, which the
# model would otherwise add to every arc
source $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

set corner $::env(CORNERS)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

# Pins, obstructions and the routing layers in use
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# ==========================================================================
# Clock arrivals as the model sees them
# ==========================================================================

# Rising-edge arrivals from the clock pin with an ideal edge there, midway
# between early and late, for the tops that balance their trees to the block
source [file join [file dirname [info script]] clock_arrivals.tcl]

set report [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.clocks w]
puts $report [format "%-9s %-6s %-6s %6s %7s %7s %7s" clock corner sinks count first mean last]
foreach clock {clk_core clk_reg} {
  set flops {}
  set srams {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [rising_arrival $pin $clock $corner]
    if {$arrival eq ""} {
      continue
    }
    if {[is_macro_pin $pin]} {
      lappend srams $arrival
    } else {
      lappend flops $arrival
    }
  }
  foreach kind {flops srams} {
    set values [set $kind]
    if {![llength $values]} {
      continue
    }
    puts $report [format "%-9s %-6s %-6s %6d %7.1f %7.1f %7.1f" $clock $corner $kind [llength $values] \
                    [tcl::mathfunc::min {*}$values] \
                    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                    [tcl::mathfunc::max {*}$values]]
  }
}
close $report
