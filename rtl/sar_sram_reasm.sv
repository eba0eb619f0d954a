// ----------------------------------------------------------------------------
// sar_sram_reasm.sv : reassembly SRAM wrapper with read hold
// ----------------------------------------------------------------------------

module sar_sram_reasm (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic         macro_enable;
  logic [127:0] macro_data;

  // the macro is outside the scan chains, so it is kept idle during shift
  assign macro_enable = ce_in & ~scan_mode;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (macro_data)
  );

  // ==========================================================================
  // Read data hold
  // ==========================================================================

  logic         read_done;
  logic         hold_clk;
  logic [127:0] hold_data;

  // one cycle after a read, so it settles during the first cycle of reset
  always_ff @(posedge clk)
    read_done <= macro_enable & ~we_in;

  sar_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk)
    hold_data <= macro_data;

  assign rd_out = read_done ? macro_data : hold_data;

endmodule
