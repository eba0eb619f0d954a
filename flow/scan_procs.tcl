# ----------------------------------------------------------------------------
# scan_procs.tcl : chain order and stitching shared by the scan steps
# ----------------------------------------------------------------------------

proc centre_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Columns of a few microns, read up and down in turn, keep every hop short.
proc snake {flops column_width} {
  set x_min [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 1}]]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {int(($x - $x_min) / $column_width)}]
    set key    [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}

# A chain that ends on a synchroniser's first stage would carry its
# unsettled value straight to a port, and one that starts there would put
# the scan input under the synchroniser's bound. Such flops move from either
# end to the middle of the chain.
proc first_stage {inst} {
  string match {*sync.meta*} [$inst getName]
}

proc ends_clear {order} {
  set moved {}
  while {[first_stage [lindex $order end]]} {
    lappend moved [lindex $order end]
    set order [lrange $order 0 end-1]
  }
  while {[first_stage [lindex $order 0]]} {
    lappend moved [lindex $order 0]
    set order [lrange $order 1 end]
  }
  linsert $order [expr {[llength $order] / 2}] {*}$moved
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Each flop gives out QN, so a bit flips at every flop it passes. The
# record gives, for each chain, its ports, its length and whether scan_out
# shows scan_in inverted, then each flop from scan_in on and whether it
# holds the shifted bit inverted.
proc write_chain_record {chains} {
  set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
  puts $record "# chain NUMBER SCAN_IN SCAN_OUT LENGTH INVERTED"
  puts $record "# POSITION FLOP INVERTED"

  set chain 0
  foreach order $chains {
    set length [llength $order]
    puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length [expr {$length % 2}]"
    set position 0
    foreach flop $order {
      puts $record "$position [string map {\\ {}} [$flop getName]] [expr {$position % 2}]"
      incr position
    }
    puts [format "Scan chain %2d: %5d flops, first %s, last %s" $chain $length \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
  }
  close $record
}
