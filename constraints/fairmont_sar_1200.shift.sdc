# ----------------------------------------------------------------------------
# fairmont_sar_1200.shift.sdc : scan shift mode, 1.2 GHz grade
# ----------------------------------------------------------------------------

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk_scan -period 10000 [get_ports clk_scan]

set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold  8   [get_clocks clk_scan]

# ==========================================================================
# Mode
# ==========================================================================

# Shift mode: both clock muxes pass clk_scan, every clock gate is held open
# and every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ==========================================================================
# Port drive and load
# ==========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ==========================================================================
# Derates
# ==========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ==========================================================================
# Ports (all edges, clk_scan)
# ==========================================================================

# The tester drives and samples every port on clk_scan, resets included.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival clk_scan]

set tester_inputs  [all_inputs -no_clocks]
set tester_outputs [all_outputs]

set_input_delay  {*}$scan_outside -max 4000 $tester_inputs
set_input_delay  {*}$scan_outside -min 0    $tester_inputs
set_output_delay {*}$scan_outside -max 4000 $tester_outputs
set_output_delay {*}$scan_outside -min 0    $tester_outputs
