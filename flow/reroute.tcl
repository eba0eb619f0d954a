# ----------------------------------------------------------------------------
# reroute.tcl : detoured wires of the routed block routed again
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==========================================================================
# Detoured nets
# ==========================================================================

# The router of an ECO round takes the new nets last, and on the crowded
# south rows a few of them went far round (R30: a buffer of the slew repair
# drove 242 um of wire to a load 42 um away and reached 368 ps of slew).
# A net whose wire is more than three times its pins' half perimeter and
# 100 um longer than it loses its wire and is routed again.
set detour_ratio  3.0
set detour_excess [expr {100 * $dbu}]

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    return -1
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc detoured_nets {ratio excess} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set span [half_perimeter $net]
    set length [[$net getWire] getLength]
    if {$span >= 0 && $length > $ratio * $span && $length > $span + $excess} {
      lappend found [list $net $length $span]
    }
  }
  return $found
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set detours [detoured_nets $detour_ratio $detour_excess]
foreach entry $detours {
  lassign $entry net length span
  puts [format "Detour %-40s %7.1f um of wire, pins %6.1f um apart" [$net getName] \
    [expr {$length / double($dbu)}] [expr {$span / double($dbu)}]]
  odb::dbWire_destroy [$net getWire]
}
puts "Detoured nets routed again: [llength $detours]"

# ==========================================================================
# Routing
# ==========================================================================

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_reroute_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

foreach entry [detoured_nets $detour_ratio $detour_excess] {
  lassign $entry net length span
  puts [format "Still detoured %-40s %7.1f um of wire, pins %6.1f um apart" [$net getName] \
    [expr {$length / double($dbu)}] [expr {$span / double($dbu)}]]
}
write_db $::env(RESULTS_DIR)/5_route.odb
