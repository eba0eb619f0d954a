# ----------------------------------------------------------------------------
# clock_tree.tcl : clk_core insertion delay, skew and SRAM offsets
# ----------------------------------------------------------------------------

# ==========================================================================
# Limits and plan
# ==========================================================================

set clock            clk_core
set insertion_max    350.0
set skew_max         80.0
set offset_max       150.0
set offset_tolerance 15.0

# SRAM clock advance before the mean register arrival, in ps at SS and FF,
# used only while the layout has written no skew schedule
set own_plan {
  g_rx[0].u_rx_plane.u_sram.u_ram/clk  50 27
  g_rx[1].u_rx_plane.u_sram.u_ram/clk  50 27
  g_rx[2].u_rx_plane.u_sram.u_ram/clk  50 27
  g_rx[3].u_rx_plane.u_sram.u_ram/clk  50 27
  g_rx[4].u_rx_plane.u_sram.u_ram/clk  50 27
  u_reasm.u_bank0_q0.u_macro/clk        0  0
  u_reasm.u_bank0_q1.u_macro/clk        0  0
  u_reasm.u_bank0_q2.u_macro/clk        0  0
  u_reasm.u_bank0_q3.u_macro/clk        0  0
  u_reasm.u_bank1_q0.u_macro/clk        0  0
  u_reasm.u_bank1_q1.u_macro/clk        0  0
  u_reasm.u_bank1_q2.u_macro/clk        0  0
  u_reasm.u_bank1_q3.u_macro/clk        0  0
}

set corners {slow fast}
set corner_label(slow) SS
set corner_label(fast) FF

proc cannot_run {reason} {
  puts "FAIL clock tree: cannot run ($reason)"
  exit 2
}

proc plain {name} {
  string map {\\ {}} $name
}

proc need_file {path} {
  if {![file readable $path]} {
    cannot_run "no file $path"
  }
}

# ==========================================================================
# Layout, libraries and constraints
# ==========================================================================

foreach name {LAYOUT_DEF LAYOUT_LEFS SLOW_LIBS FAST_LIBS FUNC_SDC CHECK_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
foreach path [concat $::env(LAYOUT_DEF) $::env(LAYOUT_LEFS) $::env(SLOW_LIBS) $::env(FAST_LIBS) $::env(FUNC_SDC)] {
  need_file $path
}

define_corners {*}$corners
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
puts "read: $::env(LAYOUT_DEF), written [clock format [file mtime $::env(LAYOUT_DEF)] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"

# The constraints place the port budgets against the built tree only once
# this is set.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [get_clocks $clock]
puts "read: $::env(FUNC_SDC), mode func"

# ==========================================================================
# Parasitics
# ==========================================================================

# The kit has one set of extraction rules, so a single extraction serves
# both corners.
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  need_file $::env(LAYOUT_SPEF)
  set spef $::env(LAYOUT_SPEF)
  puts "read: parasitics from $spef"
} else {
  if {![info exists ::env(RCX_RULES)]} {
    cannot_run "neither LAYOUT_SPEF nor RCX_RULES is set"
  }
  need_file $::env(RCX_RULES)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(CHECK_DIR)/clock_tree.spef
  write_spef $spef
  puts "read: parasitics extracted afresh with $::env(RCX_RULES)"
}
foreach corner $corners {
  read_spef -corner $corner $spef
}

# ==========================================================================
# Plan of the offsets
# ==========================================================================

# The layout's schedule gives the planned arrival of each SRAM clock pin
# and the mean register arrival that it was planned from. The advance is
# their difference.
set plan {}
if {[info exists ::env(SKEW_SCHEDULE)] && [file exists $::env(SKEW_SCHEDULE)]} {
  set handle [open $::env(SKEW_SCHEDULE)]
  set text   [read $handle]
  close $handle
  if {![regexp {arrival is ([-0-9.]+) ps at the slow corner and ([-0-9.]+) ps at the fast corner} \
          [string map {"\n" " "} $text] -> mean_slow mean_fast]} {
    cannot_run "no mean register arrival in $::env(SKEW_SCHEDULE)"
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/clk)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s} $line \
           -> pin plan_slow built_slow plan_fast built_fast]} {
      dict set plan $pin [list [expr {$mean_slow - $plan_slow}] [expr {$mean_fast - $plan_fast}]]
    }
  }
  if {![dict size $plan]} {
    cannot_run "no clock pin in the table of $::env(SKEW_SCHEDULE)"
  }
  puts "plan: from $::env(SKEW_SCHEDULE), [dict size $plan] pins"
} else {
  foreach {pin advance_slow advance_fast} $own_plan {
    dict set plan $pin [list $advance_slow $advance_fast]
  }
  puts "plan: the script's own table (deskew SRAMs 50 ps at SS and 27 ps at FF, reassembly SRAMs at the mean), as the layout has written no skew schedule"
}

# ==========================================================================
# Arrivals
# ==========================================================================

# Late and early arrival of the rising edge at a clock pin, with the
# constraints' derates
proc arrivals {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  list $late $early
}

set flop_pins {}
set sram_pins {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set name [plain [get_full_name $pin]]
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    dict set sram_pins $name $pin
  } elseif {[dict exists $plan $name]} {
    cannot_run "$name is in the plan but is no SRAM clock pin"
  } else {
    dict set flop_pins $name $pin
  }
}
if {![dict size $flop_pins]} {
  cannot_run "no $clock register in the layout"
}
foreach name [dict keys $plan] {
  if {![dict exists $sram_pins $name]} {
    cannot_run "planned pin $name is not in the layout"
  }
}
foreach name [dict keys $sram_pins] {
  if {![dict exists $plan $name]} {
    cannot_run "SRAM clock pin $name has no plan"
  }
}
puts "sinks: [dict size $flop_pins] flops and [dict size $sram_pins] SRAM clock pins on $clock"

# ==========================================================================
# Figures by corner
# ==========================================================================

# Insertion delay is judged on the late arrival, with the derates. Skew and
# offsets compare sinks on one tree, so they use the average of the early
# and late arrival, in which the derates cancel, as the schedule was planned.
set failures {}
set summary  {}
foreach corner $corners {
  set label $corner_label($corner)
  set index [expr {$corner eq "slow" ? 0 : 1}]

  set sum       0.0
  set insertion {}
  set first     {}
  set last      {}
  foreach {name pin} $flop_pins {
    set pair [arrivals $pin $clock $corner]
    if {![llength $pair]} {
      cannot_run "no rising $clock arrival at $name at $label"
    }
    lassign $pair late early
    set average [expr {($late + $early) / 2.0}]
    set sum     [expr {$sum + $average}]
    if {$insertion eq "" || $late > [lindex $insertion 0]} { set insertion [list $late $name] }
    if {$first eq "" || $average < [lindex $first 0]}      { set first [list $average $name] }
    if {$last eq ""  || $average > [lindex $last 0]}       { set last  [list $average $name] }
  }
  set mean [expr {$sum / [dict size $flop_pins]}]
  set skew [expr {[lindex $last 0] - [lindex $first 0]}]

  puts ""
  puts "$label corner, rising edge of $clock, ps"
  puts [format "  %-28s %8.1f  %s" "first flop, averaged" {*}$first]
  puts [format "  %-28s %8.1f" "mean of flops, averaged" $mean]
  puts [format "  %-28s %8.1f  %s" "last flop, averaged" {*}$last]
  puts [format "  %-28s %8.1f" "skew among flops" $skew]
  puts ""
  puts [format "  %-38s %8s %8s %8s %8s %8s" "SRAM clock pin" late averaged offset plan miss]

  set worst_miss {0.0 -}
  set offsets    {}
  foreach {name pin} $sram_pins {
    set pair [arrivals $pin $clock $corner]
    if {![llength $pair]} {
      cannot_run "no rising $clock arrival at $name at $label"
    }
    lassign $pair late early
    set average [expr {($late + $early) / 2.0}]
    set offset  [expr {$mean - $average}]
    set planned [lindex [dict get $plan $name] $index]
    set miss    [expr {$offset - $planned}]
    puts [format "  %-38s %8.1f %8.1f %8.1f %8.1f %+8.1f" $name $late $average $offset $planned $miss]
    lappend offsets $offset
    if {abs($miss) > abs([lindex $worst_miss 0])} {
      set worst_miss [list $miss $name]
    }
    if {$late > [lindex $insertion 0]} {
      set insertion [list $late $name]
    }
    if {abs($offset) > $offset_max} {
      lappend failures "$label offset of $name is [format %.1f $offset] ps, over $offset_max"
    }
    if {abs($miss) > $offset_tolerance} {
      lappend failures "$label offset of $name is [format %+.1f $miss] ps from plan"
    }
  }
  puts ""
  puts [format "  %-28s %8.1f  %s" "insertion delay, late" {*}$insertion]

  if {[lindex $insertion 0] > $insertion_max} {
    lappend failures "$label insertion delay [format %.1f [lindex $insertion 0]] ps, over $insertion_max"
  }
  if {$skew > $skew_max} {
    lappend failures "$label skew [format %.1f $skew] ps, over $skew_max"
  }
  lappend summary [format "%s insertion %.1f, skew %.1f, offsets %.1f to %.1f, worst miss %+.1f" \
                     $label [lindex $insertion 0] $skew [tcl::mathfunc::min {*}$offsets] \
                     [tcl::mathfunc::max {*}$offsets] [lindex $worst_miss 0]]
}

# ==========================================================================
# Verdict
# ==========================================================================

puts ""
puts "note: $clock in mode func only, clk_reg and mode shift are not judged"
foreach failure $failures {
  puts "  fails: $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "$verdict clock tree: [join $summary {; }] ps (limits $insertion_max, $skew_max, $offset_max,\
      within $offset_tolerance of plan)"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
