# ----------------------------------------------------------------------------
# scan_order.tcl : chains ordered by clock leaf once the tree stands
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_procs.tcl]

set block        [ord::get_db_block]
set column_width 4.0

# ==========================================================================
# Chains as stitched on the placement
# ==========================================================================

set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

set chains {}
set handle [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $handle text] >= 0} {
  if {[string match #* $text]} {
    continue
  }
  if {[lindex $text 0] eq "chain"} {
    lappend chains {}
    continue
  }
  lset chains end [concat [lindex $chains end] [list [dict get $by_name [lindex $text 1]]]]
}
close $handle

# ==========================================================================
# Leaf arrivals
# ==========================================================================

# A shift hop meets hold at the fast corner when its capturing flop is
# clocked no later than its launching one, so each chain runs through its
# clock leaves from the latest to the earliest. Neighbours on one leaf
# share their clock path.
estimate_parasitics -placement

proc leaf_of {flop} {
  [[$flop findITerm CLK] getNet] getName
}

set leaf_arrival {}
foreach order $chains {
  foreach flop $order {
    set leaf [leaf_of $flop]
    if {![dict exists $leaf_arrival $leaf]} {
      set pin     [sta::db_to_sta_pin [$flop findITerm CLK]]
      set arrival ""
      foreach clock {clk_core clk_reg} {
        if {$arrival eq ""} {
          set arrival [rising_arrival $pin $clock fast]
        }
      }
      if {$arrival eq ""} {
        error "no clock arrival at [$flop getName]"
      }
      dict set leaf_arrival $leaf $arrival
    }
  }
}

# Hops between flops on different leaves, and their length in um
proc hop_census {chains} {
  set crossings 0
  set length    0.0
  foreach order $chains {
    set previous ""
    foreach flop $order {
      if {$previous ne ""} {
        if {[leaf_of $flop] ne [leaf_of $previous]} {
          incr crossings
        }
        lassign [centre_of $flop] x1 y1
        lassign [centre_of $previous] x0 y0
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $flop
    }
  }
  list $crossings $length
}

# ==========================================================================
# New order
# ==========================================================================

set ordered {}
foreach order $chains {
  set groups {}
  foreach flop $order {
    dict lappend groups [leaf_of $flop] [list $flop {*}[centre_of $flop]]
  }
  set keyed [lmap leaf [dict keys $groups] {list [dict get $leaf_arrival $leaf] $leaf}]
  set new_order {}
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    lappend new_order {*}[snake [dict get $groups [lindex $entry 1]] $column_width]
  }
  lappend ordered [ends_clear $new_order]
}

lassign [hop_census $chains] crossings_before length_before
lassign [hop_census $ordered] crossings_after length_after
puts [format "Scan order: %d leaves, hops across leaves %d -> %d, chain wire %.0f -> %.0f um" \
  [dict size $leaf_arrival] $crossings_before $crossings_after $length_before $length_after]

# ==========================================================================
# Stitching again
# ==========================================================================

# The scan input gate and the scan output gate keep their ports and move
# beside the new first and last flops.
proc move_beside {inst flop} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [centre_of $flop] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

set chain 0
foreach order $ordered {
  set in_gate  [$block findInst scan_in_${chain}__gate]
  set out_gate [$block findInst scan_out_${chain}__gate]
  if {$in_gate eq "NULL" || $out_gate eq "NULL"} {
    error "scan chain $chain has no scan port gates"
  }

  set previous [[$in_gate findITerm Y] getNet]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $flop]
  }
  set tail [$out_gate findITerm A]
  $tail disconnect
  $tail connect $previous

  move_beside $in_gate [lindex $order 0]
  move_beside $out_gate [lindex $order end]
  incr chain
}
write_chain_record $ordered
