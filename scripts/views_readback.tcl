# ----------------------------------------------------------------------------
# views_readback.tcl : block abstract and timing model in a small top
# ----------------------------------------------------------------------------

# ==========================================================================
# Inputs
# ==========================================================================

set corner $::env(READBACK_CORNER)
set block  fairmont_sar
set top    fairmont_sar_readback
set flop   DFFHQNx1_ASAP7_75t_L

proc cannot_run {reason} {
  puts "FAIL views read-back: cannot run ($reason)"
  exit 2
}

foreach name {TECH_LEF CELL_LEFS CELL_LIBS VIEW_LEF VIEW_LIB VIEW_CLOCKS READBACK_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
foreach path [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(CELL_LIBS) $::env(VIEW_LEF) \
                $::env(VIEW_LIB) $::env(VIEW_CLOCKS)] {
  if {![file readable $path]} {
    cannot_run "no file $path"
  }
}

# ==========================================================================
# Abstract
# ==========================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
if {[catch {read_lef $::env(VIEW_LEF)} message]} {
  cannot_run "the abstract does not read: $message"
}
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
  cannot_run "the abstract holds no macro $block"
}
puts "read: $::env(VIEW_LEF), macro $block of [expr {[$master getWidth] / 1000.0}]\
      x [expr {[$master getHeight] / 1000.0}] um"

set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    dict set signal_pins [$mterm getName] [$mterm getIoType]
  }
}
puts "read: [dict size $signal_pins] signal pins and supply pins [lsort $supply_pins]"

# ==========================================================================
# Timing model
# ==========================================================================

foreach lib $::env(CELL_LIBS) {
  read_liberty $lib
}
if {[catch {read_liberty $::env(VIEW_LIB)} message]} {
  cannot_run "the timing model does not read: $message"
}
# The model lists each bus as a whole and bit by bit, and only the bits
# compare with the abstract.
set model_pins {}
foreach port [get_lib_pins */$block/*] {
  dict set model_pins [get_name $port] 1
}
foreach name [dict keys $model_pins] {
  if {[regexp {^(.*)\[\d+\]$} $name -> base] && [dict exists $model_pins $base]} {
    dict unset model_pins $base
  }
}
puts "read: $::env(VIEW_LIB), [dict size $model_pins] pins"

proc missing {names reference} {
  set found {}
  foreach name $names {
    if {![dict exists $reference $name]} {
      lappend found $name
    }
  }
  lsort $found
}

set failures {}
set missing_in_model [missing [dict keys $signal_pins] $model_pins]
set missing_in_lef   [missing [dict keys $model_pins] $signal_pins]
if {[llength $missing_in_model]} {
  lappend failures "[llength $missing_in_model] abstract pins not in the model ([lrange $missing_in_model 0 4])"
}
if {[llength $missing_in_lef]} {
  lappend failures "[llength $missing_in_lef] model pins not in the abstract ([lrange $missing_in_lef 0 4])"
}

# ==========================================================================
# Top
# ==========================================================================

# Every data pin of the block gets a top flop on its clock: a flop whose
# inverted output feeds its own input drives each block input, and one flop
# captures each block output. Scan pins are static in mode func and stay
# open.
proc pin_clock {name} {
  if {[string match reg_* $name] || $name eq "rst_reg_n"} {
    return clk_reg
  }
  return clk_core
}

proc flop_name {kind name} {
  return "${kind}_[string map {[ _ ] {}} $name]"
}

set launched {}
set captured {}
set buses    {}
set lines    {}
lappend lines "module $top (clk_core, clk_reg);"
lappend lines "  input clk_core;"
lappend lines "  input clk_reg;"
foreach name [lsort -dictionary [dict keys $signal_pins]] {
  if {[regexp {^(clk_|scan_)} $name]} {
    continue
  }
  set net "n_[string map {[ _ ] {}} $name]"
  lappend lines "  wire $net;"
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict set buses $base $bit $net
  } else {
    dict set buses $name {} $net
  }
  set clock [pin_clock $name]
  if {[dict get $signal_pins $name] eq "INPUT"} {
    set instance [flop_name launch $name]
    lappend lines "  $flop $instance (.CLK($clock), .D($net), .QN($net));"
    dict set launched $name [list $instance $clock]
  } else {
    set instance [flop_name capture $name]
    lappend lines "  $flop $instance (.CLK($clock), .D($net), .QN());"
    dict set captured $name [list $instance $clock]
  }
}

# Buses connect whole, from the highest bit down
set connections {}
dict for {base bits} $buses {
  if {[dict exists $bits {}]} {
    lappend connections "    .$base\([dict get $bits {}])"
    continue
  }
  set width [expr {[tcl::mathfunc::max {*}[dict keys $bits]] + 1}]
  set nets {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    if {![dict exists $bits $bit]} {
      cannot_run "bus $base of the abstract has no bit $bit"
    }
    lappend nets [dict get $bits $bit]
  }
  lappend connections "    .$base\({[join $nets {, }]})"
}
lappend lines "  $block u_block ("
lappend lines "    .clk_core(clk_core),"
lappend lines "    .clk_reg(clk_reg),"
lappend lines [join $connections ",\n"]
lappend lines "  );"
lappend lines "endmodule"

file mkdir $::env(READBACK_DIR)
set netlist $::env(READBACK_DIR)/$top.v
set handle [open $netlist w]
puts $handle [join $lines "\n"]
close $handle

read_verilog $netlist
if {[catch {link_design $top} message]} {
  cannot_run "the top does not link: $message"
}
puts "top: [dict size $launched] block inputs and [dict size $captured] block outputs on top flops"

# ==========================================================================
# Constraints
# ==========================================================================

# The top has no tree. Its own flops are clocked at the block's mean flop
# arrival at this corner, as a top whose tree is balanced to the block
# would clock them. The clocks must be propagated, because with an ideal
# clock the timer takes the block's own tree out of its arcs.
# clk_core's period and setup uncertainty are the grade's (909 and 27.3 ps
# at 1.1 GHz, 833 and 25 ps at 1.2 GHz).
create_clock -name clk_core -period $::env(CORE_PERIOD) [get_ports clk_core]
create_clock -name clk_reg  -period 4000 [get_ports clk_reg]
set_clock_uncertainty -setup $::env(CORE_SETUP_UNCERTAINTY) [get_clocks clk_core]
set_clock_uncertainty -setup 120  [get_clocks clk_reg]
set_clock_uncertainty -hold  8    [get_clocks {clk_core clk_reg}]

# The two clocks are asynchronous, and the block crosses between them
# inside its own synchronizers.
set_clock_groups -asynchronous -group clk_core -group clk_reg
set_propagated_clock [all_clocks]

set handle [open $::env(VIEW_CLOCKS)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(clk_\w+)\s+\S+\s+flops\s+\d+\s+[-0-9.]+\s+([-0-9.]+)} $line -> clock mean]} {
    set mean_arrival($clock) $mean
  }
}
close $handle
foreach clock {clk_core clk_reg} {
  if {![info exists mean_arrival($clock)]} {
    cannot_run "no mean flop arrival of $clock in $::env(VIEW_CLOCKS)"
  }
  set pins {}
  dict for {name entry} [dict merge $launched $captured] {
    lassign $entry instance pin_clock
    if {$pin_clock eq $clock} {
      lappend pins [get_pins $instance/CLK]
    }
  }
  set_clock_latency $mean_arrival($clock) $pins
  puts [format "top flops on %s: %d, clocked at %.1f ps" $clock [llength $pins] $mean_arrival($clock)]
}

# ==========================================================================
# Paths through the block pins
# ==========================================================================

# Each block input ends a path at its own pin, and each block output starts
# one that ends at its capture flop.
proc interface_of {name} {
  if {[regexp {^(cin|cout|ptx\d|prx\d|reg)_} $name -> prefix]} {
    return "${prefix}_"
  }
  return $name
}

set capture_pin {}
dict for {name entry} $captured {
  dict set capture_pin "[lindex $entry 0]/D" $name
}

proc slacks_by_pin {side} {
  global capture_pin
  set found {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack    [get_property $path slack]
    if {[string match u_block/* $endpoint]} {
      set name [string range $endpoint 8 end]
    } elseif {[dict exists $capture_pin $endpoint]} {
      set name [dict get $capture_pin $endpoint]
    } else {
      continue
    }
    if {$slack ne "INF" && $slack ne "-INF" && [string is double $slack]} {
      dict set found $name $slack
    }
  }
  return $found
}

set setup [slacks_by_pin max]
set hold  [slacks_by_pin min]

# Resets are bounded by a maximum delay alone, so they have no hold check.
# The block ignores the two low address bits, which therefore have no
# check at all.
set unused_pins {reg_addr[0] reg_addr[1]}
set no_setup {}
set no_hold  {}
foreach name [concat [dict keys $launched] [dict keys $captured]] {
  if {$name in $unused_pins} {
    continue
  }
  if {![dict exists $setup $name]} {
    lappend no_setup $name
  }
  if {![dict exists $hold $name] && ![string match rst_* $name]} {
    lappend no_hold $name
  }
}
if {[llength $no_setup]} {
  lappend failures "[llength $no_setup] block pins without a setup check ([lrange [lsort $no_setup] 0 4])"
}
if {[llength $no_hold]} {
  lappend failures "[llength $no_hold] block pins without a hold check ([lrange [lsort $no_hold] 0 4])"
}

with_output_to_variable unconstrained {check_setup -unconstrained_endpoints}
if {[string trim $unconstrained] ne ""} {
  lappend failures "unconstrained endpoints in the top: [string trim $unconstrained]"
}

# ==========================================================================
# Report
# ==========================================================================

set worst_setup ""
set worst_hold  ""
set rows {}
foreach name [concat [dict keys $launched] [dict keys $captured]] {
  set group [interface_of $name]
  set direction [expr {[dict exists $launched $name] ? "in" : "out"}]
  set key [list $group $direction]
  dict incr count $key
  foreach side {setup hold} {
    if {[dict exists [set $side] $name]} {
      set slack [dict get [set $side] $name]
      if {![dict exists $rows $key $side] || $slack < [dict get $rows $key $side]} {
        dict set rows $key $side $slack
      }
      set worst_name worst_$side
      if {[set $worst_name] eq "" || $slack < [set $worst_name]} {
        set $worst_name $slack
      }
    }
  }
}

puts ""
puts "corner $corner, slack in ps of the paths through the block pins"
puts [format "%-12s %-4s %6s %10s %10s" interface dir pins setup hold]
foreach key [lsort -dictionary [dict keys $rows]] {
  lassign $key group direction
  set setup_text [expr {[dict exists $rows $key setup] ? [format %.1f [dict get $rows $key setup]] : "none"}]
  set hold_text  [expr {[dict exists $rows $key hold] ? [format %.1f [dict get $rows $key hold]] : "none"}]
  puts [format "%-12s %-4s %6d %10s %10s" $group $direction [dict get $count $key] $setup_text $hold_text]
}
puts ""

if {[llength $failures]} {
  puts "FAIL views read-back $corner: [join $failures {; }]"
  exit 1
}
puts [format "PASS views read-back %s: %d pins timed, worst setup %.1f ps, worst hold %.1f ps" \
        $corner [expr {[dict size $launched] + [dict size $captured]}] $worst_setup $worst_hold]
