# ----------------------------------------------------------------------------
# cts_setup.tcl : clock roots and SRAM pins before the tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ==========================================================================
# Wires
# ==========================================================================

# The platform prices clock wires at the M2 to M7 average. The trunk runs on
# M5 and above, so the tree is built against M5.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-M7

# ==========================================================================
# Clock gates
# ==========================================================================

# The RTL's clock gates are RVT cells, and most registers sit behind one.
# Their LVT twins, of the same footprint, take about 10 ps off each gated
# branch at SS (R9's latest branch: 370.4 to 360.2 ps on the flow's
# extraction), so the tree is built with those. Both speed grades take the
# SLVT twins (CLOCK_GATE_VT), because their latest registers sat behind LVT
# gates over the 350 ps target (350.2 ps at 1.2 GHz in R21, 351.3 ps at
# 1.1 GHz in R36).
set gate_vt [expr {[info exists ::env(CLOCK_GATE_VT)] ? $::env(CLOCK_GATE_VT) : "L"}]
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx[0-9]+_ASAP7_75t)_R$} [[$inst getMaster] getName] -> stem]} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}_$gate_vt]
    incr swapped
  }
}
puts "Clock gates to ${gate_vt}VT: $swapped"

# ==========================================================================
# Clock mux at the clock root
# ==========================================================================

# The clk_core mux also takes clk_scan and scan_mode from the west edge, and
# placement leaves it there. It moves beside the clk_core pin, so that the
# tree starts at mid-south. The clk_reg mux stays west with its pins and
# registers.
set dbu      [$block getDbUnitsPerMicron]
set root_pin [[$block findBTerm clk_core] getBBox]
set root_x   [$root_pin xMin]
set root_y   [[$block getCoreArea] yMin]

set core_mux [[lindex [[[$block findBTerm clk_core] getNet] getITerms] 0] getInst]
$core_mux setLocation $root_x $root_y
$core_mux setPlacementStatus PLACED

# Each clock port drives a buffer of its own ahead of the mux logic. So does
# scan_mode, which the repairs leave unbuffered under its case analysis
# although it runs the length of the strip.
foreach port {clk_core clk_reg scan_mode} {
  set bterm [$block findBTerm $port]
  set box   [$bterm getBBox]
  set x     [expr {max([[$block getCoreArea] xMin], [$box xMin]) / double($dbu)}]
  set y     [expr {max([[$block getCoreArea] yMin], [$box yMin]) / double($dbu)}]
  insert_buffer -buffer_cell $::env(SCAN_CLOCK_BUFFER) -net [[$bterm getNet] getName] \
    -location [list $x $y] -buffer_name ${port}_port_buffer -net_name ${port}_port
}
foreach inst [$block getInsts] {
  if {[regexp {^(clk_core|clk_reg|scan_mode)_port_buffer} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# ==========================================================================
# Scan clock line
# ==========================================================================

# Evenly spaced strong buffers from a start point to given load pins, kept
# through later repair. Each new buffer goes in next to the loads, so they
# are laid from the start point on.
proc buffer_line {load_pins from to name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set spacing  60.0
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages   [expr {max(1, int(ceil($distance / $spacing)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / ($stages + 1)}]
    insert_buffer -buffer_cell $::env(SCAN_CLOCK_BUFFER) -load_pins $load_pins \
      -location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]] \
      -buffer_name ${name}_buffer -net_name $name
  }
  puts "Scan line $name: $stages buffers over [format %.0f $distance] um"
}

# clk_scan is held at 0 in the flow's mode, so no tree is built for it. Its
# run from the west edge to the clk_core mux gets a line of buffers.
set scan_pin  [[$block findBTerm clk_scan] getBBox]
set scan_pins {}
foreach iterm [$core_mux getITerms] {
  if {[$iterm getNet] eq [[$block findBTerm clk_scan] getNet]} {
    lappend scan_pins [sta::db_to_sta_pin $iterm]
  }
}
set root [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
buffer_line $scan_pins [list [expr {[$scan_pin xMin] / double($dbu)}] [expr {[$scan_pin yMin] / double($dbu)}]] \
  $root scan_clock

# The mux's select inputs come from scan_mode at the west edge as well, and
# under case analysis no repair drives their long wires. Each gets a line of
# buffers from its driver, and an inverter driving one of them, which also
# feeds the SRAM enables along the strip, gets a strong size. A single
# buffer beside the driver left 335 ps of slew at the mux in R8.
foreach iterm [$core_mux getITerms] {
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $net eq "NULL" || [regexp {^(scan_clock|clk_core)} [$net getName]]} {
    continue
  }
  set driver $core_mux
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {[regsub {^INVx[0-9]+_} [[$driver getMaster] getName] INVx8_ strong]} {
    $driver swapMaster [[ord::get_db] findMaster $strong]
    $driver setDoNotTouch 1
  }
  set location [lmap value [$driver getLocation] {expr {$value / double($dbu)}}]
  buffer_line [list [sta::db_to_sta_pin $iterm]] $location $root scan_select
}

foreach inst [$block getInsts] {
  if {[regexp {^scan_(clock|select)_buffer} [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}

detailed_placement

# ==========================================================================
# SRAM clock pins
# ==========================================================================

# The tree builder would give the SRAMs a tree of their own, clocked well
# before the flops. Their pins come off the clock now and are hung on the
# register tree once it stands.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
