// ----------------------------------------------------------------------------
// sar_tx_plane.sv : plane transmitter with check and credits
// ----------------------------------------------------------------------------

module sar_tx_plane
  import sar_pkg::*;
#(
  parameter int PLANE = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              plane_mask,

  input  logic              cell_valid,
  input  logic [1:0]        cell_pos,
  input  logic [SEQ_W-1:0]  cell_seq,
  input  logic [FLOW_W-1:0] cell_flow,
  input  logic [CELL_W-1:0] cell_data,
  output logic              cell_ready,
  output logic              group_ready,

  output logic              link_valid,
  output logic              link_first,
  output logic [BEAT_W-1:0] link_data,
  output logic [HDR_W-1:0]  link_hdr,
  output logic              link_up,
  input  logic              link_credit,
  input  logic              link_peer_up,

  output logic              plane_up
);

  localparam int          CREDIT_W = 6;
  localparam int          BEATS    = CELL_W / BEAT_W;
  localparam logic [1:0]  LAST     = 2'(BEATS - 1);
  localparam logic [1:0]  TAKE_POS = (PLANE == PLANES - 1) ? 2'd3 : 2'(PLANE);

  // ==========================================================================
  // Reset copy and port inputs
  // ==========================================================================

  logic rst_q;
  logic up_q;
  logic peer_up_q;
  logic credit_q;
  logic mask_q;

  always_ff @(posedge clk) begin
    rst_q     <= rst;
    up_q      <= ~rst_q;
    peer_up_q <= link_peer_up;
    credit_q  <= link_credit;
    mask_q    <= plane_mask;
  end

  assign link_up    = up_q;
  assign cell_ready = up_q;
  assign plane_up   = up_q & peer_up_q;

  // ==========================================================================
  // Credits and group membership
  // ==========================================================================

  logic [CREDIT_W-1:0] credit_count;
  logic [CREDIT_W-1:0] credit_next;
  logic                credit_add;
  logic                flush;
  logic                active_now;
  logic                group_start;
  logic                reserve;
  logic                group_active;

  assign flush       = rst_q | ~peer_up_q;
  assign active_now  = peer_up_q & ~mask_q;
  assign group_start = cell_valid & (cell_pos == 2'd0);
  assign reserve     = group_start & active_now & (credit_count != '0) & ~rst_q;

  // credits past the 32 far slots are dropped to keep the count from wrapping
  assign credit_add  = credit_q & (credit_count != CREDIT_W'(SLOTS));

  always_comb begin
    credit_next = credit_count + CREDIT_W'(credit_add) - CREDIT_W'(reserve);
    if (flush)
      credit_next = '0;
  end

  // The ingress registers group_ready once more and starts a group two
  // cycles after this sample. A plane that turns active in between finds
  // no credit at the start and sits the group out, as an inactive plane.
  always_ff @(posedge clk) begin
    credit_count <= credit_next;

    if (rst_q)
      group_ready <= 1'b0;
    else
      group_ready <= ~active_now | (credit_next != '0);

    if (flush)
      group_active <= 1'b0;
    else if (group_start)
      group_active <= reserve;
  end

  // ==========================================================================
  // Cell selection and parity accumulator
  // ==========================================================================

  logic              take;
  logic [CELL_W-1:0] load_data;
  logic [FLOW_W-1:0] load_flow;

  if (PLANE == PLANES - 1) begin : g_parity
    logic              parity_clk;
    logic [CELL_W-1:0] parity_data;
    logic [FLOW_W-1:0] parity_flow;
    logic              first_cell;

    assign first_cell = (cell_pos == 2'd0);

    sar_clock_gate u_parity_gate (
      .clk       (clk),
      .enable    (cell_valid & (cell_pos != 2'd3)),
      .scan_en   (scan_en),
      .gated_clk (parity_clk)
    );

    always_ff @(posedge parity_clk) begin
      parity_data <= cell_data ^ (parity_data & {CELL_W{~first_cell}});
      parity_flow <= cell_flow ^ (parity_flow & {FLOW_W{~first_cell}});
    end

    assign load_data = parity_data ^ cell_data;
    assign load_flow = parity_flow ^ cell_flow;
  end else begin : g_data
    assign load_data = cell_data;
    assign load_flow = cell_flow;
  end

  // plane 0 joins on the start cell itself, the others on the flag it sets
  assign take = (TAKE_POS == 2'd0) ? reserve
                                   : cell_valid & (cell_pos == TAKE_POS) & group_active & ~flush;

  // ==========================================================================
  // Check matrices
  // ==========================================================================

  // The package functions step one bit at a time, which synthesis leaves as a
  // long chain. The same update is taken here as XOR masks, built from those
  // functions during elaboration, so each check bit is a balanced tree.
  typedef logic [15:0][BEAT_W-1:0] beat_masks_t;
  typedef logic [15:0][15:0]       word_masks_t;

  function automatic beat_masks_t beat_masks();
    beat_masks_t masks;
    logic [15:0] column;
    for (int i = 0; i < BEAT_W; i++) begin
      column = crc_next(16'h0000, BEAT_W'(1) << i);
      for (int j = 0; j < 16; j++)
        masks[j][i] = column[j];
    end
    return masks;
  endfunction

  function automatic word_masks_t state_masks();
    word_masks_t masks;
    logic [15:0] column;
    for (int i = 0; i < 16; i++) begin
      column = crc_next(16'(1) << i, '0);
      for (int j = 0; j < 16; j++)
        masks[j][i] = column[j];
    end
    return masks;
  endfunction

  function automatic word_masks_t header_masks();
    word_masks_t masks;
    logic [15:0] column;
    for (int i = 0; i < 16; i++) begin
      column = crc_first(16'(1) << i, '0) ^ crc_first(16'h0000, '0);
      for (int j = 0; j < 16; j++)
        masks[j][i] = column[j];
    end
    return masks;
  endfunction

  localparam beat_masks_t BEAT_MASKS   = beat_masks();
  localparam word_masks_t STATE_MASKS  = state_masks();
  localparam word_masks_t HEADER_MASKS = header_masks();
  localparam logic [15:0] HEADER_BASE  = crc_first(16'h0000, '0);
  localparam int          HALF         = BEAT_W / 2;

  // ==========================================================================
  // Cell register and check
  // ==========================================================================

  logic                cell_clk;
  logic [CELL_W-1:0]   held_data;
  logic [SEQ_W-1:0]    held_seq;
  logic [FLOW_W-1:0]   held_flow;
  logic                held_full;
  logic [1:0]          check_step;
  logic [BEAT_W-1:0]   check_beat;
  logic                move;

  logic [1:0][15:0]    beat_part;
  logic [1:0][15:0]    beat_part_next;
  logic [15:0]         check_state;
  logic [15:0]         check_next;
  logic [15:0]         state_term;
  logic [15:0]         header_term;

  sar_clock_gate u_cell_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    held_data <= load_data;
    held_seq  <= cell_seq;
    held_flow <= load_flow;
  end

  assign check_beat = held_data[check_step*BEAT_W +: BEAT_W];

  // beat contribution in two halves, then the running state
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      beat_part_next[0][j] = ^(check_beat[HALF-1:0] & BEAT_MASKS[j][HALF-1:0]);
      beat_part_next[1][j] = ^(check_beat[BEAT_W-1:HALF] & BEAT_MASKS[j][BEAT_W-1:HALF]);
      state_term[j]        = ^(check_state & STATE_MASKS[j]);
      header_term[j]       = HEADER_BASE[j] ^ ^({held_seq, held_flow} & HEADER_MASKS[j]);
    end
  end

  assign check_next = ((check_step == 2'd1) ? header_term : state_term) ^ beat_part[0] ^ beat_part[1];
  assign move       = held_full & (check_step == LAST);

  always_ff @(posedge clk) begin
    if (flush) begin
      held_full  <= 1'b0;
      check_step <= 2'd0;
    end else begin
      held_full  <= take | (held_full & ~move);
      check_step <= held_full ? check_step + 2'd1 : 2'd0;
    end

    if (held_full)
      beat_part <= beat_part_next;

    if (held_full && check_step != 2'd0)
      check_state <= check_next;
  end

  // ==========================================================================
  // Send register and beat sender
  // ==========================================================================

  logic                send_clk;
  logic [CELL_W-1:0]   send_data;
  logic [15:0]         send_top;
  logic                send_full;
  logic [1:0]          beat;
  logic                first_beat;
  logic [15:0]         check_field;

  sar_clock_gate u_send_gate (
    .clk       (clk),
    .enable    (move),
    .scan_en   (scan_en),
    .gated_clk (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_data <= held_data;
    send_top  <= {held_seq, held_flow};
  end

  assign first_beat = send_full & (beat == 2'd0);

  always_ff @(posedge clk) begin
    if (flush) begin
      send_full <= 1'b0;
      beat      <= 2'd0;
    end else begin
      send_full <= move | (send_full & (beat != LAST));
      beat      <= send_full ? beat + 2'd1 : 2'd0;
    end
  end

  // The last beat step is finished here, in the cycle of beat 0. The check
  // state and beat parts still belong to this cell, because the next cell
  // only writes its state from its second step on.
  assign check_field = crc_final(state_term ^ beat_part[0] ^ beat_part[1]);

  // ==========================================================================
  // Link port registers
  // ==========================================================================

  logic data_clk;

  sar_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (send_full),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk)
    link_data <= send_data[beat*BEAT_W +: BEAT_W];

  always_ff @(posedge clk) begin
    if (flush) begin
      link_valid <= 1'b0;
      link_first <= 1'b0;
      link_hdr   <= '0;
    end else begin
      link_valid <= send_full;
      link_first <= first_beat;
      link_hdr   <= first_beat ? {send_top, check_field} : '0;
    end
  end

endmodule
