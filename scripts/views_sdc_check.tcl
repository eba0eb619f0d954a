# ----------------------------------------------------------------------------
# views_sdc_check.tcl : view constraints on the routed netlist
# ----------------------------------------------------------------------------

# ==========================================================================
# Inputs
# ==========================================================================

set mode  $::env(VIEW_MODE)
set block fairmont_sar

proc cannot_run {reason} {
  puts "FAIL views SDC $::mode: cannot run ($reason)"
  exit 2
}

foreach name {SLOW_LIBS FAST_LIBS VIEW_NETLIST VIEW_SDC VIEW_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
foreach path [concat $::env(SLOW_LIBS) $::env(FAST_LIBS) $::env(VIEW_NETLIST) $::env(VIEW_SDC) $::env(VIEW_SPEF)] {
  if {![file readable $path]} {
    cannot_run "no file $path"
  }
}

# ==========================================================================
# Netlist, constraints and parasitics
# ==========================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $block
puts "read: $::env(VIEW_NETLIST)"

if {[catch {read_sdc $::env(VIEW_SDC)} message]} {
  cannot_run "the constraints do not read: $message"
}
puts "read: $::env(VIEW_SDC)"

foreach corner {slow fast} {
  read_spef -corner $corner $::env(VIEW_SPEF)
}
puts "read: $::env(VIEW_SPEF) at both corners"

# ==========================================================================
# Reference pins and unconstrained ends
# ==========================================================================

set failures {}

set handle [open $::env(VIEW_SDC)]
set text   [read $handle]
close $handle
set references [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text]
if {![llength $references]} {
  lappend failures "no reference pin in the constraints"
}
foreach {match name} $references {
  set found [llength [get_pins -quiet $name]]
  puts "reference pin $name: $found found"
  if {$found != 1} {
    lappend failures "reference pin $name matches $found pins"
  }
}

with_output_to_variable unconstrained {check_setup -unconstrained_endpoints}
if {[string trim $unconstrained] ne ""} {
  lappend failures "unconstrained endpoints: [string range [string trim $unconstrained] 0 300]"
}

# ==========================================================================
# Slack
# ==========================================================================

proc worst_slack {side corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

puts ""
puts "mode $mode, worst slack in ps"
puts [format "%-8s %10s %10s" corner setup hold]
set figures {}
foreach corner {slow fast} {
  set setup [worst_slack max $corner]
  set hold  [worst_slack min $corner]
  if {$setup eq "" || $hold eq ""} {
    lappend failures "no timed path at corner $corner"
    continue
  }
  puts [format "%-8s %10.1f %10.1f" $corner $setup $hold]
  lappend figures [format "%s setup %.1f hold %.1f ps" $corner $setup $hold]
}
puts ""

if {[llength $failures]} {
  puts "FAIL views SDC $mode: [join $failures {; }]"
  exit 1
}
puts "PASS views SDC $mode: loads without the sign-off installation, [join $figures {, }]"
