# ----------------------------------------------------------------------------
# report_stage.tcl : timing, clocks and cells of a saved stage
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) [file rootname $::env(STAGE_DB)].sdc

# The constraints as signed off, against the built tree
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)

if {[info exists ::env(STAGE_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_SPEF)
  }
} else {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}

set block  [ord::get_db_block]
set report [open $::env(STAGE_REPORT_FILE) w]

proc line {args} {
  global report
  puts $report [format {*}$args]
}

# ==========================================================================
# Slack
# ==========================================================================

# Worst slack of any end, and the sum over the ends that fail
proc worst_and_total {corner side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scene $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scene $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  list $worst $total
}

line "%-28s %10s %12s" "" "worst ps" "total ps"
lassign [worst_and_total slow max] worst total
line "%-28s %10.1f %12.1f" "setup, slow corner" $worst $total
lassign [worst_and_total fast min] worst total
line "%-28s %10.1f %12.1f" "hold, fast corner" $worst $total
lassign [worst_and_total slow min] worst total
line "%-28s %10.1f %12.1f" "hold, slow corner" $worst $total
line ""

# ==========================================================================
# Clock arrivals
# ==========================================================================

source [file join [file dirname [info script]] clock_arrivals.tcl]

line "%-10s %-6s %8s %8s %8s %8s %8s" clock corner registers first mean last spread
foreach clock {clk_core clk_reg} {
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {![is_macro_pin $pin]} {
        set arrival [rising_arrival $pin $clock $corner]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
    }
    set first [tcl::mathfunc::min {*}$arrivals]
    set last  [tcl::mathfunc::max {*}$arrivals]
    set mean  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set mean_arrival($clock,$corner) $mean
    line "%-10s %-6s %8d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $arrivals] \
      $first $mean $last [expr {$last - $first}]
  }
}
line ""

# SRAM clock pins against the register mean
line "%-40s %9s %9s %9s %9s" SRAM "slow ps" "advance" "fast ps" "advance"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin  [sta::db_to_sta_pin [$inst findITerm clk]]
    set slow [rising_arrival $pin clk_core slow]
    set fast [rising_arrival $pin clk_core fast]
    line "%-40s %9.1f %9.1f %9.1f %9.1f" [$inst getName] $slow \
      [expr {$mean_arrival(clk_core,slow) - $slow}] $fast [expr {$mean_arrival(clk_core,fast) - $fast}]
  }
}
line ""

# Worst clock slew at a register or SRAM clock pin
set worst_slew 0.0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
line "%-28s %10.1f" "clock pin slew, worst ps" $worst_slew
line ""

# ==========================================================================
# Cells
# ==========================================================================

# Hold buffers by what they guard, followed through chains of buffers
proc load_kind {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return "SRAM inputs"
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return "scan chains"
    }
    if {$depth < 20 && [string match hold* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set kind [load_kind [$output getNet] [expr {$depth + 1}]]
          if {$kind ne "other"} {
            return $kind
          }
        }
      }
    }
  }
  return "other"
}

set cells 0
set area  0.0
set slvt  0
array set hold_count {}
array set hold_area  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set kind [load_kind [$output getNet] 0]
      }
    }
    incr hold_count($kind)
    set hold_area($kind) [expr {[info exists hold_area($kind)] ? $hold_area($kind) + $cell_area : $cell_area}]
  }
}

line "%-28s %10d" "standard cells" $cells
line "%-28s %10.1f" "standard cell area um2" $area
line "%-28s %10d %9.1f%%" "SLVT cells" $slvt [expr {100.0 * $slvt / $cells}]
foreach kind [lsort [array names hold_count]] {
  line "%-28s %10d %9.1f um2 %5.2f%%" "hold buffers, $kind" $hold_count($kind) $hold_area($kind) \
    [expr {100.0 * $hold_area($kind) / $area}]
}
close $report

# ==========================================================================
# Skew schedule
# ==========================================================================

if {[info exists ::env(SKEW_SCHEDULE_FILE)]} {
  source [file join [file dirname [info script]] skew_schedule.tcl]
}
