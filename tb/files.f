rtl/sar_pkg.sv
rtl/sar_sync.sv
rtl/sar_clock_gate.sv
rtl/sar_clock_mux.sv
rtl/sar_sram_deskew.sv
rtl/sar_sram_reasm.sv
rtl/sar_ingress.sv
rtl/sar_tx_plane.sv
rtl/sar_rx_plane.sv
rtl/sar_align.sv
rtl/sar_rebuild.sv
rtl/sar_reasm.sv
rtl/sar_egress.sv
rtl/sar_reg_bridge.sv
rtl/sar_regs.sv
rtl/fairmont_sar.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram_256x128.sv
tb/models/icg_cell.sv
model/sar_model.sv
+incdir+tb
tb/sar_bench_pkg.sv
tb/sar_link_model.sv
tb/sar_far_end.sv
tb/sar_tx_checker.sv
tb/sar_cin_driver.sv
tb/sar_cout_monitor.sv
tb/sar_reg_driver.sv
tb/sar_reset_image.sv
tb/fairmont_sar_tb.sv
