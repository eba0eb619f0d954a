// ----------------------------------------------------------------------------
// fairmont_sar.sv : fabric segmentation and reassembly, top level
// ----------------------------------------------------------------------------

module fairmont_sar
  import sar_pkg::*;
#(
  parameter int NUM_FLOWS = 32
) (
  input  logic                 clk_core,
  input  logic                 clk_reg,
  input  logic                 clk_scan,
  input  logic                 rst_core_n,
  input  logic                 rst_reg_n,

  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out,

  input  logic                 cin_valid,
  output logic                 cin_ready,
  input  logic [511:0]         cin_data,
  input  logic [5:0]           cin_flow,

  output logic                 cout_valid,
  input  logic                 cout_ready,
  output logic [511:0]         cout_data,
  output logic [5:0]           cout_flow,
  input  logic [NUM_FLOWS-1:0] cout_pause,

  output logic                 ptx0_valid,
  output logic                 ptx0_first,
  output logic [127:0]         ptx0_data,
  output logic [31:0]          ptx0_hdr,
  output logic                 ptx0_up,
  input  logic                 ptx0_credit,
  input  logic                 ptx0_peer_up,

  output logic                 ptx1_valid,
  output logic                 ptx1_first,
  output logic [127:0]         ptx1_data,
  output logic [31:0]          ptx1_hdr,
  output logic                 ptx1_up,
  input  logic                 ptx1_credit,
  input  logic                 ptx1_peer_up,

  output logic                 ptx2_valid,
  output logic                 ptx2_first,
  output logic [127:0]         ptx2_data,
  output logic [31:0]          ptx2_hdr,
  output logic                 ptx2_up,
  input  logic                 ptx2_credit,
  input  logic                 ptx2_peer_up,

  output logic                 ptx3_valid,
  output logic                 ptx3_first,
  output logic [127:0]         ptx3_data,
  output logic [31:0]          ptx3_hdr,
  output logic                 ptx3_up,
  input  logic                 ptx3_credit,
  input  logic                 ptx3_peer_up,

  output logic                 ptx4_valid,
  output logic                 ptx4_first,
  output logic [127:0]         ptx4_data,
  output logic [31:0]          ptx4_hdr,
  output logic                 ptx4_up,
  input  logic                 ptx4_credit,
  input  logic                 ptx4_peer_up,

  input  logic                 prx0_valid,
  input  logic                 prx0_first,
  input  logic [127:0]         prx0_data,
  input  logic [31:0]          prx0_hdr,
  input  logic                 prx0_peer_up,
  output logic                 prx0_credit,
  output logic                 prx0_up,

  input  logic                 prx1_valid,
  input  logic                 prx1_first,
  input  logic [127:0]         prx1_data,
  input  logic [31:0]          prx1_hdr,
  input  logic                 prx1_peer_up,
  output logic                 prx1_credit,
  output logic                 prx1_up,

  input  logic                 prx2_valid,
  input  logic                 prx2_first,
  input  logic [127:0]         prx2_data,
  input  logic [31:0]          prx2_hdr,
  input  logic                 prx2_peer_up,
  output logic                 prx2_credit,
  output logic                 prx2_up,

  input  logic                 prx3_valid,
  input  logic                 prx3_first,
  input  logic [127:0]         prx3_data,
  input  logic [31:0]          prx3_hdr,
  input  logic                 prx3_peer_up,
  output logic                 prx3_credit,
  output logic                 prx3_up,

  input  logic                 prx4_valid,
  input  logic                 prx4_first,
  input  logic [127:0]         prx4_data,
  input  logic [31:0]          prx4_hdr,
  input  logic                 prx4_peer_up,
  output logic                 prx4_credit,
  output logic                 prx4_up,

  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [15:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk;
  logic reg_clk;
  logic core_reset_n_sync;
  logic reg_reset_n_sync;
  logic core_rst;
  logic reg_rst;

  sar_clock_mux u_core_clock_mux (
    .clk_func  (clk_core),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  sar_clock_mux u_reg_clock_mux (
    .clk_func  (clk_reg),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (reg_clk)
  );

  sar_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (rst_core_n),
    .q   (core_reset_n_sync)
  );

  sar_sync u_reg_reset_sync (
    .clk (reg_clk),
    .d   (rst_reg_n),
    .q   (reg_reset_n_sync)
  );

  // first stage of each reset tree; every unit registers its own copy
  always_ff @(posedge core_clk)
    core_rst <= ~core_reset_n_sync;

  always_ff @(posedge reg_clk)
    reg_rst <= ~reg_reset_n_sync;

  assign scan_out = '0;

  // ==========================================================================
  // Plane link ports as arrays
  // ==========================================================================

  logic [PLANES-1:0]             ptx_valid;
  logic [PLANES-1:0]             ptx_first;
  logic [PLANES-1:0][BEAT_W-1:0] ptx_data;
  logic [PLANES-1:0][HDR_W-1:0]  ptx_hdr;
  logic [PLANES-1:0]             ptx_up;
  logic [PLANES-1:0]             ptx_credit;
  logic [PLANES-1:0]             ptx_peer_up;

  logic [PLANES-1:0]             prx_valid;
  logic [PLANES-1:0]             prx_first;
  logic [PLANES-1:0][BEAT_W-1:0] prx_data;
  logic [PLANES-1:0][HDR_W-1:0]  prx_hdr;
  logic [PLANES-1:0]             prx_peer_up;
  logic [PLANES-1:0]             prx_credit;
  logic [PLANES-1:0]             prx_up;

  assign {ptx4_valid, ptx3_valid, ptx2_valid, ptx1_valid, ptx0_valid} = ptx_valid;
  assign {ptx4_first, ptx3_first, ptx2_first, ptx1_first, ptx0_first} = ptx_first;
  assign {ptx4_data,  ptx3_data,  ptx2_data,  ptx1_data,  ptx0_data}  = ptx_data;
  assign {ptx4_hdr,   ptx3_hdr,   ptx2_hdr,   ptx1_hdr,   ptx0_hdr}   = ptx_hdr;
  assign {ptx4_up,    ptx3_up,    ptx2_up,    ptx1_up,    ptx0_up}    = ptx_up;
  assign ptx_credit  = {ptx4_credit,  ptx3_credit,  ptx2_credit,  ptx1_credit,  ptx0_credit};
  assign ptx_peer_up = {ptx4_peer_up, ptx3_peer_up, ptx2_peer_up, ptx1_peer_up, ptx0_peer_up};

  assign prx_valid   = {prx4_valid,   prx3_valid,   prx2_valid,   prx1_valid,   prx0_valid};
  assign prx_first   = {prx4_first,   prx3_first,   prx2_first,   prx1_first,   prx0_first};
  assign prx_data    = {prx4_data,    prx3_data,    prx2_data,    prx1_data,    prx0_data};
  assign prx_hdr     = {prx4_hdr,     prx3_hdr,     prx2_hdr,     prx1_hdr,     prx0_hdr};
  assign prx_peer_up = {prx4_peer_up, prx3_peer_up, prx2_peer_up, prx1_peer_up, prx0_peer_up};
  assign {prx4_credit, prx3_credit, prx2_credit, prx1_credit, prx0_credit} = prx_credit;
  assign {prx4_up,     prx3_up,     prx2_up,     prx1_up,     prx0_up}     = prx_up;

  // ==========================================================================
  // Configuration, status and events
  // ==========================================================================

  logic [PLANES-1:0] tx_mask;
  logic [PLANES-1:0] rx_mask;
  logic [15:0]       align_timeout;

  logic [PLANES-1:0] tx_link_up;
  logic [PLANES-1:0] rx_link_up;
  logic [PLANES-1:0] rx_down;
  logic [PLANES-1:0] rx_held;
  logic              align_synced;

  logic [PLANES-1:0] ev_check_error;
  logic [PLANES-1:0] ev_erased;
  logic              ev_rebuilt;
  logic [2:0]        ev_lost;
  logic              ev_tx_cell;
  logic              ev_rx_cell;

  // ==========================================================================
  // Transmit path
  // ==========================================================================

  logic              tx_cell_valid;
  logic [1:0]        tx_cell_pos;
  logic [SEQ_W-1:0]  tx_cell_seq;
  logic [FLOW_W-1:0] tx_cell_flow;
  logic [CELL_W-1:0] tx_cell_data;
  logic [PLANES-1:0] tx_cell_ready;
  logic [PLANES-1:0] tx_group_ready;

  sar_ingress u_ingress (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .cin_valid   (cin_valid),
    .cin_ready   (cin_ready),
    .cin_data    (cin_data),
    .cin_flow    (cin_flow),
    .cell_valid  (tx_cell_valid),
    .cell_pos    (tx_cell_pos),
    .cell_seq    (tx_cell_seq),
    .cell_flow   (tx_cell_flow),
    .cell_data   (tx_cell_data),
    .cell_ready  (tx_cell_ready),
    .group_ready (tx_group_ready),
    .cell_count  (ev_tx_cell)
  );

  for (genvar k = 0; k < PLANES; k++) begin : g_tx
    sar_tx_plane #(
      .PLANE (k)
    ) u_tx_plane (
      .clk          (core_clk),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .plane_mask   (tx_mask[k]),
      .cell_valid   (tx_cell_valid),
      .cell_pos     (tx_cell_pos),
      .cell_seq     (tx_cell_seq),
      .cell_flow    (tx_cell_flow),
      .cell_data    (tx_cell_data),
      .cell_ready   (tx_cell_ready[k]),
      .group_ready  (tx_group_ready[k]),
      .link_valid   (ptx_valid[k]),
      .link_first   (ptx_first[k]),
      .link_data    (ptx_data[k]),
      .link_hdr     (ptx_hdr[k]),
      .link_up      (ptx_up[k]),
      .link_credit  (ptx_credit[k]),
      .link_peer_up (ptx_peer_up[k]),
      .plane_up     (tx_link_up[k])
    );
  end

  // ==========================================================================
  // Receive planes, aligner and rebuild
  // ==========================================================================

  logic                          phase;
  logic [SEQ_W-1:0]              expected_seq;
  logic [PLANES-1:0]             head_valid;
  logic [PLANES-1:0][SEQ_W-1:0]  head_seq;
  logic [PLANES-1:0][FLOW_W-1:0] head_flow;
  logic [PLANES-1:0]             head_erased;
  logic [PLANES-1:0]             head_guess;
  logic [PLANES-1:0][SLOT_W:0]   queue_fill;
  logic [PLANES-1:0]             pop;
  logic [PLANES-1:0]             pop_read;
  logic                          read_en;
  logic                          read_word;
  logic [PLANES-1:0][WORD_W-1:0] read_data;

  logic                          group_valid;
  logic [PLANES-1:0]             group_erased;
  logic [3:0]                    group_keep;
  logic [3:0][FLOW_W-1:0]        group_flow;
  logic                          reasm_stop;

  for (genvar k = 0; k < PLANES; k++) begin : g_rx
    sar_rx_plane #(
      .PLANE (k)
    ) u_rx_plane (
      .clk          (core_clk),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .scan_mode    (scan_mode),
      .phase        (phase),
      .plane_mask   (rx_mask[k]),
      .plane_down   (rx_down[k]),
      .plane_held   (rx_held[k]),
      .expected_seq (expected_seq),
      .expected_valid (align_synced),
      .link_valid   (prx_valid[k]),
      .link_first   (prx_first[k]),
      .link_data    (prx_data[k]),
      .link_hdr     (prx_hdr[k]),
      .link_peer_up (prx_peer_up[k]),
      .link_credit  (prx_credit[k]),
      .link_up      (prx_up[k]),
      .head_valid   (head_valid[k]),
      .head_seq     (head_seq[k]),
      .head_flow    (head_flow[k]),
      .head_erased  (head_erased[k]),
      .head_guess   (head_guess[k]),
      .queue_fill   (queue_fill[k]),
      .pop          (pop[k]),
      .pop_read     (pop_read[k]),
      .read_en      (read_en),
      .read_word    (read_word),
      .read_data    (read_data[k]),
      .plane_up     (rx_link_up[k]),
      .check_error  (ev_check_error[k])
    );
  end

  sar_align #(
    .NUM_FLOWS (NUM_FLOWS)
  ) u_align (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .plane_mask   (rx_mask),
    .plane_up     (rx_link_up),
    .timeout      (align_timeout),
    .stop         (reasm_stop),
    .head_valid   (head_valid),
    .head_seq     (head_seq),
    .head_flow    (head_flow),
    .head_erased  (head_erased),
    .head_guess   (head_guess),
    .queue_fill   (queue_fill),
    .pop          (pop),
    .pop_read     (pop_read),
    .phase        (phase),
    .read_en      (read_en),
    .read_word    (read_word),
    .plane_down   (rx_down),
    .plane_held   (rx_held),
    .group_valid  (group_valid),
    .group_erased (group_erased),
    .group_keep   (group_keep),
    .group_flow   (group_flow),
    .synced       (align_synced),
    .expected     (expected_seq),
    .erased_count (ev_erased),
    .rebuilt      (ev_rebuilt),
    .lost         (ev_lost)
  );

  logic              rb_cell_valid;
  logic [FLOW_W-1:0] rb_cell_flow;
  logic [CELL_W-1:0] rb_cell_data;

  sar_rebuild u_rebuild (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .read_en      (read_en),
    .read_word    (read_word),
    .read_data    (read_data),
    .group_valid  (group_valid),
    .group_erased (group_erased),
    .group_keep   (group_keep),
    .group_flow   (group_flow),
    .cell_valid   (rb_cell_valid),
    .cell_flow    (rb_cell_flow),
    .cell_data    (rb_cell_data)
  );

  // ==========================================================================
  // Reassembly buffer and egress
  // ==========================================================================

  logic              eg_valid;
  logic              eg_ready;
  logic [FLOW_W-1:0] eg_flow;
  logic [CELL_W-1:0] eg_data;

  sar_reasm #(
    .NUM_FLOWS (NUM_FLOWS)
  ) u_reasm (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .group_valid (group_valid),
    .group_keep  (group_keep),
    .group_flow  (group_flow),
    .cell_valid  (rb_cell_valid),
    .cell_flow   (rb_cell_flow),
    .cell_data   (rb_cell_data),
    .stop        (reasm_stop),
    .pause       (cout_pause),
    .out_valid   (eg_valid),
    .out_ready   (eg_ready),
    .out_flow    (eg_flow),
    .out_data    (eg_data)
  );

  sar_egress u_egress (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .in_valid   (eg_valid),
    .in_ready   (eg_ready),
    .in_flow    (eg_flow),
    .in_data    (eg_data),
    .cout_valid (cout_valid),
    .cout_ready (cout_ready),
    .cout_data  (cout_data),
    .cout_flow  (cout_flow),
    .cell_count (ev_rx_cell)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic        acc_valid;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;

  sar_reg_bridge u_reg_bridge (
    .reg_clk   (reg_clk),
    .reg_rst   (reg_rst),
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .acc_valid (acc_valid),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_rdata (acc_rdata)
  );

  sar_regs #(
    .NUM_FLOWS (NUM_FLOWS)
  ) u_regs (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (acc_rdata),
    .tx_mask        (tx_mask),
    .rx_mask        (rx_mask),
    .align_timeout  (align_timeout),
    .tx_link_up     (tx_link_up),
    .rx_link_up     (rx_link_up),
    .rx_down        (rx_down),
    .align_synced   (align_synced),
    .ev_check_error (ev_check_error),
    .ev_erased      (ev_erased),
    .ev_rebuilt     (ev_rebuilt),
    .ev_lost        (ev_lost),
    .ev_tx_cell     (ev_tx_cell),
    .ev_rx_cell     (ev_rx_cell)
  );

endmodule
