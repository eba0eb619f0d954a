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

proc violation_count {report} {
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

# A call that leaves violations is followed by one more, which goes on from
# its wires. Where violations still remain, the database is not written and
# the close round's wires stay, detours included, because extraction refuses
# a layout with shorts. In revision 4's 1.2 GHz grade (R35) the rerouted
# nets met SRAM 4's read bus and plane 2's pins at the south edge, and the
# first call left 58 violations there, which further calls moved about
# between 4 and 30 without closing.
set drc_report $::env(REPORTS_DIR)/5_reroute_drc.rpt
global_route -end_incremental
detailed_route -output_drc $drc_report -verbose 1
if {[violation_count $drc_report] > 0} {
  puts "Violations left: [violation_count $drc_report], routing again"
  detailed_route -output_drc $drc_report -verbose 1
}
set left [violation_count $drc_report]
if {$left > 0} {
  puts "Violations left: $left, the close round's wires are kept"
  exit 0
}
puts "Violations left: 0"
filler_placement $::env(FILL_CELLS)
global_connect

foreach entry [detoured_nets $detour_ratio $detour_excess] {
  lassign $entry net length span
  puts [format "Still detoured %-40s %7.1f um of wire, pins %6.1f um apart" [$net getName] \
    [expr {$length / double($dbu)}] [expr {$span / double($dbu)}]]
}
write_db $::env(RESULTS_DIR)/5_route.odb
