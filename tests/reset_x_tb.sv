// ----------------------------------------------------------------------------
// reset_x_tb.sv : control outputs known after reset, four-state
// ----------------------------------------------------------------------------

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_FLOWS     = 32;
  localparam int CORE_RESET    = 200;
  localparam int REG_RESET     = 40;
  localparam int CORE_SETTLE   = 16;
  localparam int REG_SETTLE    = 8;
  localparam int RUN_AFTER     = 400;
  localparam int CONTROL_COUNT = 28;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core   = 0;
  logic clk_reg    = 0;
  logic clk_scan   = 0;
  logic rst_core_n = 0;
  logic rst_reg_n  = 0;

  always #0.4545 clk_core = ~clk_core;
  always #2.0    clk_reg  = ~clk_reg;

  // ==========================================================================
  // Inputs
  // ==========================================================================

  // Every data input is unknown and every valid, request and credit is
  // low, so that a control output can only be known through reset.
  logic                 scan_en      = 0;
  logic                 scan_mode    = 0;
  logic [15:0]          scan_in      = 'x;
  logic                 cin_valid    = 0;
  logic [511:0]         cin_data     = 'x;
  logic [5:0]           cin_flow     = 'x;
  logic                 cout_ready   = 1;
  logic [NUM_FLOWS-1:0] cout_pause   = '0;
  logic [4:0]           ptx_credit   = '0;
  logic [4:0]           ptx_peer_up  = '1;
  logic [4:0]           prx_valid    = '0;
  logic [4:0]           prx_first    = '0;
  logic [127:0]         prx_data [5] = '{default: 'x};
  logic [31:0]          prx_hdr  [5] = '{default: 'x};
  logic [4:0]           prx_peer_up  = '1;
  logic                 reg_req      = 0;
  logic                 reg_write    = 'x;
  logic [15:0]          reg_addr     = 'x;
  logic [31:0]          reg_wdata    = 'x;

  // ==========================================================================
  // Outputs
  // ==========================================================================

  logic [15:0]  scan_out;
  logic         cin_ready;
  logic         cout_valid;
  logic [511:0] cout_data;
  logic [5:0]   cout_flow;
  logic [4:0]   ptx_valid;
  logic [4:0]   ptx_first;
  logic [127:0] ptx_data [5];
  logic [31:0]  ptx_hdr  [5];
  logic [4:0]   ptx_up;
  logic [4:0]   prx_credit;
  logic [4:0]   prx_up;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  fairmont_sar dut (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .clk_scan     (clk_scan),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cin_valid    (cin_valid),
    .cin_ready    (cin_ready),
    .cin_data     (cin_data),
    .cin_flow     (cin_flow),
    .cout_valid   (cout_valid),
    .cout_ready   (cout_ready),
    .cout_data    (cout_data),
    .cout_flow    (cout_flow),
    .cout_pause   (cout_pause),
    .ptx0_valid   (ptx_valid[0]),
    .ptx0_first   (ptx_first[0]),
    .ptx0_data    (ptx_data[0]),
    .ptx0_hdr     (ptx_hdr[0]),
    .ptx0_up      (ptx_up[0]),
    .ptx0_credit  (ptx_credit[0]),
    .ptx0_peer_up (ptx_peer_up[0]),
    .ptx1_valid   (ptx_valid[1]),
    .ptx1_first   (ptx_first[1]),
    .ptx1_data    (ptx_data[1]),
    .ptx1_hdr     (ptx_hdr[1]),
    .ptx1_up      (ptx_up[1]),
    .ptx1_credit  (ptx_credit[1]),
    .ptx1_peer_up (ptx_peer_up[1]),
    .ptx2_valid   (ptx_valid[2]),
    .ptx2_first   (ptx_first[2]),
    .ptx2_data    (ptx_data[2]),
    .ptx2_hdr     (ptx_hdr[2]),
    .ptx2_up      (ptx_up[2]),
    .ptx2_credit  (ptx_credit[2]),
    .ptx2_peer_up (ptx_peer_up[2]),
    .ptx3_valid   (ptx_valid[3]),
    .ptx3_first   (ptx_first[3]),
    .ptx3_data    (ptx_data[3]),
    .ptx3_hdr     (ptx_hdr[3]),
    .ptx3_up      (ptx_up[3]),
    .ptx3_credit  (ptx_credit[3]),
    .ptx3_peer_up (ptx_peer_up[3]),
    .ptx4_valid   (ptx_valid[4]),
    .ptx4_first   (ptx_first[4]),
    .ptx4_data    (ptx_data[4]),
    .ptx4_hdr     (ptx_hdr[4]),
    .ptx4_up      (ptx_up[4]),
    .ptx4_credit  (ptx_credit[4]),
    .ptx4_peer_up (ptx_peer_up[4]),
    .prx0_valid   (prx_valid[0]),
    .prx0_first   (prx_first[0]),
    .prx0_data    (prx_data[0]),
    .prx0_hdr     (prx_hdr[0]),
    .prx0_peer_up (prx_peer_up[0]),
    .prx0_credit  (prx_credit[0]),
    .prx0_up      (prx_up[0]),
    .prx1_valid   (prx_valid[1]),
    .prx1_first   (prx_first[1]),
    .prx1_data    (prx_data[1]),
    .prx1_hdr     (prx_hdr[1]),
    .prx1_peer_up (prx_peer_up[1]),
    .prx1_credit  (prx_credit[1]),
    .prx1_up      (prx_up[1]),
    .prx2_valid   (prx_valid[2]),
    .prx2_first   (prx_first[2]),
    .prx2_data    (prx_data[2]),
    .prx2_hdr     (prx_hdr[2]),
    .prx2_peer_up (prx_peer_up[2]),
    .prx2_credit  (prx_credit[2]),
    .prx2_up      (prx_up[2]),
    .prx3_valid   (prx_valid[3]),
    .prx3_first   (prx_first[3]),
    .prx3_data    (prx_data[3]),
    .prx3_hdr     (prx_hdr[3]),
    .prx3_peer_up (prx_peer_up[3]),
    .prx3_credit  (prx_credit[3]),
    .prx3_up      (prx_up[3]),
    .prx4_valid   (prx_valid[4]),
    .prx4_first   (prx_first[4]),
    .prx4_data    (prx_data[4]),
    .prx4_hdr     (prx_hdr[4]),
    .prx4_peer_up (prx_peer_up[4]),
    .prx4_credit  (prx_credit[4]),
    .prx4_up      (prx_up[4]),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A core output is checked from CORE_SETTLE cycles into the reset on, and
  // reg_ack from REG_SETTLE clk_reg cycles on, the least length of that
  // reset. Each reset first passes its synchroniser and its distribution
  // pipeline, and in the netlist reg_ack stays unknown one cycle longer than
  // in the RTL, behind the enable logic that synthesis builds for it.
  bit core_checked = 0;
  bit reg_checked  = 0;
  int core_samples = 0;
  int reg_samples  = 0;
  int unknown      = 0;

  function automatic void expect_known(string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20)
        $error("%s is %b at %0.3f ns", name, value, $realtime);
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_checked) begin
      core_samples++;
      expect_known("cin_ready", cin_ready);
      expect_known("cout_valid", cout_valid);
      for (int k = 0; k < 5; k++) begin
        expect_known($sformatf("ptx%0d_valid", k), ptx_valid[k]);
        expect_known($sformatf("ptx%0d_first", k), ptx_first[k]);
        expect_known($sformatf("ptx%0d_up", k), ptx_up[k]);
        expect_known($sformatf("prx%0d_credit", k), prx_credit[k]);
        expect_known($sformatf("prx%0d_up", k), prx_up[k]);
      end
    end
  end

  always @(negedge clk_reg) begin
    if (reg_checked) begin
      reg_samples++;
      expect_known("reg_ack", reg_ack);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string view;

    if (!$value$plusargs("view=%s", view))
      view = "design";

    fork
      begin
        repeat (CORE_SETTLE) @(posedge clk_core);
        core_checked = 1;
        repeat (CORE_RESET - CORE_SETTLE) @(posedge clk_core);
        rst_core_n <= 1;
      end
      begin
        repeat (REG_SETTLE) @(posedge clk_reg);
        reg_checked = 1;
        repeat (REG_RESET - REG_SETTLE) @(posedge clk_reg);
        rst_reg_n <= 1;
      end
    join

    repeat (RUN_AFTER) @(posedge clk_core);

    if (core_samples == 0 || reg_samples == 0) begin
      $error("no samples taken");
      unknown++;
    end
    $display("note: both resets together from an unknown start, data inputs unknown and idle controls low");
    if (unknown == 0)
      $display("PASS reset X, %s: %0d control outputs known over %0d clk_core and %0d clk_reg samples",
               view, CONTROL_COUNT, core_samples, reg_samples);
    else
      $display("FAIL reset X, %s: %0d unknown samples of control outputs", view, unknown);
    $finish;
  end

endmodule
