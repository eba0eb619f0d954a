# ----------------------------------------------------------------------------
# eco.tcl : last hold misses and SRAM clock trims on the routed block
# ----------------------------------------------------------------------------

# A round in mode func takes the flow's constraints and trims the SRAM
# clocks too. The last round, close, takes the flow's constraints again
# and repairs what the two before left. A round in mode shift takes the
# shift constraints as signed
# off, which time the paths between the two domains that func leaves out.
set mode $::env(ECO_MODE)

source $::env(SCRIPTS_DIR)/load.tcl
if {$mode ne "shift"} {
  load_design 5_route.odb 5_route.sdc
} else {
  load_design 5_route.odb eco_empty.sdc
}

# Extracted wires at both corners. Nets that the edits make or change fall
# back to estimates.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
# Shift mode times clk_core and clk_reg as plain inputs, and the timer then
# infers a gating check on them at each clock mux, which sign-off does not
# time and no repair can meet. They are held at 0 here, as the mux shuts
# them out anyway.
if {$mode eq "shift"} {
  set ::clock_tree_built 1
  source $::env(SHIFT_SDC_FILE)
  set_case_analysis 0 [get_ports {clk_core clk_reg}]
}
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_arrivals.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==========================================================================
# Layout before the edits
# ==========================================================================

# Pins of each signal net and place of each cell, to find the wires that the
# edits leave behind
proc layout_state {} {
  set pins   {}
  set places {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins $net [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places $inst [$inst getLocation]
  }
  list $pins $places
}

# Cells as they stand, so that only new and resized ones move later
proc masters {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found $inst [[$inst getMaster] getName]
  }
  return $found
}

report_worst_slack -min -digits 1
remove_fillers
lassign [layout_state] pins_before places_before
set masters_before [masters]

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ==========================================================================
# SRAM clock trims
# ==========================================================================

proc sram_miss {sram target} {
  expr {[rising_arrival [sta::db_to_sta_pin [$sram findITerm clk]] clk_core slow] - $target}
}

proc unlock {chain} {
  foreach buffer $chain {
    $buffer setDoNotTouch 0
    [[$buffer findITerm Y] getNet] setDoNotTouch 0
  }
}

# An SRAM more than a third of the tolerance off its planned advance gets a
# delay buffer more or less ahead of its pin buffer, or a larger pin buffer.
if {$mode eq "func"} {
  set mean   [mean_register_arrival clk_core slow]
  set near   [expr {$::env(SRAM_CLOCK_TOLERANCE) / 3.0}]
  set delay  [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]

  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }

  foreach sram $srams {
    set target [expr {$mean - [sram_advance $sram slow]}]
    set miss  [sram_miss $sram $target]
    set start $miss
    set chain [sram_clock_chain $sram]
    unlock $chain

    for {set step 0} {$step < 6 && $miss < -$near} {incr step} {
      set pin_buffer [lindex $chain 0]
      lassign [iterm_centre [$pin_buffer findITerm A]] x1 y1
      lassign [iterm_centre [[lindex $chain 1] findITerm Y]] x0 y0
      regsub -all {\W} [$sram getName] _ name
      insert_buffer -buffer_cell [$delay getName] \
        -load_pins [list [sta::db_to_sta_pin [$pin_buffer findITerm A]]] \
        -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
        -buffer_name ${name}_clock_trim -net_name ${name}_clock_trim
      set chain [linsert $chain 1 [net_driver [[$pin_buffer findITerm A] getNet]]]
      set miss [sram_miss $sram $target]
    }

    # A late SRAM first loses the delay buffer next to its pin buffer. The
    # chain is kept as a list here, since its unlocked nets no longer mark it.
    set pin_buffer [lindex $chain 0]
    while {$miss > $near && [llength $chain] > 2} {
      set removed    [lindex $chain 1]
      set input_net  [[$removed findITerm A] getNet]
      set output_net [[$removed findITerm Y] getNet]
      [$pin_buffer findITerm A] disconnect
      odb::dbInst_destroy $removed
      odb::dbNet_destroy $output_net
      [$pin_buffer findITerm A] connect $input_net
      set chain [lreplace $chain 1 1]
      set miss  [sram_miss $sram $target]
    }

    if {$miss > $near} {
      set sizes      {}
      foreach master_name $::env(SRAM_PIN_BUFFERS) {
        $pin_buffer swapMaster [[ord::get_db] findMaster $master_name]
        lappend sizes [list [expr {abs([sram_miss $sram $target])}] $master_name]
      }
      $pin_buffer swapMaster [[ord::get_db] findMaster [lindex [lsort -real -index 0 $sizes] 0 1]]
      set miss [sram_miss $sram $target]
    }

    foreach buffer $chain {
      $buffer setDoNotTouch 1
      [[$buffer findITerm Y] getNet] setDoNotTouch 1
    }
    puts [format "SRAM clock trim %-40s %6.1f ps to %6.1f ps" [$sram getName] $start $miss]
  }
}

# ==========================================================================
# Shift clock balance
# ==========================================================================

# In shift mode both trees hang off clk_scan, and the delay buffers ahead of
# the clk_reg mux were matched to clk_core on the placement's estimates. On
# the extracted wires the clk_reg registers come early (R7: about 100 ps at
# both corners), which breaks hold at the west ports and on the bridge's
# crossings. More delay buffers go ahead of the mux until the gap closes at
# one corner, so that neither tree ends up late.
# Scan flops behind a clock mux, found through the tree's buffers and gates
proc clock_sinks {mux} {
  set sinks   {}
  set pending [list [[$mux findITerm Y] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm SI] ne "NULL"} {
        lappend sinks $inst
      } elseif {[regexp {^(BUF|INV|CKINV|ICG|OA222)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc domain_arrival {sinks corner} {
  set sum   0.0
  set count 0
  foreach inst $sinks {
    set arrival [rising_arrival [sta::db_to_sta_pin [$inst findITerm CLK]] clk_scan $corner]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  expr {$sum / max(1, $count)}
}

proc scan_input_of {mux} {
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [string match shift_balance* [[net_driver $net] getName]]} {
      return $iterm
    }
  }
  error "no delay buffer ahead of [$mux getName]"
}

if {$mode eq "shift"} {
  set register_mux   [clock_mux clk_reg]
  set core_sinks     [clock_sinks [clock_mux clk_core]]
  set register_sinks [clock_sinks $register_mux]
  set scan_input     [scan_input_of $register_mux]
  set stage          [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  set location       [iterm_centre $scan_input]
  set core_means     [lmap corner {slow fast} {domain_arrival $core_sinks $corner}]
  set gaps           [lmap corner {slow fast} core $core_means {expr {$core - [domain_arrival $register_sinks $corner]}}]
  set start          $gaps
  set added          0
  while {[tcl::mathfunc::min {*}$gaps] > 0 && $added < 30} {
    set feed [$scan_input getNet]
    $feed setDoNotTouch 0
    insert_buffer -buffer_cell [$stage getName] -load_pins [list [sta::db_to_sta_pin $scan_input]] \
      -location $location -buffer_name shift_trim -net_name shift_trim
    set buffer [net_driver [$scan_input getNet]]
    $feed setDoNotTouch 1
    $buffer setDoNotTouch 1
    [[$buffer findITerm Y] getNet] setDoNotTouch 1
    incr added
    set before $gaps
    set gaps [lmap corner {slow fast} core $core_means {expr {$core - [domain_arrival $register_sinks $corner]}}]
    # The last buffer goes again if it took a corner further past zero than
    # the gap it closed.
    if {[tcl::mathfunc::min {*}$gaps] < 0 \
          && -[tcl::mathfunc::min {*}$gaps] > [tcl::mathfunc::min {*}$before]} {
      set input_net  [[$buffer findITerm A] getNet]
      set output_net [[$buffer findITerm Y] getNet]
      set loads      {}
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      $input_net setDoNotTouch 0
      $output_net setDoNotTouch 0
      $buffer setDoNotTouch 0
      odb::dbInst_destroy $buffer
      foreach iterm $loads {
        $iterm connect $input_net
      }
      odb::dbNet_destroy $output_net
      $input_net setDoNotTouch 1
      set gaps $before
      incr added -1
      break
    }
  }
  puts [format "Shift clock balance: clk_core less clk_reg %.1f / %.1f ps (SS / FF), after %d buffers %.1f / %.1f ps" \
    {*}$start $added {*}$gaps]
}

# ==========================================================================
# Setup, hold and slew
# ==========================================================================

# The repairs keep to the layout's cells, except that hold repair may use
# the delay cells, which the platform bars only through its pattern for
# weak cells. They give a hold path more delay per area than a buffer.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

# ECO_HOLD_OPTIONS holds the layout tool's own options for hold repair
# (tools/). Ends that meet the margin get no padding: R11's rounds padded
# 3,439 and 340 buffers where no end missed hold.
#
# Slew and load are repaired with the mode ports free (mode_ports.tcl).
source [file join [file dirname [info script]] mode_ports.tcl]
proc repair_slew {} {
  set held [free_mode_ports]
  repair_design_helper
  hold_mode_ports $held
}

# Setup misses that only the extracted wires show, mostly long SRAM output
# wires to the rebuild, are repaired before hold, so that no hold buffer
# lands on a path that the setup repair then changes. Hold buffers on long
# wires can break the slew limit, which the extracted wires show and the
# estimates did not, so slew comes last.
#
# The slew repair of the first two rounds may put a small buffer on a long
# SRAM read net, and the shift round cannot see the functional setup (R9:
# -118 ps on a read path behind two such buffers). The close round therefore
# repairs slew first and setup and hold after it.
set hold_margin [expr {$mode eq "shift" ? $::env(ECO_SHIFT_HOLD_MARGIN) : $::env(ECO_HOLD_MARGIN)}]

# In shift mode the tester's input delays count from a reference register
# that sign-off chooses at each corner, which can sit earlier in the tree
# than the flow's. Where ECO_PORT_HOLD_MARGIN is set, the registers behind
# the inputs are held to that much more hold uncertainty in the shift round,
# as the tree's repair holds them.
if {$mode eq "shift" && [info exists ::env(ECO_PORT_HOLD_MARGIN)]} {
  set port_clock_pins [lmap inst [port_registers 3] {sta::db_to_sta_pin [$inst findITerm CLK]}]
  set_clock_uncertainty -hold [expr {8 + $::env(ECO_PORT_HOLD_MARGIN)}] $port_clock_pins
  puts "Registers behind input ports: [llength $port_clock_pins], hold uncertainty [expr {8 + $::env(ECO_PORT_HOLD_MARGIN)}] ps"
}
if {$mode eq "close"} {
  repair_slew
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_OPTIONS) -verbose
} else {
  if {$mode eq "func"} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  }
  repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_OPTIONS) -verbose
  repair_slew
}

# Unchanged cells are locked while the new ones are legalised, so that the
# clock tree and the wires around them stay as routed.
set locked {}
dict for {inst master} [masters] {
  if {[dict exists $masters_before $inst] && [dict get $masters_before $inst] eq $master
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ==========================================================================
# Routing of the edits
# ==========================================================================

# Nets that are new, lost or gained a pin, or touch a moved cell have their
# wires taken off and are routed again.
lassign [layout_state] pins_after places_after
set stale {}
dict for {net pins} $pins_after {
  if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} {
    dict set stale $net 1
  }
}
dict for {inst place} $places_after {
  if {[dict exists $places_before $inst] && [dict get $places_before $inst] ne $place} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set stale [$iterm getNet] 1
      }
    }
  }
}
foreach net [dict keys $stale] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO nets routed again: [dict size $stale]"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/5_route.odb
