# ----------------------------------------------------------------------------
# views_sdc.tcl : mode constraints of the routed block for plain timers
# ----------------------------------------------------------------------------

# The project SDC places its port budgets with a procedure of the sign-off
# installation. This session measures the built tree at both corners and
# writes the same constraints with a fixed reference pin for each clock, so
# that any OpenSTA-based timer can read them.
set mode    $::env(VIEW_MODE)
set project $::env(PROJECT_SDC)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb views_empty.sdc

set ::clock_tree_built 1
source $project
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VIEW_SPEF)
}
source [file join [file dirname [info script]] clock_arrivals.tcl]

# In mode shift the project SDC times clk_core and clk_reg as tester
# inputs, and the late data arrival that this gives them runs through the
# clock muxes into the clk_scan tree (about 4.7 ns at the clock gates).
# Clock ports that carry no clock in this mode are held at 0 for the
# measurement, as the muxes shut them out. The written SDC is left as the
# project's.
set mode_clocks [lmap clock [all_clocks] {get_name $clock}]
foreach port {clk_core clk_reg clk_scan} {
  if {$port ni $mode_clocks} {
    set_case_analysis 0 [get_ports $port]
  }
}

set corner_label(slow) SS
set corner_label(fast) FF

# ==========================================================================
# Clocks whose arrival places the port budgets
# ==========================================================================

set handle [open $project]
set lines  [split [read $handle] "\n"]
close $handle

set clocks {}
foreach line $lines {
  if {[regexp {\[at_mean_arrival\s+(\S+)\]} $line -> clock] && $clock ni $clocks} {
    lappend clocks $clock
  }
}
if {![llength $clocks]} {
  error "$project places no port budget against the clock tree"
}

# ==========================================================================
# Registers
# ==========================================================================

# Rising-edge arrival of every flop of a clock at both corners, SRAMs aside
proc flop_arrivals {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[is_macro_pin $pin]} {
      continue
    }
    set slow [rising_arrival $pin $clock slow]
    set fast [rising_arrival $pin $clock fast]
    if {$slow ne "" && $fast ne ""} {
      dict set found [get_full_name $pin] [list $slow $fast [behind_clock_gate $pin]]
    }
  }
  return $found
}

# Flops next to the ports that carry a budget in this mode. The scan
# controls and resets reach every flop or a synchronizer, so they are left
# out, and the scan ports carry a budget only in mode shift.
set skipped {scan_en scan_mode rst_core_n rst_reg_n}
if {$mode ne "shift"} {
  lappend skipped scan_in* scan_out*
}
proc budget_ports {ports skipped} {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $skipped {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend kept $port
    }
  }
  return $kept
}

proc instance_of {pin_name} {
  string range $pin_name 0 [string last / $pin_name]-1
}

set port_cells {}
foreach path [find_timing_paths -from [budget_ports [all_inputs -no_clocks] $skipped] -path_delay max \
                -scene slow -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_cells [instance_of [get_full_name [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [budget_ports [all_outputs] $skipped] -path_delay max \
                -scene slow -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_cells [instance_of [get_full_name [get_property $path startpoint]]] 1
}

# A flop whose clock passes a clock gate gets no rising edge in OpenSTA in
# mode shift, where the gate's SE is held at 1, so the reference is taken
# among flops on buffers alone.
proc behind_clock_gate {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc statistics {values} {
  if {![llength $values]} {
    return {0 0.0 0.0 0.0}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]
}

# ==========================================================================
# Reference pin of each clock
# ==========================================================================

# The reference is the ungated flop whose arrival lies nearest the mean of
# all flops at the worse of the two corners, and the name settles a tie.
set rows {}
foreach clock $clocks {
  set arrivals [flop_arrivals $clock]
  if {![dict size $arrivals]} {
    error "no flop of $clock has a propagated arrival"
  }
  foreach index {0 1} corner {slow fast} {
    set all_values  {}
    set port_values {}
    dict for {name pair} $arrivals {
      lappend all_values [lindex $pair $index]
      if {[dict exists $port_cells [instance_of $name]]} {
        lappend port_values [lindex $pair $index]
      }
    }
    set figures($clock,$corner,all) [statistics $all_values]
    set figures($clock,$corner,port) [statistics $port_values]
  }
  set mean_slow [lindex $figures($clock,slow,all) 2]
  set mean_fast [lindex $figures($clock,fast,all) 2]

  set best ""
  dict for {name pair} [lsort -stride 2 -index 0 $arrivals] {
    if {[lindex $pair 2]} {
      continue
    }
    set gap [expr {max(abs([lindex $pair 0] - $mean_slow), abs([lindex $pair 1] - $mean_fast))}]
    if {$best eq "" || $gap < $best_gap} {
      set best     $name
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "every flop of $clock is behind a clock gate"
  }
  set reference($clock) $best
  set reference_arrival($clock) [dict get $arrivals $best]
  puts [format "reference %s: %s, %.1f ps from the mean" $clock $best $best_gap]
}

# ==========================================================================
# Constraints
# ==========================================================================

set out [open $::env(VIEW_SDC_OUT) w]
set name [file tail $::env(VIEW_SDC_OUT)]
puts $out "# [string repeat - 76]"
puts $out "# $name : mode $mode constraints of the routed block"
puts $out "# [string repeat - 76]"
puts $out ""
puts $out "# Written by flow/views_sdc.tcl from [file tail $project] and the final"
puts $out "# database ($::env(DESIGN_NAME).odb, SHA-256 $::env(LAYOUT_DIGEST)) with its parasitics,"
puts $out "# in the checkout of $::env(VIEW_BUILD)."
puts $out "# Edits are lost when the views are made again."
puts $out "#"
puts $out "# Port delays count from the clock arrival at one reference flop of each"
puts $out "# clock. Of the flops whose clock passes no clock gate, it is the one nearest"
puts $out "# the mean arrival of all the clock's flops at both corners. The table gives"
puts $out "# rising-edge arrivals in ps, midway between early and late, at SS (0.63 V,"
puts $out "# 100 C) and FF (0.77 V, 0 C), with the input driving cell of the project"
puts $out "# SDC. Clock ports without a clock in this mode are held at 0 to measure."
puts $out "#"
puts $out [format "#   %-9s %-6s %6s %7s %7s %7s %10s %6s %7s %7s" \
             clock corner flops first mean last reference "port" first last]
foreach clock $clocks {
  foreach index {0 1} corner {slow fast} {
    lassign $figures($clock,$corner,all) count first mean last
    lassign $figures($clock,$corner,port) port_count port_first port_mean port_last
    puts $out [format "#   %-9s %-6s %6d %7.1f %7.1f %7.1f %10.1f %6d %7.1f %7.1f" \
                 $clock $corner_label($corner) $count $first $mean $last \
                 [lindex $reference_arrival($clock) $index] $port_count $port_first $port_last]
  }
}
puts $out "#"
foreach clock $clocks {
  puts $out "#   $clock reference: $reference($clock)"
}
puts $out "#"
puts $out "# \"port\" counts the flops that a budgeted port reaches or is driven from."

# The project SDC follows without its banner, with the reference of the
# sign-off procedure replaced by the pin found above and the clocks
# propagated.
set body        [lrange $lines [lsearch -regexp $lines {^\s*$}] end]
set last_clock  -1
for {set index 0} {$index < [llength $body]} {incr index} {
  if {[regexp {^(create_clock|set_clock_uncertainty)} [lindex $body $index]]} {
    set last_clock $index
  }
}
if {$last_clock < 0} {
  error "$project creates no clock"
}

set index 0
foreach line $body {
  if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
    incr index
    continue
  }
  # OpenSTA passes no rising edge through a clock gate whose SE is held at
  # 1, so a shift view with scan_en under case analysis leaves every gated
  # flop untimed. The view leaves scan_en free, which times the functional
  # inputs of the flops in shift mode as well.
  if {$mode eq "shift" && [regexp {^\s*set_case_analysis\s+1\s+\[get_ports\s+scan_en\]} $line]} {
    puts $out "# scan_en is left free in this view: see the note in flow/views_sdc.tcl."
    incr index
    continue
  }
  if {[regexp {^(\s*set\s+\S+\s+)\[at_mean_arrival\s+(\S+)\]\s*$} $line -> head clock]} {
    set line "$head\[list -clock $clock -reference_pin \[get_pins {$reference($clock)}\]\]"
  }
  puts $out $line
  if {$index == $last_clock} {
    puts $out ""
    puts $out "# The block is routed, so every clock runs through its tree."
    puts $out "set_propagated_clock \[all_clocks\]"
  }
  incr index
}
close $out
puts "written: $::env(VIEW_SDC_OUT)"
