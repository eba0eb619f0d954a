# ----------------------------------------------------------------------------
# pins.tcl : port regions by interface and edge
# ----------------------------------------------------------------------------

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

proc ports_like {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# The reassembly block sets the client pins and the middle of the strip.
set block_left  $core_x1
set block_right $core_x0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    set block_left  [expr {min($block_left,  [$box xMin] / double($dbu))}]
    set block_right [expr {max($block_right, [$box xMax] / double($dbu))}]
  }
}

# ==========================================================================
# North edge: client in and out, above the reassembly block
# ==========================================================================

set_io_pin_constraint -region top:$block_left-$block_right -pin_names [ports_like cin_* cout_*]

# ==========================================================================
# South edge: plane links in plane order, clock and reset at the middle
# ==========================================================================

# Planes 0 and 1 share the part west of the block, plane 2 has the block and
# the column of its deskew SRAM, and planes 3 and 4 take slices of the same
# width at the east end.
set west_end [expr {$core_x0 + $::env(WEST_END_WIDTH)}]
set slice    [expr {($block_left - $west_end) / 2.0}]
set edges    [list $west_end [expr {$west_end + $slice}] $block_left \
                [expr {$core_x1 - 2 * $slice}] [expr {$core_x1 - $slice}] $core_x1]

for {set plane 0} {$plane < 5} {incr plane} {
  set from [lindex $edges $plane]
  set to   [lindex $edges [expr {$plane + 1}]]
  set_io_pin_constraint -region bottom:$from-$to -pin_names [ports_like ptx${plane}_* prx${plane}_*]
}

set middle [expr {($core_x0 + $core_x1) / 2.0}]
set_io_pin_constraint -region bottom:[expr {$middle - 4}]-[expr {$middle + 4}] \
  -pin_names {clk_core rst_core_n}

# ==========================================================================
# West edge: register port, scan and the slow clocks
# ==========================================================================

set_io_pin_constraint -region left:* -pin_names [ports_like reg_* scan_* clk_reg clk_scan rst_reg_n]
