# ----------------------------------------------------------------------------
# sram_clocks.tcl : SRAM clocks tapped early off the register tree
# ----------------------------------------------------------------------------

set block      [ord::get_db_block]
set clock      clk_core
set tolerance  $::env(SRAM_CLOCK_TOLERANCE)
set tap_master [[ord::get_db] findMaster $::env(SRAM_TAP_BUFFER)]
set pin_master [[ord::get_db] findMaster [lindex $::env(SRAM_PIN_BUFFERS) 0]]

source [file join [file dirname [info script]] clock_arrivals.tcl]

# ==========================================================================
# Taps of the register tree
# ==========================================================================

# Every net of the tree between the root and the clock gates that carries
# the clock upright and is driven by a tree buffer. Nets behind a clock
# gate are left out, because the SRAMs run ungated.
proc tree_taps {root_net} {
  set taps    {}
  set pending [list [list $root_net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|OA222)} $master]} {
        continue
      }
      set flips [regexp {^(INV|CKINV)} $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set phase [expr {$inverted ^ $flips}]
          lappend pending [list [$output getNet] $phase]
          if {!$phase && [string match BUF* $master]} {
            lappend taps $output
          }
        }
      }
    }
  }
  return $taps
}

# Taps start behind the mux, so that the SRAMs take clk_scan in shift mode.
set root_net [[[clock_mux $clock] findITerm Y] getNet]
set taps     [tree_taps $root_net]
puts "Register tree of $clock: [llength $taps] taps"

estimate_parasitics -placement
set mean_ss [mean_register_arrival $clock slow]
puts [format "Mean register arrival %.1f ps" $mean_ss]

set tap_arrival {}
foreach output $taps {
  dict set tap_arrival $output [rising_arrival [sta::db_to_sta_pin $output] $clock slow]
}

# ==========================================================================
# Tap choice
# ==========================================================================

# Each SRAM gets two buffers of its own: a small one beside the tree buffer,
# which loads the tree no more than a flop does, and a large one beside the
# SRAM pin, which drives its 25 fF. The wire between them reaches no
# register, so it routes on the trunk layers. A tap serves four SRAMs at most.
# The nearest tap that is expected early enough is tried first, and delay
# buffers beside the pin make up the rest, since a long wire between the
# two buffers is the least certain part once routed. The best few are tried
# until one lands within a third of the tolerance, and the pin buffer's
# size then trims what is left.
set buffer_delay 65.0
set wire_delay   0.1
set stage_delay  12.0
set most_delays  12
set tries        20
set used_taps    {}

proc buffer_before {load_iterm master location suffix} {
  set name [string map {\\ {} [ _ ] _ . _} [[$load_iterm getInst] getName]]
  insert_buffer -buffer_cell [$master getName] -load_pins [list [sta::db_to_sta_pin $load_iterm]] \
    -location $location -buffer_name ${name}_clock_$suffix -net_name ${name}_clock_$suffix
  foreach iterm [[$load_iterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

# Buffers from the tap to the pin
proc hang_on {sram_iterm tap_output tap_master pin_master} {
  $sram_iterm connect [$tap_output getNet]
  set pin_buffer [buffer_before $sram_iterm $pin_master [iterm_centre $sram_iterm] pin]
  set tap_buffer [buffer_before [$pin_buffer findITerm A] $tap_master [iterm_centre $tap_output] tap]
  list $tap_buffer $pin_buffer
}

# One more buffer ahead of the pin buffer, midway along the wire
proc add_delay {buffers master} {
  set pin_buffer [lindex $buffers end]
  lassign [iterm_centre [$pin_buffer findITerm A]] x1 y1
  lassign [iterm_centre [[lindex $buffers end-1] findITerm Y]] x0 y0
  set location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  set delay    [buffer_before [$pin_buffer findITerm A] $master $location delay]
  linsert $buffers end-1 $delay
}

proc take_off {buffers} {
  foreach buffer [lreverse $buffers] {
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

proc sram_arrival {sram_iterm clock} {
  estimate_parasitics -placement
  rising_arrival [sta::db_to_sta_pin $sram_iterm] $clock slow
}

set schedule {}
foreach entry $::sram_clock_pins {
  set sram     [$block findInst [lindex $entry 0]]
  set sram_pin [$sram findITerm clk]
  set target   [expr {$mean_ss - [sram_advance $sram slow]}]
  lassign [iterm_centre $sram_pin] sram_x sram_y

  set expected {}
  set distances {}
  dict for {output arrival} $tap_arrival {
    if {[dict exists $used_taps $output] && [dict get $used_taps $output] >= 4} {
      continue
    }
    lassign [iterm_centre $output] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    dict set expected  $output [expr {$arrival + $buffer_delay + $wire_delay * $distance}]
    dict set distances $output $distance
  }

  # Each try corrects the expectation of the rest by its own miss. A tap
  # expected late by more than a stage, or early by more than the delay
  # buffers can make up, ranks behind every other.
  set best    {}
  set buffers {}
  set bias    0.0
  for {set try 0} {$try < $tries && [dict size $expected]} {incr try} {
    set ranked [lmap {output estimate} $expected {
      set miss [expr {$estimate + $bias - $target}]
      if {$miss > $stage_delay} {
        set rank [expr {1000 + $miss}]
      } elseif {$miss < -0.8 * $most_delays * $stage_delay} {
        set rank [expr {500 - $miss}]
      } else {
        set rank [dict get $distances $output]
      }
      list $rank $output
    }]
    set output   [lindex [lsort -real -index 0 $ranked] 0 1]
    set estimate [dict get $expected $output]
    dict unset expected $output

    set buffers  [hang_on $sram_pin $output $tap_master $pin_master]
    set achieved [sram_arrival $sram_pin $clock]
    set bias     [expr {$achieved - $estimate}]
    while {$achieved < $target - $stage_delay / 2 && [llength $buffers] < $most_delays + 2} {
      set buffers  [add_delay $buffers $tap_master]
      set achieved [sram_arrival $sram_pin $clock]
    }

    set error [expr {abs($achieved - $target)}]
    if {![llength $best] || $error < [lindex $best 0]} {
      set best [list $error $output [expr {[llength $buffers] - 2}]]
    }
    if {$error <= $tolerance / 3.0} {
      break
    }
    take_off $buffers
    set buffers {}
  }

  if {![llength $buffers]} {
    lassign $best error output delays
    set buffers [hang_on $sram_pin $output $tap_master $pin_master]
    for {set stage 0} {$stage < $delays} {incr stage} {
      set buffers [add_delay $buffers $tap_master]
    }
  }

  set pin_buffer [lindex $buffers end]
  set sizes      {}
  foreach name $::env(SRAM_PIN_BUFFERS) {
    $pin_buffer swapMaster [[ord::get_db] findMaster $name]
    set achieved [sram_arrival $sram_pin $clock]
    lappend sizes [list [expr {abs($achieved - $target)}] $name]
  }
  $pin_buffer swapMaster [[ord::get_db] findMaster [lindex [lsort -real -index 0 $sizes] 0 1]]

  foreach buffer $buffers {
    $buffer setDoNotTouch 1
    [[$buffer findITerm Y] getNet] setDoNotTouch 1
  }
  dict incr used_taps [lindex $best 1]
  lappend schedule [list $sram_pin [lindex $best 1] $target]
}

# ==========================================================================
# Built offsets
# ==========================================================================

estimate_parasitics -placement
set mean_ff [mean_register_arrival $clock fast]

puts [format "%-40s %-34s %8s %8s %8s %8s" SRAM tap ss_plan ss_built ff_plan ff_built]
foreach entry $schedule {
  lassign $entry sram_pin output target
  set pin [sta::db_to_sta_pin $sram_pin]
  puts [format "%-40s %-34s %8.1f %8.1f %8.1f %8.1f" [[$sram_pin getInst] getName] [[$output getNet] getName] \
    $target [rising_arrival $pin $clock slow] \
    [expr {$mean_ff - [sram_advance [$sram_pin getInst] fast]}] [rising_arrival $pin $clock fast]]
}
