# ----------------------------------------------------------------------------
# cts_repair.tcl : trunk rules, SRAM clocks and repair after the tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ==========================================================================
# Trunk rules
# ==========================================================================

# Nets of the tree that feed only other tree cells and clock gates get
# double width and spacing. Nets at register pins keep the default rule.
create_ndr -name clock_trunk -width *2 -spacing *2

proc tree_cell {iterm} {
  regexp {^(BUF|INV|CKINV|ICG|OA222)} [[[$iterm getInst] getMaster] getName]
}

set trunk_nets 0
set seen       {}
foreach clock_port {clk_core clk_reg} {
  set pending [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![tree_cell $iterm]} {
        set leaf 1
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {!$leaf && [$net getBTerms] eq ""} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunk_nets
    }
  }
}
puts "Trunk nets under clock_trunk: $trunk_nets"

# ==========================================================================
# SRAM clocks
# ==========================================================================

source [file join [file dirname [info script]] sram_clocks.tcl]

# ==========================================================================
# Domains balanced for shift mode
# ==========================================================================

# In shift mode clk_scan drives both trees, so the two domains run on one
# clock, and the paths between them and the register port's own paths are
# timed against the clk_core registers. clk_scan reaches the clk_core tree
# over the scan clock line and the clk_reg tree at once, so delay buffers
# ahead of the clk_reg mux's scan inputs bring the clk_reg registers level.
# A shift arrival is that of a probe clock on clk_scan at the mux plus the
# functional tree below it. Delay buffers this light scale faster than the
# tree between corners, and the shift round of the ECO repairs what that
# leaves at the fast corner.

# Mux inputs fed from a port through buffers alone
proc inputs_from {mux port} {
  set found {}
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    while {[$net getBTerms] eq ""} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
      lappend found $iterm
    }
  }
  return $found
}

proc shift_arrival {clock} {
  set mux        [clock_mux $clock]
  set clock_pin  [sta::db_to_sta_pin [lindex [inputs_from $mux $clock] 0]]
  set scan_pin   [sta::db_to_sta_pin [lindex [inputs_from $mux clk_scan] 0]]
  set tree       [expr {[mean_register_arrival $clock slow] - [rising_arrival $clock_pin $clock slow]}]
  unset_case_analysis [get_ports clk_scan]
  create_clock -name scan_probe -period 10000 [get_ports clk_scan]
  set_propagated_clock [get_clocks scan_probe]
  set line [rising_arrival $scan_pin scan_probe slow]
  delete_clock [get_clocks scan_probe]
  set_case_analysis 0 [get_ports clk_scan]
  expr {$line + $tree}
}

set stage_delay   20.0
set register_mux  [clock_mux clk_reg]
set register_scan [lmap iterm [inputs_from $register_mux clk_scan] {sta::db_to_sta_pin $iterm}]
set location      [lmap value [$register_mux getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
set gap           [expr {[shift_arrival clk_core] - [shift_arrival clk_reg]}]
set added         0
while {$gap > $stage_delay / 2 && $added < 30} {
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $register_scan -location $location \
    -buffer_name shift_balance -net_name shift_balance
  estimate_parasitics -placement
  set gap [expr {[shift_arrival clk_core] - [shift_arrival clk_reg]}]
  incr added
}

foreach inst [$block getInsts] {
  if {[string match shift_balance* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
puts [format "Shift mode: clk_reg registers %.1f ps before clk_core after %d delay buffers" $gap $added]

# ==========================================================================
# Constraints against the built tree
# ==========================================================================

# The port delays count from the registers' mean clock arrival, which only
# the built tree gives, so the constraints are read again.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)

# Shift mode clocks the chains through the same tree. The enable is left
# free here so that hold repair also sees the paths into SI.
unset_case_analysis [get_ports scan_en]

# Chains through their clock leaves, latest first
source [file join [file dirname [info script]] scan_order.tcl]

# Shift mode also clocks every register through the scan clock line, whose
# derates widen the skew between a port delay's reference register and the
# port registers. The flow holds the registers behind the inputs to that
# much more hold uncertainty than the constraints' 8 ps.
set clock_pins [lmap inst [port_registers 3] {sta::db_to_sta_pin [$inst findITerm CLK]}]
set_clock_uncertainty -hold [expr {8 + $::env(PORT_HOLD_MARGIN)}] $clock_pins
puts "Registers behind input ports: [llength $clock_pins]"

# ==========================================================================
# Repair and legalisation
# ==========================================================================

estimate_parasitics -placement
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
