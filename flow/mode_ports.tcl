# ----------------------------------------------------------------------------
# mode_ports.tcl : mode ports left free while slew and load are repaired
# ----------------------------------------------------------------------------

# scan_mode and scan_en are held by case analysis in each mode, but they
# switch when the mode changes, and sign-off checks slew and load on their
# nets in every mode. With a port held constant, the flow's timer gives its
# nets the slew of a driver whose input never moves: in R9 it read 251 ps at
# load_slew22811/A on scan_mode's net, where sign-off read 344 ps and the
# same timer 372 ps with the port left free. The repairs of slew and load
# therefore run with these ports free, and the case analysis is put back
# after them.
set ::mode_ports {scan_mode scan_en}

# Takes the case analysis off the mode ports that hold one, and returns the
# ports and values taken off.
proc free_mode_ports {} {
  set held {}
  foreach name $::mode_ports {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      continue
    }
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      unset_case_analysis $port
      lappend held $name $value
    }
  }
  puts "Mode ports free for slew repair: $held"
  return $held
}

# Puts back what free_mode_ports took off.
proc hold_mode_ports {held} {
  foreach {name value} $held {
    set_case_analysis $value [get_ports $name]
  }
}
