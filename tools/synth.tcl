# ----------------------------------------------------------------------------
# synth.tcl : gatesyn netlist of the block from its RTL
# ----------------------------------------------------------------------------

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir/reports

# Lines "NAME: value" printed from the layout settings
set settings_file [open $::env(SYNTH_SETTINGS)]
foreach line [split [read $settings_file] \n] {
  if {[regexp {^(\w+): (.*)$} $line -> name value]} {
    set flow($name) $value
  }
}
close $settings_file

# ==========================================================================
# Libraries
# ==========================================================================

# Scan flops are barred here because every flop becomes one after the
# floorplan, by a swap that keeps its D, CLK and QN wiring.
read_liberty -dont_use [concat $flow(DONT_USE_CELLS) SDF*] {*}$flow(SLOW_LIB_FILES)
set_thread_count $::env(SYNTH_THREADS)

# Ties as the layout's, and port buffers left to the layout
set_tie_cells -high $flow(TIEHI_CELL_AND_PORT) -low $flow(TIELO_CELL_AND_PORT)
set_port_buffer -none

# ==========================================================================
# Registers
# ==========================================================================

# Every register of the RTL keeps its own flop, under its own name and
# polarity, so the scan swap, the crossings and the RTL checks find it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ==========================================================================
# Design and constraints
# ==========================================================================

# Parameter settings (NAME=VALUE words) and kept units are used only by the
# count of cells by unit.
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
  }
}

read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_SOURCES)

# Every module is built in place within the ports of its RTL, so that each
# cell belongs to the unit that the RTL puts it in.
if {[info exists ::env(SYNTH_KEEP_UNITS)]} {
  set_keep_hierarchy -all -in_place
}

link_design

# Clock gates stay even where an enable is constant.
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ==========================================================================
# Build and reports
# ==========================================================================

synthesize -stages $out_dir/stages

report_results                 > $out_dir/reports/results.txt
report_cell_usage              > $out_dir/reports/cell_usage.txt
report_checks -path_count 20   > $out_dir/reports/checks.txt
report_estimate -path_count 20 > $out_dir/reports/estimate.txt
report_design_area             > $out_dir/reports/area.txt

write_netlist $out_dir/$::env(SYNTH_TOP).v
