// ----------------------------------------------------------------------------
// sar_rebuild.sv : parity rebuild and group store
// ----------------------------------------------------------------------------

module sar_rebuild
  import sar_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          read_en,
  input  logic                          read_word,
  input  logic [PLANES-1:0][WORD_W-1:0] read_data,

  input  logic                          group_valid,
  input  logic [PLANES-1:0]             group_erased,
  input  logic [3:0]                    group_keep,
  input  logic [3:0][FLOW_W-1:0]        group_flow,

  output logic                          cell_valid,
  output logic [FLOW_W-1:0]             cell_flow,
  output logic [CELL_W-1:0]             cell_data
);

  localparam int HALF_W  = WORD_W / 2;
  localparam int SLICE_W = 32;
  localparam int SLICES  = WORD_W / SLICE_W;

  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst;

  // ==========================================================================
  // Capture strobes and group information
  // ==========================================================================

  logic                        capture_low;
  logic                        capture_high;
  logic                        fill_bank;
  logic [SLICES-1:0][PLANES-1:0] erased;
  logic [1:0][3:0]             keep_store;
  logic [1:0][3:0][FLOW_W-1:0] flow_store;

  // read data is at the macro pins in the cycle after read_en
  always_ff @(posedge clk) begin
    if (rst_q) begin
      capture_low  <= 1'b0;
      capture_high <= 1'b0;
      fill_bank    <= 1'b0;
    end else begin
      capture_low  <= read_en & ~read_word;
      capture_high <= read_en & read_word;
      if (capture_high)
        fill_bank <= ~fill_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      erased                <= {SLICES{group_erased}};
      keep_store[fill_bank] <= group_keep;
      flow_store[fill_bank] <= group_flow;
    end
  end

  // ==========================================================================
  // Rebuild
  // ==========================================================================

  logic [WORD_W-1:0]      parity;
  logic [3:0][WORD_W-1:0] word;

  // One XOR and one mux level only, because this path starts at the macro
  // clock and may cross 300 um of the strip. The erasure mask is held in one
  // copy per 32-bit slice, since a single copy drives over 500 gates.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      parity[s*SLICE_W +: SLICE_W] = '0;
      for (int k = 0; k < PLANES; k++)
        parity[s*SLICE_W +: SLICE_W] = parity[s*SLICE_W +: SLICE_W]
                                     ^ (read_data[k][s*SLICE_W +: SLICE_W] & {SLICE_W{~erased[s][k]}});

      for (int i = 0; i < 4; i++)
        word[i][s*SLICE_W +: SLICE_W] = erased[s][i] ? parity[s*SLICE_W +: SLICE_W]
                                                     : read_data[i][s*SLICE_W +: SLICE_W];
    end
  end

  // ==========================================================================
  // Group store
  // ==========================================================================

  logic [1:0][3:0][WORD_W-1:0] low_store;
  logic [3:0][WORD_W-1:0]      high_store;

  for (genvar half = 0; half < 2; half++) begin : g_half

    logic                   high_clk;
    logic [3:0][HALF_W-1:0] high_part;

    sar_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (capture_high),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge high_clk)
      for (int i = 0; i < 4; i++)
        high_part[i] <= word[i][half*HALF_W +: HALF_W];

    for (genvar i = 0; i < 4; i++) begin : g_high_cell
      assign high_store[i][half*HALF_W +: HALF_W] = high_part[i];
    end

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank

      logic                   low_clk;
      logic [3:0][HALF_W-1:0] low_part;

      sar_clock_gate u_low_gate (
        .clk       (clk),
        .enable    (capture_low & (fill_bank == 1'(bank))),
        .scan_en   (scan_en),
        .gated_clk (low_clk)
      );

      always_ff @(posedge low_clk)
        for (int i = 0; i < 4; i++)
          low_part[i] <= word[i][half*HALF_W +: HALF_W];

      for (genvar i = 0; i < 4; i++) begin : g_low_cell
        assign low_store[bank][i][half*HALF_W +: HALF_W] = low_part[i];
      end

    end

  end

  // ==========================================================================
  // Delivery
  // ==========================================================================

  logic [3:0]      out_select;
  logic [3:0]      out_rest;
  logic [1:0][3:0] out_low;
  logic [3:0]      rest_lowest;
  logic [3:0]      keep_lowest;
  logic            out_bank;

  function automatic logic [3:0] lowest(input logic [3:0] mask);
    return mask & ~(mask - 4'd1);
  endfunction

  assign keep_lowest = lowest(keep_store[fill_bank]);
  assign rest_lowest = lowest(out_rest);

  // the bank is folded into a registered select to keep the output mux flat
  always_ff @(posedge clk) begin
    if (rst_q) begin
      out_bank   <= 1'b0;
      out_select <= '0;
      out_rest   <= '0;
      out_low    <= '0;
    end else if (capture_high) begin
      out_bank             <= fill_bank;
      out_select           <= keep_lowest;
      out_rest             <= keep_store[fill_bank] & ~keep_lowest;
      out_low[fill_bank]   <= keep_lowest;
      out_low[~fill_bank]  <= '0;
    end else begin
      out_select         <= rest_lowest;
      out_rest           <= out_rest & ~rest_lowest;
      out_low[out_bank]  <= rest_lowest;
      out_low[~out_bank] <= '0;
    end
  end

  always_comb begin
    cell_valid = |out_select;
    cell_flow  = '0;
    cell_data  = '0;
    for (int i = 0; i < 4; i++) begin
      if (out_select[i]) begin
        cell_flow                  = cell_flow | flow_store[out_bank][i];
        cell_data[CELL_W-1:WORD_W] = cell_data[CELL_W-1:WORD_W] | high_store[i];
      end
      for (int bank = 0; bank < 2; bank++)
        if (out_low[bank][i])
          cell_data[WORD_W-1:0] = cell_data[WORD_W-1:0] | low_store[bank][i];
    end
  end

endmodule
