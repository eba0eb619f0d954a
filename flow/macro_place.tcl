# ----------------------------------------------------------------------------
# macro_place.tcl : deskew and reassembly SRAMs along the strip
# ----------------------------------------------------------------------------

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Placement grid
set channel    $::env(SRAM_PIN_CHANNEL)
set west_end   $::env(WEST_END_WIDTH)
set site_width 0.054
set row_grid   2.16

# Queries and placement
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc on_site_grid {x} {
  global core_x0 site_width
  expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}
}

# y goes on the grid shared by rows and M4 tracks, so the SRAM pins stay
# on track. x is already on the manufacturing grid.
proc put_macro {inst x y orientation} {
  global row_grid
  set x [expr {round($x * 1000) / 1000.0}]
  set y [expr {floor($y / $row_grid + 1e-6) * $row_grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "  %-48s %-4s x %8.3f y %8.3f" [$inst getName] $orientation $x $y]
}

# ==========================================================================
# Reassembly block
# ==========================================================================

# Eight SRAMs on the north edge in four pairs, one pair per 128-bit quarter
# of the cell. The two SRAMs of a pair face each other across one channel.
set reassembly [macros_of fakeram_256x128]
if {[llength $reassembly] != 8} {
  error "expected 8 reassembly SRAMs, found [llength $reassembly]"
}
lassign [master_size [lindex $reassembly 0]] reasm_width reasm_height

set pair_width  [expr {2 * $reasm_width + $channel}]
set block_width [expr {4 * $pair_width}]

set deskew [macros_of fakeram7_64x256]
if {[llength $deskew] != 5} {
  error "expected 5 deskew SRAMs, found [llength $deskew]"
}
lassign [master_size [lindex $deskew 0]] deskew_width deskew_height

# Slices of planes 0, 1, 3 and 4 share what is left of the strip once the
# west end, the reassembly block and the column of deskew SRAM 2 are taken.
set strip_width [expr {$core_x1 - $core_x0}]
set slice_width [expr {($strip_width - $west_end - $block_width - $channel - $deskew_width) / 4.0}]
set block_left  [on_site_grid [expr {$core_x0 + $west_end + 2 * $slice_width}]]
set block_right [expr {$block_left + $block_width}]
set block_y     [expr {$core_y1 - $reasm_height}]

puts "Reassembly block x $block_left to $block_right, slices $slice_width um"

# Pairs by quarter, bank 0 on the west

foreach inst $reassembly {
  set name [$inst getName]
  if {![regexp {bank(\d)_q(\d)} $name -> bank quarter]} {
    error "cannot tell bank and quarter of $name"
  }
  set pair_x [expr {$block_left + $quarter * $pair_width}]
  if {$bank == 0} {
    put_macro $inst $pair_x $block_y MY
  } else {
    put_macro $inst [expr {$pair_x + $reasm_width + $channel}] $block_y R0
  }
}

# ==========================================================================
# Deskew SRAMs
# ==========================================================================

# On the south edge, each in its plane's slice with its pins towards the
# centre, and packed towards the reassembly block one channel apart.
foreach inst $deskew {
  if {![regexp {rx\D*(\d+)} [$inst getName] -> plane]} {
    error "cannot tell the plane of [$inst getName]"
  }
  set sram($plane) $inst
}

set x1 [on_site_grid [expr {$block_left - $channel - $deskew_width}]]
set x0 [on_site_grid [expr {$x1 - $channel - $deskew_width}]]
set x2 [on_site_grid [expr {$block_right + $channel}]]
set x3 [on_site_grid [expr {$x2 + $deskew_width + $channel}]]
set x4 [on_site_grid [expr {$x3 + $deskew_width + $channel}]]

# Planes 0 and 1 west of the block, 2 to 4 east of it
put_macro $sram(0) $x0 $core_y0 MY
put_macro $sram(1) $x1 $core_y0 MY
put_macro $sram(2) $x2 $core_y0 R0
put_macro $sram(3) $x3 $core_y0 R0
put_macro $sram(4) $x4 $core_y0 R0

# Rows in a gap narrower than a channel would be too short for taps.
foreach gap [list [expr {$x0 - $core_x0}] [expr {$core_x1 - $x4 - $deskew_width}]] {
  if {$gap < -0.001 || ($gap > 0.5 && $gap < $channel)} {
    error "a gap of $gap um at the end of the strip is below the $channel um channel"
  }
}

# ==========================================================================
# Keep-outs
# ==========================================================================

# Halos as wide as the row cut around each SRAM
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach inst [concat $reassembly $deskew] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
