# ----------------------------------------------------------------------------
# rev2.tcl : saturating counters and revision 0x02 on the routed block
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

foreach corner {slow fast} {
  read_spef -corner $corner $::env(REV2_SPEF)
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ==========================================================================
# Layout before the edits
# ==========================================================================

# Pins of each signal net and place of each cell, to find the wires that the
# edits leave behind. Fill cells are taken out for the new cells and put
# back at the end.
proc layout_state {} {
  set pins   {}
  set places {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins $net [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places $inst [$inst getLocation]
  }
  list $pins $places
}

remove_fillers
lassign [layout_state] pins_before places_before

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ==========================================================================
# Registers by name
# ==========================================================================

# Register cells carry their RTL name and a suffix for the register kind.
# The database escapes the brackets in their names.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_regs\.|u_reg_bridge\.)([^$]+)\$} [string map {\\ {}} [$inst getName]] -> unit name]} {
    dict set registers $unit$name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the routed block"
  }
  dict get $::registers $name
}

# The scan flops have only an inverted output, so every register is read
# here as the complement of its value.
proc inverted {name} {
  set iterm [[register $name] findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "register $name has no QN net"
  }
  $iterm getNet
}

proc bits {name low high} {
  set nets {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend nets [inverted $name\[$bit\]]
  }
  return $nets
}

# ==========================================================================
# New cells
# ==========================================================================

set new_cells {}
set is_new    {}
set placed    {}
set serial    0

# A cell of $master (RVT unless named in full) with its inputs on the nets
# given, and its output Y on a new net, which it returns
proc gate {master args} {
  if {![string match *_ASAP7_* $master]} {
    set master ${master}_ASAP7_75t_R
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] rev2_[incr ::serial]]
  foreach {pin net} $args {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $::block rev2_net_$::serial]
  [$inst findITerm Y] connect $output
  lappend ::new_cells $inst
  dict set ::is_new $inst 1
  return $output
}

# One when every net is one
proc all_high {nets} {
  while {[llength $nets] > 1} {
    set next {}
    foreach {a b c d} $nets {
      if {$d ne ""} {
        lappend next [gate AND4x1 A $a B $b C $c D $d]
      } elseif {$c ne ""} {
        lappend next [gate AND3x1 A $a B $b C $c]
      } elseif {$b ne ""} {
        lappend next [gate AND2x2 A $a B $b]
      } else {
        lappend next $a
      }
    }
    set nets $next
  }
  return $nets
}

# One when every net is zero
proc all_low {nets} {
  while {[llength $nets] > 3} {
    set next {}
    foreach {a b c d} $nets {
      if {$d ne ""} {
        lappend next [gate OR4x1 A $a B $b C $c D $d]
      } elseif {$c ne ""} {
        lappend next [gate OR3x1 A $a B $b C $c]
      } elseif {$b ne ""} {
        lappend next [gate OR2x2 A $a B $b]
      } else {
        lappend next $a
      }
    }
    set nets $next
  }
  switch [llength $nets] {
    1 { gate INVx1 A [lindex $nets 0] }
    2 { gate NOR2x1 A [lindex $nets 0] B [lindex $nets 1] }
    3 { gate NOR3x1 A [lindex $nets 0] B [lindex $nets 1] C [lindex $nets 2] }
  }
}

# The register's D input goes through a new cell, whose other inputs are
# given, and the old D net enters on pin $pin. The cell starts on the
# register, so that the old D net keeps its length and the new one is short.
proc ahead_of_d {name master pin args} {
  set register [register $name]
  set d [$register findITerm D]
  set old [$d getNet]
  $d disconnect
  set net [gate $master {*}$args $pin $old]
  $d connect $net
  set inst [lindex $::new_cells end]
  $inst setLocation {*}[$register getLocation]
  $inst setPlacementStatus PLACED
  dict set ::placed $inst 1
  return $inst
}

# ==========================================================================
# Counter saturation
# ==========================================================================

# Counter order as in the register file: CHECK_ERR 0 to 4, ERASED 0 to 4,
# REBUILT, LOST, TX_CELLS, RX_CELLS. LOST adds up to seven in a cycle, the
# others one.
set counters 14
set lost     11

# The counter's carry path from counter_hit is the longest in the register
# file, and the new OR ahead of each D input adds about 40 ps to it at SS.
# The ORs are LVT, since in a trial the timer found no path through an SLVT
# OR. The late sum enters on the faster pin B, and each hit register feeds
# the new cells through one buffer, so that its own net keeps its load.
#
# A counter saturates when its base, the written value on a write cycle and
# its own value otherwise, plus the increment carries out of bit 31. Each
# D input is then forced to one, except in reset, so the register holds
# 0xFFFF_FFFF. The increment and hit registers and rst_q are the same ones
# that feed the adder, so the carry is taken in the same cycle.
set reset_q       [gate INVx1 A [inverted u_regs.rst_q]]
set wdata_q       [bits u_regs.counter_wdata 0 31]
set wdata_top     [all_low [lrange $wdata_q 3 31]]
set wdata_ones    [gate AND2x2 A $wdata_top B [all_low [lrange $wdata_q 0 2]]]

for {set counter 0} {$counter < $counters} {incr counter} {
  set value_q [bits u_regs.g_counter\[$counter\].value 0 31]
  set hit_q   [gate BUFx2 A [inverted u_regs.counter_hit\[$counter\]]]
  set hit     [gate INVx1 A $hit_q]

  if {$counter == $lost} {
    # Carry of the low three bits, on complements: MAJ is self-dual.
    set base_top_n [gate AOI22x1 A1 $hit A2 $wdata_top B1 $hit_q B2 [all_low [lrange $value_q 3 31]]]
    set low_q {}
    foreach bit {0 1 2} {
      lappend low_q [gate AO22x1 A1 $hit A2 [lindex $wdata_q $bit] B1 $hit_q B2 [lindex $value_q $bit]]
    }
    set lost_q  [bits u_regs.lost_q 0 2]
    set carry_n [gate OR2x2 A [lindex $low_q 0] B [lindex $lost_q 0]]
    set carry_n [gate MAJx2 A [lindex $low_q 1] B [lindex $lost_q 1] C $carry_n]
    set carry_n [gate MAJx2 A [lindex $low_q 2] B [lindex $lost_q 2] C $carry_n]
    set saturate [gate NOR3x1 A $reset_q B $carry_n C $base_top_n]
  } else {
    set event    [expr {$counter < $lost ? $counter : $counter - 1}]
    set base_n   [gate AOI22x1 A1 $hit A2 $wdata_ones B1 $hit_q B2 [all_low $value_q]]
    set saturate [gate NOR3x1 A $reset_q B [inverted u_regs.event_q\[$event\]] C $base_n]
  }

  for {set bit 0} {$bit < 32} {incr bit} {
    ahead_of_d u_regs.g_counter\[$counter\].value\[$bit\] OR2x2_ASAP7_75t_L B A $saturate
  }
}

# ==========================================================================
# Revision 0x02
# ==========================================================================

# A read of ID (word 0) returns 0x5341_5202. Its data is taken into the
# bridge's hold_data, which is zero on a write, so bit 0 is cleared and bit
# 1 set on a read of word 0 only.
set id_read    [all_high [bits u_reg_bridge.acc_addr 2 15]]
set id_read_n  [gate INVx1 A $id_read]
ahead_of_d u_reg_bridge.hold_data\[0\] AND2x2 A B $id_read_n
ahead_of_d u_reg_bridge.hold_data\[1\] AO21x1 B A1 $id_read A2 [inverted u_reg_bridge.acc_write]


# ==========================================================================
# Placement of the new cells
# ==========================================================================

# Each new cell but those ahead of a D input starts at the mean place of
# the cells that it connects to, in the order made, so inputs come first. The routed cells are locked
# while the new ones are legalised, and none of them moves.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach inst $new_cells {
  if {[dict exists $placed $inst]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && (![dict exists $is_new $cell] || [dict exists $placed $cell])} {
        lassign [centre $cell] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
  dict set placed $inst 1
}

# ==========================================================================
# Timing of the new cells
# ==========================================================================

# Only the new cells and the nets that they touch may be repaired, so every
# other cell and net is held for the repairs and released after them.
set new_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set new_nets [$iterm getNet] 1
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_nets $net] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

set_dont_use $::env(DONT_USE_CELLS)
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

foreach object $held {
  $object setDoNotTouch 0
}

# ==========================================================================
# Legalisation and routing
# ==========================================================================

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $places_before $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets that are new or changed pins, or touch a moved cell, lose their
# wires and are routed again.
lassign [layout_state] pins_after places_after
set stale {}
dict for {net pins} $pins_after {
  if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} {
    dict set stale $net 1
  }
}
set moved 0
dict for {inst place} $places_after {
  if {[dict exists $places_before $inst] && [dict get $places_before $inst] ne $place} {
    incr moved
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set stale [$iterm getNet] 1
      }
    }
  }
}
foreach net [dict keys $stale] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Revision 2 cells: [llength $new_cells] made, [expr {[dict size $places_after] - [dict size $places_before]}] added in all, $moved routed cells moved"
puts "Revision 2 nets routed again: [dict size $stale]"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/rev2_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/5_route.odb
