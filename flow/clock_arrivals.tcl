# ----------------------------------------------------------------------------
# clock_arrivals.tcl : clock arrivals and SRAM clock chains
# ----------------------------------------------------------------------------

# Arrival of the rising edge at a pin, midway between early and late, or
# empty where the clock does not reach it
proc rising_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc is_macro_pin {pin} {
  [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

# Mean arrival at the clock pins of a clock's registers, SRAMs aside
proc mean_register_arrival {clock corner} {
  set sum   0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![is_macro_pin $pin]} {
      set arrival [rising_arrival $pin $clock $corner]
      if {$arrival ne ""} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  expr {$sum / $count}
}

proc iterm_centre {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Buffers of an SRAM's own clock chain, from its pin back to the tap
proc sram_clock_chain {sram} {
  set chain {}
  set net   [[$sram findITerm clk] getNet]
  while {[$net isDoNotTouch]} {
    set buffer [net_driver $net]
    lappend chain $buffer
    set net [[$buffer findITerm A] getNet]
  }
  return $chain
}

# The clock's mux, past the buffers at its port
proc clock_mux {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm Y] getNet]
  }
  error "no mux found behind $clock"
}

# Planned advance of an SRAM's clock at a corner, in ps, by its macro
proc sram_advance {inst corner} {
  set master [[$inst getMaster] getName]
  foreach entry $::env(SRAM_CLOCK_ADVANCE) {
    lassign [split $entry :] name slow fast
    if {$name eq $master} {
      return [expr {$corner eq "slow" ? $slow : $fast}]
    }
  }
  error "no planned clock advance for $master"
}

# Registers within a few cells of an input port, found through the nets
proc port_registers {depth} {
  set block     [ord::get_db_block]
  set registers {}
  set pending   {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] ne "CLOCK" \
          && [$bterm getName] ni {scan_en scan_mode clk_core clk_reg clk_scan}} {
      lappend pending [list [$bterm getNet] 0]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net level
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        dict set registers $inst 1
      } elseif {$level < $depth} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$level + 1}]]
          }
        }
      }
    }
  }
  dict keys $registers
}
