# ----------------------------------------------------------------------------
# port_regions.tcl : plane port registers fenced near their pins
# ----------------------------------------------------------------------------

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

set row_height  0.27
set fence_use   0.4
set fence_width 100.0

# Slices as the pins have them: planes 0 and 1 west of the reassembly
# block, plane 2 under it and planes 3 and 4 east of it.
set block_left $core_x1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set block_left [expr {min($block_left, [[$inst getBBox] xMin] / double($dbu))}]
  }
}
set west_end [expr {$core_x0 + $::env(WEST_END_WIDTH)}]
set slice    [expr {($block_left - $west_end) / 2.0}]
set edges    [list $west_end [expr {$west_end + $slice}] $block_left \
                [expr {$core_x1 - 2 * $slice}] [expr {$core_x1 - $slice}] $core_x1]

# ==========================================================================
# Port registers
# ==========================================================================

# The flop at the far end of a port's net, through buffers and inverters
proc port_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} $master]} {
        foreach other [$inst getITerms] {
          if {$other ne $iterm && [[$other getMTerm] getSigType] eq "SIGNAL"} {
            set next [$other getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# ==========================================================================
# Fences
# ==========================================================================

# Global placement pulled the transmit planes towards the segmenter and
# left the port registers of planes 3 and 4 up to 300 um from their pins,
# which the port budget cannot carry. Each plane's port registers get a band
# of rows sized for them alone, so the slice keeps its rows for the rest.
# The band lies on the bottom rows where the slice is mostly free of deskew
# SRAMs, and else just above them, clear of the SRAM pins in the channels.
set wide_free 100.0

for {set plane 0} {$plane < 5} {incr plane} {
  set x0 [lindex $edges $plane]
  set x1 [lindex $edges [expr {$plane + 1}]]

  set members {}
  set area    0.0
  foreach bterm [$block getBTerms] {
    if {![regexp "^(ptx|prx)$plane\_" [$bterm getName]]} {
      continue
    }
    set flop [port_register $bterm]
    if {$flop ne "" && [lsearch -exact $members $flop] < 0} {
      lappend members $flop
      set master [$flop getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }

  # Free stretches of the bottom rows, and the top of the SRAMs there
  set free   [list [list $x0 $x1]]
  set sram_y $core_y0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box   [$inst getBBox]
    set halo  [expr {[[$inst getHalo] xMin] / double($dbu)}]
    set left  [expr {[$box xMin] / double($dbu) - $halo}]
    set right [expr {[$box xMax] / double($dbu) + $halo}]
    if {[$box yMin] / double($dbu) > $core_y0 + 1.0 || $right <= $x0 || $left >= $x1} {
      continue
    }
    set sram_y [expr {max($sram_y, [$box yMax] / double($dbu) + $halo)}]
    set cut {}
    foreach stretch $free {
      lassign $stretch from to
      if {$from < $left} {
        lappend cut [list $from [expr {min($to, $left)}]]
      }
      if {$to > $right} {
        lappend cut [list [expr {max($from, $right)}] $to]
      }
    }
    set free $cut
  }
  set widest [lindex [lsort -real -decreasing -index 0 [lmap stretch $free {
    list [expr {[lindex $stretch 1] - [lindex $stretch 0]}] {*}$stretch
  }]] 0]

  if {[lindex $widest 0] >= $wide_free} {
    lassign $widest width x0 x1
    set y0 $core_y0
  } else {
    set y0 [expr {$core_y0 + ceil(($sram_y - $core_y0) / $row_height) * $row_height}]
  }

  # A band much wider than a slice spreads the port registers, and the
  # clock branch behind their gate, over the whole middle of the strip.
  if {$x1 - $x0 > $fence_width} {
    set middle [expr {($x0 + $x1) / 2.0}]
    set x0     [expr {$middle - $fence_width / 2.0}]
    set x1     [expr {$middle + $fence_width / 2.0}]
  }
  set height [expr {ceil($area / $fence_use / ($x1 - $x0) / $row_height) * $row_height}]

  set region [odb::dbRegion_create $block ports_$plane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round(($y0 + $height) * $dbu)}]
  set group [odb::dbGroup_create $region ports_$plane]
  foreach flop $members {
    $group addInst $flop
  }
  puts [format "Plane %d: %3d port registers in x %6.1f to %6.1f, y %5.1f to %5.1f" \
    $plane [llength $members] $x0 $x1 $y0 [expr {$y0 + $height}]]
}
