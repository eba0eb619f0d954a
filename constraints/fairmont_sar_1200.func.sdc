# ----------------------------------------------------------------------------
# fairmont_sar_1200.func.sdc : functional mode, 1.2 GHz grade
# ----------------------------------------------------------------------------

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk_core -period 833  [get_ports clk_core]
create_clock -name clk_reg  -period 4000 [get_ports clk_reg]

set_clock_uncertainty -setup 25   [get_clocks clk_core]
set_clock_uncertainty -setup 120  [get_clocks clk_reg]
set_clock_uncertainty -hold  8    [get_clocks {clk_core clk_reg}]

# ==========================================================================
# Mode
# ==========================================================================

# Functional mode: both clock muxes pass the functional clocks and every
# scan flop takes its D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester's clock is idle in functional mode.
set_case_analysis 0 [get_ports clk_scan]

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
# Client interface (north edge, clk_core)
# ==========================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

set client_inputs  [get_ports {cin_valid cin_data[*] cin_flow[*] cout_ready cout_pause[*]}]
set client_outputs [get_ports {cin_ready cout_valid cout_data[*] cout_flow[*]}]

set_input_delay  {*}$core_outside -max 333.2 $client_inputs
set_input_delay  {*}$core_outside -min 0     $client_inputs
set_output_delay {*}$core_outside -max 333.2 $client_outputs
set_output_delay {*}$core_outside -min 0     $client_outputs

# ==========================================================================
# Plane links (south edge, clk_core)
# ==========================================================================

set plane_inputs  [get_ports {ptx?_credit ptx?_peer_up prx?_valid prx?_first prx?_data[*] prx?_hdr[*] prx?_peer_up}]
set plane_outputs [get_ports {ptx?_valid ptx?_first ptx?_data[*] ptx?_hdr[*] ptx?_up prx?_credit prx?_up}]

set_input_delay  {*}$core_outside -max 374.9 $plane_inputs
set_input_delay  {*}$core_outside -min 0     $plane_inputs
set_output_delay {*}$core_outside -max 374.9 $plane_outputs
set_output_delay {*}$core_outside -min 0     $plane_outputs

# ==========================================================================
# Register port (west edge, clk_reg)
# ==========================================================================

set reg_outside [at_mean_arrival clk_reg]

set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$reg_outside -max 2000 $register_inputs
set_input_delay  {*}$reg_outside -min 0    $register_inputs
set_output_delay {*}$reg_outside -max 2000 $register_outputs
set_output_delay {*}$reg_outside -min 0    $register_outputs

# ==========================================================================
# Resets
# ==========================================================================

# rst_core_n and rst_reg_n are asynchronous, and each is caught by a
# two-stage synchroniser in its own domain. The wire to the first stage is
# held to 88% of one core period, the share that 800 ps is of the 1.1 GHz
# grade's 909 ps, so the first stage keeps the same part of its cycle to
# resolve. The zero input delays only tie each pin to its
# domain, so that no endpoint is left unconstrained; the bound is the
# maximum delay.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg  [get_ports rst_reg_n]
set_max_delay 733 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# An asynchronous pin has no hold relation to the synchroniser.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# ==========================================================================
# Crossings between clk_core and clk_reg
# ==========================================================================

# The bridge's request, acknowledge and core-ready flags each enter a
# two-stage synchroniser, whose first stage is bounded like a reset input.
# Only paths from the far clock are covered, so the scan path into each
# first stage keeps its hold check.
set core_sync_first [get_cells {u_reg_bridge.u_request_sync.meta*}]
set reg_sync_first  [get_cells {u_reg_bridge.u_acknowledge_sync.meta* u_reg_bridge.u_core_ready_sync.meta*}]
set_max_delay 733 -ignore_clock_latency -from [get_clocks clk_reg]  -to $core_sync_first
set_max_delay 733 -ignore_clock_latency -from [get_clocks clk_core] -to $reg_sync_first
# The two clocks are unrelated, so no hold relation exists.
set_false_path -hold -from [get_clocks clk_reg]  -to $core_sync_first
set_false_path -hold -from [get_clocks clk_core] -to $reg_sync_first

# The write flag, address and write data are loaded on clk_reg before the
# request rises, and the read data on clk_core before the acknowledge rises.
# Both stay put until the handshake ends, and the far side takes them two
# synchroniser cycles after the flag, so 733 ps leaves them settled.
set reg_held_data  [get_cells {u_reg_bridge.request_write* u_reg_bridge.request_addr* \
                               u_reg_bridge.request_wdata*}]
set core_held_data [get_cells {u_reg_bridge.hold_data*}]
set_max_delay 733 -ignore_clock_latency -from $reg_held_data  -to [get_clocks clk_core]
set_max_delay 733 -ignore_clock_latency -from $core_held_data -to [get_clocks clk_reg]
# Held data has no hold relation to the far clock.
set_false_path -hold -from $reg_held_data  -to [get_clocks clk_core]
set_false_path -hold -from $core_held_data -to [get_clocks clk_reg]
