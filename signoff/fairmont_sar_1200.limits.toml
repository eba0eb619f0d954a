# Fairmont-SAR 1.2 GHz grade limits, from the specification
kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# The specified SRAM power, scaled from 1.1 GHz to 1.2 GHz with the access rate
[power.macro_mw]
fakeram7_64x256 = 6.6
fakeram_256x128 = 5.5

# Clocks by mode
[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["clk_reg"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name           = ["clk_scan"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets by edge and mode, as shares of the clk_core period
[[timing.port]]
name       = ["cin_*", "cout_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["ptx*", "prx*"]
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput and latency, from the testbench workload
[[goal]]
figure = "bench_tx_cells_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_rx_cells_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_egress_latency_cycles"
max    = 11

# The outline of the 1.1 GHz block, so that either grade drops into the chip floorplan
[[goal]]
figure = "die_area_um2"
min    = 69051
max    = 69052
