# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set core_chains   15
set column_width  4.0
set gate_master   [$db findMaster $::env(SCAN_PORT_GATE)]
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]

source [file join [file dirname [info script]] scan_procs.tcl]

# ==========================================================================
# Flops by clock domain
# ==========================================================================

proc flops_of_clock {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend flops [list $inst {*}[centre_of $inst]]
    }
  }
  return $flops
}

set core_flops     [flops_of_clock clk_core]
set register_flops [flops_of_clock clk_reg]

set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flop_count
  }
}
if {$scan_flop_count != [llength $core_flops] + [llength $register_flops]} {
  error "scan flops: $scan_flop_count, of which [llength $core_flops] on clk_core and\
         [llength $register_flops] on clk_reg"
}

# ==========================================================================
# Chain order
# ==========================================================================

# clk_core flops in strips of equal count from west to east, clk_reg flops
# in the last chain
set by_x  [lsort -real -index 1 $core_flops]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last  [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [ends_clear [snake [lrange $by_x $first $last] $column_width]]
}
lappend chains [ends_clear [snake $register_flops $column_width]]

# ==========================================================================
# Ties of the swap
# ==========================================================================

# The swap left SI on tie cells under dont_touch, which must go first.
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    $inst setDoNotTouch 0
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
}

# ==========================================================================
# Stitching
# ==========================================================================

# A buffer beside a port, between it and the net that it had
proc port_buffer {port_name buffer_master} {
  set block  [ord::get_db_block]
  set bterm  [$block findBTerm $port_name]
  set net    [$bterm getNet]
  set box    [$bterm getBBox]
  set core   [$block getCoreArea]
  regsub -all {\W} $port_name _ name
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set inner  [odb::dbNet_create $block ${name}_inner]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setLocation [expr {max([$core xMin], min([$core xMax], [$box xMin]))}] \
    [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]
  $buffer setPlacementStatus PLACED

  # The repairs would take the buffer out, since functional mode times no
  # path through it. In R12 scan_in[15] met its gate with no buffer, which
  # sign-off fails.
  $buffer setDoNotTouch 1
}

# scan_in reaches the first flop through a gate that scan_mode opens, so
# that in functional mode the port drives nothing that is timed.
proc gated_scan_in {port_name flop gate_master} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  regsub -all {\W} $port_name _ name
  set gate  [odb::dbInst_create $block $gate_master ${name}_gate]
  set net   [odb::dbNet_create $block ${name}_gated]
  [$gate findITerm A] connect [[$block findBTerm $port_name] getNet]
  [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
  [$gate findITerm Y] connect $net
  lassign [centre_of $flop] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
  return $net
}

# The RTL ties every scan output low. The tie goes, and a gate drives the
# port from the last flop while scan_mode is high, so that the port stays
# low in functional mode as the RTL has it.
proc drive_scan_out {port_name flop gate_master} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set net   [[$block findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match TIELO* [[$driver getMaster] getName]]} {
        error "$port_name is driven by [$driver getName], not by a tie cell"
      }
      odb::dbInst_destroy $driver
    }
  }
  regsub -all {\W} $port_name _ name
  set gate [odb::dbInst_create $block $gate_master ${name}_gate]
  [$gate findITerm A] connect [output_net $flop]
  [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
  [$gate findITerm Y] connect $net
  lassign [centre_of $flop] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
}

set chain 0
foreach order $chains {
  set previous [gated_scan_in "scan_in\[$chain\]" [lindex $order 0] $gate_master]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }
  drive_scan_out "scan_out\[$chain\]" [lindex $order end] $gate_master
  port_buffer "scan_in\[$chain\]" $buffer_master
  port_buffer "scan_out\[$chain\]" $buffer_master
  incr chain
}
write_chain_record $chains

# New cells join the supplies.
global_connect
