// ----------------------------------------------------------------------------
// sar_ingress.sv : cell input port and group segmenter
// ----------------------------------------------------------------------------

module sar_ingress
  import sar_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              cin_valid,
  output logic              cin_ready,
  input  logic [CELL_W-1:0] cin_data,
  input  logic [FLOW_W-1:0] cin_flow,

  output logic              cell_valid,
  output logic [1:0]        cell_pos,
  output logic [SEQ_W-1:0]  cell_seq,
  output logic [FLOW_W-1:0] cell_flow,
  output logic [CELL_W-1:0] cell_data,
  input  logic [PLANES-1:0] cell_ready,
  input  logic [PLANES-1:0] group_ready,

  output logic              cell_count
);

  // a group closes on the eighth cycle without a new cell
  localparam logic [2:0] QUIET_LAST = 3'd7;

  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst;

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic              accept;
  logic              in_clk;
  logic              in_valid;
  logic [CELL_W-1:0] in_data;
  logic [FLOW_W-1:0] in_flow;

  assign accept = cin_valid & cin_ready;

  sar_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= cin_data;
    in_flow <= cin_flow;
  end

  // ==========================================================================
  // Segmenter
  // ==========================================================================

  logic             run_ok;
  logic             start_ok;
  logic [1:0]       pos;
  logic [SEQ_W-1:0] seq;
  logic             closing;
  logic [2:0]       quiet_cycles;

  logic             group_open;
  logic             expire;
  logic             launch_cell;
  logic             launch_idle;
  logic             launch;
  logic             group_end;

  logic             in_valid_next;
  logic [1:0]       pos_next;
  logic             closing_next;
  logic             run_ok_next;
  logic             start_ok_next;
  logic             leaves_next;

  // The wait counts only cycles in which cin_ready is high, so a cell 0
  // that waits for credits never closes its group with idle cells.
  assign group_open  = (pos != 2'd0) | in_valid;
  assign expire      = group_open & ~closing & ~accept & (quiet_cycles == QUIET_LAST);

  assign launch_cell = in_valid & run_ok & ((pos != 2'd0) ? ~closing : start_ok);
  assign launch_idle = closing & run_ok & (pos != 2'd0);
  assign launch      = launch_cell | launch_idle;
  assign group_end   = launch & (pos == 2'd3);

  // next state
  assign in_valid_next = accept | (in_valid & ~launch_cell);
  assign pos_next      = launch ? pos + 2'd1 : pos;
  assign closing_next  = expire | (closing & ~group_end);
  assign run_ok_next   = &cell_ready;
  assign start_ok_next = &cell_ready & &group_ready;
  assign leaves_next   = run_ok_next & ((pos_next != 2'd0) ? ~closing_next : start_ok_next);

  // cin_ready is a flop. It is taken from the next state and from the same
  // plane flags that the launch uses in the next cycle, so it is exact.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      cin_ready    <= 1'b0;
      in_valid     <= 1'b0;
      run_ok       <= 1'b0;
      start_ok     <= 1'b0;
      pos          <= 2'd0;
      seq          <= '0;
      closing      <= 1'b0;
      quiet_cycles <= 3'd0;
    end else begin
      cin_ready    <= ~in_valid_next | leaves_next;
      in_valid     <= in_valid_next;
      run_ok       <= run_ok_next;
      start_ok     <= start_ok_next;
      pos          <= pos_next;
      seq          <= group_end ? seq + SEQ_W'(1) : seq;
      closing      <= closing_next;
      if (accept)
        quiet_cycles <= 3'd0;
      else if (cin_ready && quiet_cycles != QUIET_LAST)
        quiet_cycles <= quiet_cycles + 3'd1;
    end
  end

  // ==========================================================================
  // Cell bus register
  // ==========================================================================

  logic bus_clk;

  sar_clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    cell_pos  <= pos;
    cell_seq  <= seq;
    cell_flow <= launch_idle ? IDLE_FLOW : in_flow;
    cell_data <= in_data & {CELL_W{~launch_idle}};
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      cell_valid <= 1'b0;
      cell_count <= 1'b0;
    end else begin
      cell_valid <= launch;
      cell_count <= accept;
    end
  end

endmodule
