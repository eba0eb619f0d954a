// ----------------------------------------------------------------------------
// sar_egress.sv : cout port register with skid buffer
// ----------------------------------------------------------------------------

module sar_egress
  import sar_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [FLOW_W-1:0] in_flow,
  input  logic [CELL_W-1:0] in_data,

  output logic              cout_valid,
  input  logic              cout_ready,
  output logic [CELL_W-1:0] cout_data,
  output logic [FLOW_W-1:0] cout_flow,

  output logic              cell_count
);

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic local_rst;
  logic skid_valid;
  logic take;
  logic port_free;
  logic port_load;
  logic skid_load;
  logic skid_valid_next;

  assign take            = in_valid & in_ready;
  assign port_free       = ~cout_valid | cout_ready;
  assign port_load       = port_free & (skid_valid | take);
  assign skid_load       = ~port_free & take;
  assign skid_valid_next = ~port_free & (skid_valid | take);

  always_ff @(posedge clk) begin
    local_rst <= rst;
    if (local_rst) begin
      cout_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
      cell_count <= 1'b0;
    end else begin
      if (port_free)
        cout_valid <= skid_valid | take;
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
      cell_count <= cout_valid & cout_ready;
    end
  end

  // ==========================================================================
  // Port and skid registers
  // ==========================================================================

  logic              port_clk;
  logic              skid_clk;
  logic [CELL_W-1:0] skid_data;
  logic [FLOW_W-1:0] skid_flow;

  sar_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_load),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  sar_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge port_clk) begin
    cout_data <= skid_valid ? skid_data : in_data;
    cout_flow <= skid_valid ? skid_flow : in_flow;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
    skid_flow <= in_flow;
  end

endmodule
