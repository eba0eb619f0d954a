--- a/tb/fairmont_sar_link_cases.svh
+++ b/tb/fairmont_sar_link_cases.svh
@@ -597,11 +597,139 @@
 endtask
 
 // ============================================================================
+// Beats outside a cell
+// ============================================================================
+
+// The far end starts a group every 4 cycles while it has credits. A wait of
+// more than two group periods means that a plane ran out of credits.
+localparam int FAR_STALL_LIMIT = 8;
+
+bit     link_far_watch_on = 0;
+longint link_far_groups   = 0;
+longint link_far_start_at = -1;
+int     link_far_longest  = 0;
+
+always @(posedge clk_core) begin
+  if (link_far_watch_on) begin
+    if (u_far.group_count != link_far_groups) begin
+      link_far_groups   = u_far.group_count;
+      link_far_start_at = sb.cycle;
+    end
+    if (link_far_start_at >= 0 && sb.cycle - link_far_start_at > link_far_longest)
+      link_far_longest = int'(sb.cycle - link_far_start_at);
+  end
+end
+
+// Far groups from first on, every spacing-th with the cell of one plane
+// damaged, taking the lost-beat patterns in turn. Waits until the last one
+// has been sent and fails at once if the far transmitter stops.
+task automatic link_damage_cells(int plane, int count, int spacing, int patterns [4], string what);
+  longint first;
+  longint last;
+  first = sb.far_groups + 4;
+  last  = first + spacing * (count - 1);
+  for (int i = 0; i < count; i++)
+    sb.plan(first + spacing * i, plane, FAULT_GAPS, patterns[i % 4]);
+
+  link_far_start_at = sb.cycle;
+  link_far_watch_on = 1;
+  while (sb.far_groups <= last + 4 && sb.cycle - link_far_start_at <= FAR_STALL_LIMIT)
+    cycles(1);
+  if (sb.far_groups <= last + 4) begin
+    int damaged;
+    damaged = 0;
+    for (int i = 0; i < count; i++)
+      if (first + spacing * i < sb.far_groups)
+        damaged++;
+    sb.fail($sformatf("%s: the far transmitter stopped after %0d of %0d damaged cells on plane %0d, with %0d credits on that plane",
+                      what, damaged, count, plane, u_far.credits[plane]));
+  end
+  link_far_watch_on = 0;
+  note($sformatf("%s: %0d cells on plane %0d damaged, every %0d groups from far group %0d", what, count, plane,
+                 spacing, first));
+endtask
+
+// Every third far group loses the first beat of its cell on plane 3, alone or
+// with one later beat, so the kept beats arrive without a first beat. Each
+// such cell is a check error, is rebuilt from the other planes and returns
+// one credit. Then cells on plane 3 lose beats after their first, and the
+// rest of each such cell must be ignored. Last, each other plane loses the
+// first beat of 12 cells.
+task automatic link_headless_cells();
+  int          headless [4] = '{4'b0001, 4'b0011, 4'b0101, 4'b1001};
+  int          abandoned [4] = '{4'b0010, 4'b0100, 4'b0110, 4'b1010};
+  int          damaged [PLANES] = '{12, 12, 12, 124, 12};
+  logic [31:0] errors_start [PLANES];
+  logic [31:0] erased_start [PLANES];
+  logic [31:0] rebuilt_start;
+  logic [31:0] value;
+  int          rebuilt;
+  string       wrong;
+
+  write_register(TIMEOUT_ADDR, TIMEOUT_RESET);
+  u_far.sending = 1;
+  cycles(1000);
+  for (int k = 0; k < PLANES; k++) begin
+    read_register(CHECK_ERR_ADDR + 16'(4 * k), errors_start[k]);
+    read_register(ERASED_ADDR + 16'(4 * k), erased_start[k]);
+  end
+  read_register(REBUILT_ADDR, rebuilt_start);
+
+  link_far_longest = 0;
+  link_damage_cells(3, 100, 3, headless, "first beat lost");
+  if (sb.failures == 0)
+    link_damage_cells(3, 24, 3, abandoned, "later beat lost");
+  for (int k = 0; k < PLANES && sb.failures == 0; k++)
+    if (k != 3)
+      link_damage_cells(k, damaged[k], 3, headless, "first beat lost");
+  figure("headless_far_group_interval_cycles", link_far_longest);
+  if (sb.failures > 0)
+    return;
+  if (link_far_longest > FAR_STALL_LIMIT)
+    sb.fail($sformatf("the far transmitter waited %0d cycles between groups, at most %0d allowed",
+                      link_far_longest, FAR_STALL_LIMIT));
+
+  drain();
+  wrong = "";
+  rebuilt = 0;
+  for (int k = 0; k < PLANES; k++) begin
+    read_register(CHECK_ERR_ADDR + 16'(4 * k), value);
+    if (value - errors_start[k] != damaged[k])
+      wrong = {wrong, $sformatf(" CHECK_ERR%0d up by %0d", k, value - errors_start[k])};
+    read_register(ERASED_ADDR + 16'(4 * k), value);
+    if (value - erased_start[k] != damaged[k])
+      wrong = {wrong, $sformatf(" ERASED%0d up by %0d", k, value - erased_start[k])};
+    if (k < DATA_PLANES)
+      rebuilt += damaged[k];
+  end
+  read_register(REBUILT_ADDR, value);
+  if (value - rebuilt_start != rebuilt)
+    wrong = {wrong, $sformatf(" REBUILT up by %0d", value - rebuilt_start)};
+  if (wrong != "")
+    sb.fail($sformatf("counters after %0d damaged cells on planes 0 to 4:%s, each expected up by the damaged cells of its plane",
+                      damaged[0] + damaged[1] + damaged[2] + damaged[3] + damaged[4], wrong));
+
+  // One credit per cell sent, over the 32 slots granted at link-up
+  for (int k = 0; k < PLANES; k++) begin
+    if (u_link.credits_seen[k] != RX_SLOTS + u_link.starts[k])
+      sb.fail($sformatf("plane %0d returned %0d credits for %0d cells sent, %0d expected",
+                        k, u_link.credits_seen[k], u_link.starts[k], RX_SLOTS + u_link.starts[k]));
+  end
+  figure("headless_plane3_cells_sent", u_link.starts[3]);
+  figure("headless_plane3_credits", u_link.credits_seen[3]);
+
+  check_counters("headless_cells");
+  link_credits_home("headless_cells");
+  align_full_rate("after damaged cells");
+endtask
+
+// ============================================================================
 // Hooks of the testbench
 // ============================================================================
 
 function automatic bit link_case_far(string test);
-  return test == "case_reset_minimum_length" || test == "case_credit_after_word1";
+  return test == "case_reset_minimum_length" || test == "case_credit_after_word1" ||
+         test == "case_headless_cells";
 endfunction
 
 task automatic link_case_setup(string test, output bit known);
@@ -617,6 +745,7 @@
     "case_link_down_during_read":   set_latencies(8, 16, 8, 16);
     "case_read_cycle_spacing":      set_latencies(12, 12, 12, 12);
     "case_credit_after_word1":      set_latencies(1, 1, 1, 1);
+    "case_headless_cells":          set_latencies(20, 20, 20, 20);
     default:                        known = 0;
   endcase
   if (known)
@@ -636,6 +765,7 @@
     "case_link_down_during_read":   link_link_down_during_read();
     "case_read_cycle_spacing":      link_read_cycle_spacing();
     "case_credit_after_word1":      link_credit_after_word1();
+    "case_headless_cells":          link_headless_cells();
     default:                        known = 0;
   endcase
 endtask
--- /dev/null
+++ b/tb/fairmont_sar_pair_tb.sv
@@ -0,0 +1,870 @@
+// ----------------------------------------------------------------------------
+// fairmont_sar_pair_tb.sv : two blocks linked plane for plane
+// ----------------------------------------------------------------------------
+
+// ============================================================================
+// Block with its plane ports as vectors
+// ============================================================================
+
+module sar_pair_block #(
+  parameter int NUM_FLOWS = 32
+) (
+  input  logic                 clk_core,
+  input  logic                 clk_reg,
+  input  logic                 rst_core_n,
+  input  logic                 rst_reg_n,
+
+  input  logic                 cin_valid,
+  output logic                 cin_ready,
+  input  logic [511:0]         cin_data,
+  input  logic [5:0]           cin_flow,
+  output logic                 cout_valid,
+  input  logic                 cout_ready,
+  output logic [511:0]         cout_data,
+  output logic [5:0]           cout_flow,
+  input  logic [NUM_FLOWS-1:0] cout_pause,
+
+  output logic [4:0]           ptx_valid,
+  output logic [4:0]           ptx_first,
+  output logic [4:0][127:0]    ptx_data,
+  output logic [4:0][31:0]     ptx_hdr,
+  output logic [4:0]           ptx_up,
+  input  logic [4:0]           ptx_credit,
+  input  logic [4:0]           ptx_peer_up,
+
+  input  logic [4:0]           prx_valid,
+  input  logic [4:0]           prx_first,
+  input  logic [4:0][127:0]    prx_data,
+  input  logic [4:0][31:0]     prx_hdr,
+  input  logic [4:0]           prx_peer_up,
+  output logic [4:0]           prx_credit,
+  output logic [4:0]           prx_up,
+
+  input  logic                 reg_req,
+  input  logic                 reg_write,
+  input  logic [15:0]          reg_addr,
+  input  logic [31:0]          reg_wdata,
+  output logic                 reg_ack,
+  output logic [31:0]          reg_rdata
+);
+
+  logic [15:0] scan_out;
+
+  fairmont_sar #(.NUM_FLOWS(NUM_FLOWS)) u_block (
+    .clk_core     (clk_core),
+    .clk_reg      (clk_reg),
+    .clk_scan     (1'b0),
+    .rst_core_n   (rst_core_n),
+    .rst_reg_n    (rst_reg_n),
+    .scan_en      (1'b0),
+    .scan_mode    (1'b0),
+    .scan_in      (16'h0),
+    .scan_out     (scan_out),
+    .cin_valid    (cin_valid),
+    .cin_ready    (cin_ready),
+    .cin_data     (cin_data),
+    .cin_flow     (cin_flow),
+    .cout_valid   (cout_valid),
+    .cout_ready   (cout_ready),
+    .cout_data    (cout_data),
+    .cout_flow    (cout_flow),
+    .cout_pause   (cout_pause),
+    .ptx0_valid   (ptx_valid[0]),
+    .ptx0_first   (ptx_first[0]),
+    .ptx0_data    (ptx_data[0]),
+    .ptx0_hdr     (ptx_hdr[0]),
+    .ptx0_up      (ptx_up[0]),
+    .ptx0_credit  (ptx_credit[0]),
+    .ptx0_peer_up (ptx_peer_up[0]),
+    .ptx1_valid   (ptx_valid[1]),
+    .ptx1_first   (ptx_first[1]),
+    .ptx1_data    (ptx_data[1]),
+    .ptx1_hdr     (ptx_hdr[1]),
+    .ptx1_up      (ptx_up[1]),
+    .ptx1_credit  (ptx_credit[1]),
+    .ptx1_peer_up (ptx_peer_up[1]),
+    .ptx2_valid   (ptx_valid[2]),
+    .ptx2_first   (ptx_first[2]),
+    .ptx2_data    (ptx_data[2]),
+    .ptx2_hdr     (ptx_hdr[2]),
+    .ptx2_up      (ptx_up[2]),
+    .ptx2_credit  (ptx_credit[2]),
+    .ptx2_peer_up (ptx_peer_up[2]),
+    .ptx3_valid   (ptx_valid[3]),
+    .ptx3_first   (ptx_first[3]),
+    .ptx3_data    (ptx_data[3]),
+    .ptx3_hdr     (ptx_hdr[3]),
+    .ptx3_up      (ptx_up[3]),
+    .ptx3_credit  (ptx_credit[3]),
+    .ptx3_peer_up (ptx_peer_up[3]),
+    .ptx4_valid   (ptx_valid[4]),
+    .ptx4_first   (ptx_first[4]),
+    .ptx4_data    (ptx_data[4]),
+    .ptx4_hdr     (ptx_hdr[4]),
+    .ptx4_up      (ptx_up[4]),
+    .ptx4_credit  (ptx_credit[4]),
+    .ptx4_peer_up (ptx_peer_up[4]),
+    .prx0_valid   (prx_valid[0]),
+    .prx0_first   (prx_first[0]),
+    .prx0_data    (prx_data[0]),
+    .prx0_hdr     (prx_hdr[0]),
+    .prx0_peer_up (prx_peer_up[0]),
+    .prx0_credit  (prx_credit[0]),
+    .prx0_up      (prx_up[0]),
+    .prx1_valid   (prx_valid[1]),
+    .prx1_first   (prx_first[1]),
+    .prx1_data    (prx_data[1]),
+    .prx1_hdr     (prx_hdr[1]),
+    .prx1_peer_up (prx_peer_up[1]),
+    .prx1_credit  (prx_credit[1]),
+    .prx1_up      (prx_up[1]),
+    .prx2_valid   (prx_valid[2]),
+    .prx2_first   (prx_first[2]),
+    .prx2_data    (prx_data[2]),
+    .prx2_hdr     (prx_hdr[2]),
+    .prx2_peer_up (prx_peer_up[2]),
+    .prx2_credit  (prx_credit[2]),
+    .prx2_up      (prx_up[2]),
+    .prx3_valid   (prx_valid[3]),
+    .prx3_first   (prx_first[3]),
+    .prx3_data    (prx_data[3]),
+    .prx3_hdr     (prx_hdr[3]),
+    .prx3_peer_up (prx_peer_up[3]),
+    .prx3_credit  (prx_credit[3]),
+    .prx3_up      (prx_up[3]),
+    .prx4_valid   (prx_valid[4]),
+    .prx4_first   (prx_first[4]),
+    .prx4_data    (prx_data[4]),
+    .prx4_hdr     (prx_hdr[4]),
+    .prx4_peer_up (prx_peer_up[4]),
+    .prx4_credit  (prx_credit[4]),
+    .prx4_up      (prx_up[4]),    .reg_req      (reg_req),
+    .reg_write    (reg_write),
+    .reg_addr     (reg_addr),
+    .reg_wdata    (reg_wdata),
+    .reg_ack      (reg_ack),
+    .reg_rdata    (reg_rdata)
+  );
+
+endmodule
+
+// ============================================================================
+// Bench
+// ============================================================================
+
+module fairmont_sar_pair_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import sar_model::*;
+  import sar_bench_pkg::*;
+
+  localparam int     NUM_FLOWS      = 32;
+  localparam int     CORE_RESET_MIN = 128;
+  localparam int     RX_SLOTS       = 32;
+  localparam int     LATENCY_MAX    = 20;
+  localparam int     REG_PERIOD_PS  = 4000;
+  localparam real    REG_PERIOD_NS  = 4.0;
+  localparam longint RUN_LIMIT      = 80000;
+  localparam int     STALL_LIMIT    = 2000;
+  localparam int     DRAIN_LIMIT    = 4000;
+
+  // Cells accepted up to this many cycles before a receive mask is set may
+  // still be on the links or in the receive buffers when it takes effect
+  localparam int     IN_FLIGHT      = 100;
+
+  // Cells of the group that may have started under the old masks
+  localparam int     GROUP_MARGIN   = 2 * DATA_PLANES;
+
+  localparam logic [15:0] TX_MASK_ADDR  = 16'h0008;
+  localparam logic [15:0] RX_MASK_ADDR  = 16'h000C;
+  localparam logic [15:0] TIMEOUT_ADDR  = 16'h0010;
+  localparam logic [15:0] STATUS_ADDR   = 16'h0014;
+  localparam logic [15:0] LOST_ADDR     = 16'h0064;
+  localparam logic [31:0] TIMEOUT_RESET = 32'd192;
+
+  // ==========================================================================
+  // Clocks and resets
+  // ==========================================================================
+
+  real  period_ns  = 0.909;
+  bit   clocks_on  = 1;
+  logic clk_core   = 0;
+  logic clk_reg    = 0;
+  logic rst_core_n = 0;
+  logic rst_reg_n  = 0;
+
+  initial begin : core_clock
+    real high;
+    void'($value$plusargs("period_ns=%f", period_ns));
+    high = $rtoi(period_ns * 500.0) / 1000.0;
+    while (clocks_on) begin
+      #(period_ns - high) clk_core = 1;
+      #(high) clk_core = 0;
+    end
+  end
+
+  initial begin : reg_clock
+    #($urandom_range(REG_PERIOD_PS - 1) / 1000.0);
+    while (clocks_on) begin
+      #(REG_PERIOD_NS / 2) clk_reg = 1;
+      #(REG_PERIOD_NS / 2) clk_reg = 0;
+    end
+  end
+
+  // ==========================================================================
+  // Sender and receiver
+  // ==========================================================================
+
+  logic                 send_cin_valid;
+  logic                 send_cin_ready;
+  logic [511:0]         send_cin_data;
+  logic [5:0]           send_cin_flow;
+  logic                 send_cout_valid;
+  logic [511:0]         send_cout_data;
+  logic [5:0]           send_cout_flow;
+  logic [4:0]           send_ptx_valid;
+  logic [4:0]           send_ptx_first;
+  logic [4:0][127:0]    send_ptx_data;
+  logic [4:0][31:0]     send_ptx_hdr;
+  logic [4:0]           send_ptx_up;
+  logic [4:0]           send_ptx_credit;
+  logic [4:0]           send_ptx_peer_up;
+  logic [4:0]           send_prx_valid;
+  logic [4:0]           send_prx_first;
+  logic [4:0][127:0]    send_prx_data;
+  logic [4:0][31:0]     send_prx_hdr;
+  logic [4:0]           send_prx_peer_up;
+  logic [4:0]           send_prx_credit;
+  logic [4:0]           send_prx_up;
+  logic                 send_reg_req;
+  logic                 send_reg_write;
+  logic [15:0]          send_reg_addr;
+  logic [31:0]          send_reg_wdata;
+  logic                 send_reg_ack;
+  logic [31:0]          send_reg_rdata;
+
+  logic                 recv_cin_ready;
+  logic                 recv_cout_valid;
+  logic                 recv_cout_ready;
+  logic [511:0]         recv_cout_data;
+  logic [5:0]           recv_cout_flow;
+  logic [4:0]           recv_ptx_valid;
+  logic [4:0]           recv_ptx_first;
+  logic [4:0][127:0]    recv_ptx_data;
+  logic [4:0][31:0]     recv_ptx_hdr;
+  logic [4:0]           recv_ptx_up;
+  logic [4:0]           recv_ptx_credit;
+  logic [4:0]           recv_ptx_peer_up;
+  logic [4:0]           recv_prx_valid;
+  logic [4:0]           recv_prx_first;
+  logic [4:0][127:0]    recv_prx_data;
+  logic [4:0][31:0]     recv_prx_hdr;
+  logic [4:0]           recv_prx_peer_up;
+  logic [4:0]           recv_prx_credit;
+  logic [4:0]           recv_prx_up;
+  logic                 recv_reg_req;
+  logic                 recv_reg_write;
+  logic [15:0]          recv_reg_addr;
+  logic [31:0]          recv_reg_wdata;
+  logic                 recv_reg_ack;
+  logic [31:0]          recv_reg_rdata;
+
+  sar_pair_block #(.NUM_FLOWS(NUM_FLOWS)) u_sender (
+    .clk_core    (clk_core),
+    .clk_reg     (clk_reg),
+    .rst_core_n  (rst_core_n),
+    .rst_reg_n   (rst_reg_n),
+    .cin_valid   (send_cin_valid),
+    .cin_ready   (send_cin_ready),
+    .cin_data    (send_cin_data),
+    .cin_flow    (send_cin_flow),
+    .cout_valid  (send_cout_valid),
+    .cout_ready  (1'b1),
+    .cout_data   (send_cout_data),
+    .cout_flow   (send_cout_flow),
+    .cout_pause  ('0),
+    .ptx_valid   (send_ptx_valid),
+    .ptx_first   (send_ptx_first),
+    .ptx_data    (send_ptx_data),
+    .ptx_hdr     (send_ptx_hdr),
+    .ptx_up      (send_ptx_up),
+    .ptx_credit  (send_ptx_credit),
+    .ptx_peer_up (send_ptx_peer_up),
+    .prx_valid   (send_prx_valid),
+    .prx_first   (send_prx_first),
+    .prx_data    (send_prx_data),
+    .prx_hdr     (send_prx_hdr),
+    .prx_peer_up (send_prx_peer_up),
+    .prx_credit  (send_prx_credit),
+    .prx_up      (send_prx_up),
+    .reg_req     (send_reg_req),
+    .reg_write   (send_reg_write),
+    .reg_addr    (send_reg_addr),
+    .reg_wdata   (send_reg_wdata),
+    .reg_ack     (send_reg_ack),
+    .reg_rdata   (send_reg_rdata)
+  );
+
+  sar_pair_block #(.NUM_FLOWS(NUM_FLOWS)) u_receiver (
+    .clk_core    (clk_core),
+    .clk_reg     (clk_reg),
+    .rst_core_n  (rst_core_n),
+    .rst_reg_n   (rst_reg_n),
+    .cin_valid   (1'b0),
+    .cin_ready   (recv_cin_ready),
+    .cin_data    ('0),
+    .cin_flow    ('0),
+    .cout_valid  (recv_cout_valid),
+    .cout_ready  (recv_cout_ready),
+    .cout_data   (recv_cout_data),
+    .cout_flow   (recv_cout_flow),
+    .cout_pause  ('0),
+    .ptx_valid   (recv_ptx_valid),
+    .ptx_first   (recv_ptx_first),
+    .ptx_data    (recv_ptx_data),
+    .ptx_hdr     (recv_ptx_hdr),
+    .ptx_up      (recv_ptx_up),
+    .ptx_credit  (recv_ptx_credit),
+    .ptx_peer_up (recv_ptx_peer_up),
+    .prx_valid   (recv_prx_valid),
+    .prx_first   (recv_prx_first),
+    .prx_data    (recv_prx_data),
+    .prx_hdr     (recv_prx_hdr),
+    .prx_peer_up (recv_prx_peer_up),
+    .prx_credit  (recv_prx_credit),
+    .prx_up      (recv_prx_up),
+    .reg_req     (recv_reg_req),
+    .reg_write   (recv_reg_write),
+    .reg_addr    (recv_reg_addr),
+    .reg_wdata   (recv_reg_wdata),
+    .reg_ack     (recv_reg_ack),
+    .reg_rdata   (recv_reg_rdata)
+  );
+
+  // ==========================================================================
+  // Links, drivers and checkers
+  // ==========================================================================
+
+  // Sender to receiver, and the receiver's own transmit planes back to the
+  // sender, so that every plane is up both ways
+  sar_link_model u_forward (
+    .clk         (clk_core),
+    .src_valid   (send_ptx_valid),
+    .src_first   (send_ptx_first),
+    .src_data    (send_ptx_data),
+    .src_hdr     (send_ptx_hdr),
+    .src_up      (send_ptx_up),
+    .src_credit  (send_ptx_credit),
+    .src_peer_up (send_ptx_peer_up),
+    .dst_valid   (recv_prx_valid),
+    .dst_first   (recv_prx_first),
+    .dst_data    (recv_prx_data),
+    .dst_hdr     (recv_prx_hdr),
+    .dst_peer_up (recv_prx_peer_up),
+    .dst_credit  (recv_prx_credit),
+    .dst_up      (recv_prx_up)
+  );
+
+  sar_link_model u_backward (
+    .clk         (clk_core),
+    .src_valid   (recv_ptx_valid),
+    .src_first   (recv_ptx_first),
+    .src_data    (recv_ptx_data),
+    .src_hdr     (recv_ptx_hdr),
+    .src_up      (recv_ptx_up),
+    .src_credit  (recv_ptx_credit),
+    .src_peer_up (recv_ptx_peer_up),
+    .dst_valid   (send_prx_valid),
+    .dst_first   (send_prx_first),
+    .dst_data    (send_prx_data),
+    .dst_hdr     (send_prx_hdr),
+    .dst_peer_up (send_prx_peer_up),
+    .dst_credit  (send_prx_credit),
+    .dst_up      (send_prx_up)
+  );
+
+  sar_cin_driver #(.NUM_FLOWS(NUM_FLOWS)) u_cin (
+    .clk       (clk_core),
+    .cin_valid (send_cin_valid),
+    .cin_ready (send_cin_ready),
+    .cin_data  (send_cin_data),
+    .cin_flow  (send_cin_flow)
+  );
+
+  sar_cout_monitor #(.NUM_FLOWS(NUM_FLOWS)) u_cout (
+    .clk        (clk_core),
+    .cout_valid (recv_cout_valid),
+    .cout_ready (recv_cout_ready),
+    .cout_data  (recv_cout_data),
+    .cout_flow  (recv_cout_flow),
+    .cout_pause ('0)
+  );
+
+  sar_reg_driver u_send_reg (
+    .clk_reg    (clk_reg),
+    .rst_reg_n  (rst_reg_n),
+    .rst_core_n (rst_core_n),
+    .reg_req    (send_reg_req),
+    .reg_write  (send_reg_write),
+    .reg_addr   (send_reg_addr),
+    .reg_wdata  (send_reg_wdata),
+    .reg_ack    (send_reg_ack),
+    .reg_rdata  (send_reg_rdata)
+  );
+
+  sar_reg_driver u_recv_reg (
+    .clk_reg    (clk_reg),
+    .rst_reg_n  (rst_reg_n),
+    .rst_core_n (rst_core_n),
+    .reg_req    (recv_reg_req),
+    .reg_write  (recv_reg_write),
+    .reg_addr   (recv_reg_addr),
+    .reg_wdata  (recv_reg_wdata),
+    .reg_ack    (recv_reg_ack),
+    .reg_rdata  (recv_reg_rdata)
+  );
+
+  // ==========================================================================
+  // Cycle count and port checks
+  // ==========================================================================
+
+  bit finishing = 0;
+
+  always @(negedge clk_core)
+    sb.cycle++;
+
+  always @(posedge clk_core) begin
+    if (rst_core_n && send_cout_valid !== 1'b0)
+      sb.fail("the sender offered a cell at cout, although the receiver sends none");
+    if (sb.cycle > RUN_LIMIT)
+      sb.fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
+    if (sb.failures > 0 && !finishing) begin
+      finishing = 1;
+      $display("FIGURE cycles %0d", sb.cycle);
+      $finish;
+    end
+  end
+
+  // ==========================================================================
+  // Fates of the cells accepted at the sender
+  // ==========================================================================
+
+  // A cell in a position set in lossy may be lost. The fate is fixed in the
+  // cycle of acceptance, before any later cell of its flow can leave cout.
+  // The run prints lossy_cells at its end, since the simulator drops this
+  // block when nothing reads what it writes.
+  bit [3:0]    lossy       = '0;
+  int unsigned next_id     = 1;
+  int unsigned lossy_cells = 0;
+
+  always @(negedge clk_core) begin
+    while (sb.by_id.exists(next_id)) begin
+      sar_cell data_cell;
+      data_cell = sb.by_id[next_id];
+      if (data_cell.position >= 0 && lossy[data_cell.position] && data_cell.fate == MUST) begin
+        data_cell.fate = MAY;
+        lossy_cells++;
+      end
+      next_id++;
+    end
+  end
+
+  // Cells accepted from cycle since on, in the given positions, may be lost
+  function automatic void relax_since(longint since, bit [3:0] positions);
+    foreach (sb.expected[f]) begin
+      sar_flow_queue queue;
+      queue = sb.expected[f];
+      foreach (queue.cells[i])
+        if (queue.cells[i].accepted_at >= since && positions[queue.cells[i].position] &&
+            queue.cells[i].fate == MUST)
+          queue.cells[i].fate = MAY;
+    end
+  endfunction
+
+  // ==========================================================================
+  // Sequence on the sender's transmit planes
+  // ==========================================================================
+
+  longint     tx_starts    = 0;
+  logic [9:0] tx_last_seq  = '0;
+  longint     tx_last_at   = -1;
+  bit         catch_next   = 0;
+  int         caught_seq   = -1;
+
+  always @(posedge clk_core) begin
+    for (int k = 0; k < PLANES; k++)
+      if (send_ptx_valid[k] === 1'b1 && send_ptx_first[k] === 1'b1) begin
+        tx_starts++;
+        tx_last_seq = send_ptx_hdr[k][31:22];
+        tx_last_at  = sb.cycle;
+        if (catch_next) begin
+          caught_seq = int'(send_ptx_hdr[k][31:22]);
+          catch_next = 0;
+        end
+      end
+  end
+
+  // ==========================================================================
+  // Common tasks
+  // ==========================================================================
+
+  task automatic cycles(int count);
+    repeat (count) @(negedge clk_core);
+  endtask
+
+  task automatic figure(string name, longint value);
+    $display("FIGURE %s %0d", name, value);
+  endtask
+
+  task automatic note(string text);
+    $display("[%0d] %s", sb.cycle, text);
+  endtask
+
+  task automatic send_write(logic [15:0] addr, logic [31:0] value);
+    u_send_reg.write(addr, value);
+  endtask
+
+  task automatic recv_write(logic [15:0] addr, logic [31:0] value);
+    u_recv_reg.write(addr, value);
+  endtask
+
+  task automatic recv_read(logic [15:0] addr, output logic [31:0] value);
+    u_recv_reg.read(addr, value);
+  endtask
+
+  // Once synchronized on the first groups, the receiver's aligner must stay
+  // synchronized through every interval
+  bit synced_once = 0;
+
+  task automatic expect_synced(string what);
+    logic [31:0] status;
+    recv_read(STATUS_ADDR, status);
+    if (status[15] === 1'b1)
+      synced_once = 1;
+    else if (synced_once)
+      sb.fail($sformatf("%s: receiver STATUS %08h, SYNCED fell", what, status));
+  endtask
+
+  // The sender accepts count more groups of cells while the receiver's
+  // STATUS is read in turn
+  task automatic hold_groups(int count, string what);
+    int unsigned target;
+    int unsigned last;
+    longint      still_since;
+    target = u_cin.taken + DATA_PLANES * count;
+    last = u_cin.taken;
+    still_since = sb.cycle;
+    while (u_cin.taken < target && sb.failures == 0) begin
+      expect_synced(what);
+      if (u_cin.taken != last) begin
+        last = u_cin.taken;
+        still_since = sb.cycle;
+      end else if (sb.cycle - still_since > STALL_LIMIT) begin
+        sb.fail($sformatf("%s: the sender accepted no cell for %0d cycles", what, STALL_LIMIT));
+      end
+    end
+    while (u_cin.taken < target)
+      cycles(1);
+  endtask
+
+  // The sender's sequence advances by count groups. The receiver's expected
+  // sequence lags the sender's by the groups on their way, so a count near
+  // 1024 could bring the first heads after the interval round to it.
+  task automatic hold_sequence(int count, string what);
+    logic [9:0]  start;
+    int unsigned last;
+    longint      still_since;
+    start = tx_last_seq;
+    last = u_cin.taken;
+    still_since = sb.cycle;
+    while (int'(10'(tx_last_seq - start)) < count && sb.failures == 0) begin
+      expect_synced(what);
+      if (u_cin.taken != last) begin
+        last = u_cin.taken;
+        still_since = sb.cycle;
+      end else if (sb.cycle - still_since > STALL_LIMIT) begin
+        sb.fail($sformatf("%s: the sender accepted no cell for %0d cycles", what, STALL_LIMIT));
+      end
+    end
+    note($sformatf("%s: sender sequence from %0d to %0d", what, start, tx_last_seq));
+  endtask
+
+  // Cells accepted from here on may be lost in the given positions, once the
+  // group that the old masks may still have started has passed
+  task automatic settle_positions(bit [3:0] positions);
+    int unsigned target;
+    target = u_cin.taken + GROUP_MARGIN;
+    while (u_cin.taken < target)
+      cycles(1);
+    lossy = positions;
+  endtask
+
+  task automatic traffic();
+    u_cin.flow_order    = 0;
+    u_cin.period        = 1;
+    u_cin.period_spread = 0;
+    u_cin.burst         = 0;
+    u_cin.budget        = -1;
+    u_cin.enabled       = 1;
+  endtask
+
+  // Every cell that must arrive has left cout, and each transmitter holds
+  // all 32 slots of its receiver again
+  task automatic drain(string what);
+    int waited;
+    u_cin.enabled = 0;
+    waited = 0;
+    while (u_cin.holding && waited < STALL_LIMIT) begin
+      cycles(1);
+      waited++;
+    end
+    waited = 0;
+    while (sb.outstanding() > 0 && waited < DRAIN_LIMIT) begin
+      cycles(16);
+      waited += 16;
+    end
+    if (sb.outstanding() > 0) begin
+      sb.report_missing();
+      sb.fail($sformatf("%s: %0d cells not delivered %0d cycles after traffic stopped", what, sb.outstanding(),
+                        DRAIN_LIMIT));
+      return;
+    end
+    cycles(300);
+    for (int k = 0; k < PLANES; k++)
+      if (u_forward.transmitter_credits[k] != RX_SLOTS || u_forward.receiver_granted[k] != RX_SLOTS)
+        sb.fail($sformatf("%s: plane %0d at rest holds %0d credits at the sender and %0d granted slots, %0d expected",
+                          what, k, u_forward.transmitter_credits[k], u_forward.receiver_granted[k], RX_SLOTS));
+  endtask
+
+  // Clean traffic for a while, every cell required
+  task automatic steady(int count, string what);
+    lossy = '0;
+    traffic();
+    hold_groups(count, what);
+    if (!synced_once)
+      sb.fail($sformatf("%s: the receiver never synchronized", what));
+  endtask
+
+  function automatic logic [9:0] next_seq(logic [9:0] seq);
+    return seq + 10'd1;
+  endfunction
+
+  task automatic wait_links_up();
+    int waited;
+    waited = 0;
+    forever begin
+      bit ready;
+      ready = send_ptx_up === '1 && send_prx_up === '1 && recv_ptx_up === '1 && recv_prx_up === '1 &&
+              send_ptx_peer_up === '1 && recv_ptx_peer_up === '1;
+      for (int k = 0; k < PLANES; k++)
+        if (u_forward.transmitter_credits[k] == 0 || u_backward.transmitter_credits[k] == 0)
+          ready = 0;
+      if (ready)
+        break;
+      cycles(1);
+      waited++;
+      if (waited > 2000) begin
+        sb.fail("plane links did not come up");
+        return;
+      end
+    end
+    cycles(16);
+  endtask
+
+  // ==========================================================================
+  // Runs
+  // ==========================================================================
+
+  // The sender masks every transmit plane while its mapper keeps offering
+  // cells. Its groups are discarded and keep the sequence where it was, so
+  // the receiver finds the next group in step when the mask is cleared.
+  task automatic run_tx_mask_interval();
+    logic [31:0] lost_start;
+    logic [31:0] lost_end;
+    logic [9:0]  last_before;
+    longint      starts_masked;
+    longint      stalls_masked;
+
+    steady(250, "before the transmit mask");
+    recv_read(LOST_ADDR, lost_start);
+
+    lossy = '1;
+    send_write(TX_MASK_ADDR, 32'h1F);
+    while (sb.cycle - tx_last_at < 64 && sb.failures == 0) begin
+      expect_synced("transmit mask set");
+      if (sb.cycle - tx_last_at > STALL_LIMIT)
+        sb.fail("cells still leave the sender's transmit planes with TX_MASK 1F");
+    end
+    last_before   = tx_last_seq;
+    starts_masked = tx_starts;
+    stalls_masked = u_cin.stalled;
+    note($sformatf("sender silent with TX_MASK 1F, last sequence sent %0d", last_before));
+
+    hold_groups(1000, "every transmit plane masked");
+    if (tx_starts != starts_masked)
+      sb.fail($sformatf("%0d cells left the sender's transmit planes with TX_MASK 1F", tx_starts - starts_masked));
+    if (u_cin.stalled != stalls_masked)
+      sb.fail($sformatf("cin held back for %0d cycles with every transmit plane masked",
+                        u_cin.stalled - stalls_masked));
+
+    caught_seq = -1;
+    catch_next = 1;
+    send_write(TX_MASK_ADDR, 0);
+    settle_positions('0);
+    hold_groups(300, "transmit mask cleared");
+    note($sformatf("first sequence after the transmit mask %0d, last before it %0d", caught_seq, last_before));
+    if (caught_seq < 0)
+      sb.fail("no cell left the sender after its transmit mask was cleared");
+    else if (caught_seq != int'(next_seq(last_before)))
+      sb.fail($sformatf("the sender's first sequence after 1000 masked groups is %0d, expected %0d after %0d, the last sent before the mask",
+                        caught_seq, next_seq(last_before), last_before));
+
+    drain("tx_mask_interval");
+    recv_read(LOST_ADDR, lost_end);
+    figure("tx_mask_interval_lost", lost_end - lost_start);
+    if (lost_end != lost_start)
+      sb.fail($sformatf("LOST rose by %0d at the receiver, although no group of the sender was lost",
+                        lost_end - lost_start));
+  endtask
+
+  // The receiver masks every plane for a number of the sender's groups
+  task automatic rx_mask_interval(int groups);
+    string what;
+    what = $sformatf("receiver masked for %0d groups", groups);
+    relax_since(sb.cycle - IN_FLIGHT, '1);
+    lossy = '1;
+    recv_write(RX_MASK_ADDR, 32'h1F);
+    hold_sequence(groups, what);
+    recv_write(RX_MASK_ADDR, 0);
+    settle_positions('0);
+    hold_groups(300, {what, ", mask cleared"});
+    note($sformatf("%s: delivery went on after the mask", what));
+  endtask
+
+  task automatic run_rx_mask_interval();
+    logic [31:0] lost;
+    steady(250, "before the receive mask");
+    rx_mask_interval(968);
+    steady(200, "between the receive masks");
+    rx_mask_interval(300);
+    drain("rx_mask_interval");
+    recv_read(LOST_ADDR, lost);
+    figure("rx_mask_interval_lost", lost);
+  endtask
+
+  // Planes 0 and 1 masked at the sender and 2 to 4 at the receiver, so no
+  // plane carries. One side then clears its mask, and the other after it.
+  // A group with two or more erasures loses the data cells of its erased
+  // planes, so only the positions of the carrying planes must arrive.
+  task automatic crossed_masks(bit receiver_first, int groups);
+    string order;
+    order = receiver_first ? "receiver first" : "sender first";
+    order = $sformatf("%s after %0d groups", order, groups);
+
+    lossy = 4'b0011;
+    send_write(TX_MASK_ADDR, 32'h03);
+    hold_groups(100, "sender masks planes 0 and 1");
+
+    relax_since(sb.cycle - IN_FLIGHT, 4'b1100);
+    lossy = '1;
+    recv_write(RX_MASK_ADDR, 32'h1C);
+    hold_sequence(groups, "receiver masks planes 2 to 4");
+
+    if (receiver_first) begin
+      recv_write(RX_MASK_ADDR, 0);
+      settle_positions(4'b0011);
+      hold_groups(300, "receiver cleared its mask, sender masks planes 0 and 1");
+      send_write(TX_MASK_ADDR, 0);
+    end else begin
+      send_write(TX_MASK_ADDR, 0);
+      settle_positions(4'b1100);
+      hold_groups(300, "sender cleared its mask, receiver masks planes 2 to 4");
+      recv_write(RX_MASK_ADDR, 0);
+    end
+    settle_positions('0);
+    hold_groups(300, {"both masks cleared, ", order});
+    note($sformatf("crossed masks cleared, %s: delivery went on", order));
+  endtask
+
+  task automatic run_crossed_masks();
+    logic [31:0] lost;
+    steady(250, "before the crossed masks");
+    crossed_masks(1, 968);
+    steady(200, "between the crossed masks");
+    crossed_masks(0, 968);
+    steady(200, "between the crossed masks");
+    crossed_masks(0, 300);
+    drain("crossed_masks");
+    recv_read(LOST_ADDR, lost);
+    figure("crossed_masks_lost", lost);
+  endtask
+
+  // ==========================================================================
+  // Sequence of a run
+  // ==========================================================================
+
+  initial begin : main
+    string test;
+    int    seed;
+
+    sb = new();
+    sb.num_flows         = NUM_FLOWS;
+    sb.receive.num_flows = NUM_FLOWS;
+    sb.in_core_reset     = 1;
+
+    if (!$value$plusargs("test=%s", test))
+      test = "case_tx_mask_interval";
+    if ($value$plusargs("seed=%d", seed))
+      void'($urandom(seed));
+    sb.trace = $test$plusargs("trace");
+    u_forward.identify       = 0;
+    u_forward.name           = "sender link";
+    u_forward.check_overrun  = 1;
+    u_backward.identify      = 0;
+    u_backward.name          = "receiver link";
+    u_backward.check_overrun = 1;
+
+    if (self_test() != 0)
+      sb.fail("the model's check does not give the known answers");
+
+    // Latencies are set before the links come up
+    for (int k = 0; k < PLANES; k++) begin
+      u_forward.forward_latency[k]  = $urandom_range(LATENCY_MAX, 1);
+      u_forward.return_latency[k]   = $urandom_range(LATENCY_MAX, 1);
+      u_backward.forward_latency[k] = $urandom_range(LATENCY_MAX, 1);
+      u_backward.return_latency[k]  = $urandom_range(LATENCY_MAX, 1);
+    end
+
+    rst_core_n = 0;
+    rst_reg_n  = 0;
+    cycles(CORE_RESET_MIN + 72);
+    rst_reg_n  = 1;
+    cycles(2);
+    rst_core_n = 1;
+    sb.in_core_reset = 0;
+    wait_links_up();
+    note($sformatf("run %s, links up, latencies to the receiver %0d %0d %0d %0d %0d", test,
+                   u_forward.forward_latency[0], u_forward.forward_latency[1], u_forward.forward_latency[2],
+                   u_forward.forward_latency[3], u_forward.forward_latency[4]));
+    recv_write(TIMEOUT_ADDR, TIMEOUT_RESET);
+
+    case (test)
+      "case_tx_mask_interval": run_tx_mask_interval();
+      "case_rx_mask_interval": run_rx_mask_interval();
+      "case_crossed_masks":    run_crossed_masks();
+      default:                 sb.fail({"unknown test ", test});
+    endcase
+
+    cycles(10);
+    note($sformatf("%0d cells in, %0d of them allowed to be lost, %0d out, %0d register accesses", u_cin.taken,
+                   lossy_cells, u_cout.taken, u_send_reg.accesses + u_recv_reg.accesses));
+    if (sb.failures == 0) begin
+      $display("FIGURE cycles %0d", sb.cycle);
+      $display("BENCH PASS");
+    end
+    clocks_on = 0;
+  end
+
+endmodule
--- a/tb/fairmont_sar_tb.sv
+++ b/tb/fairmont_sar_tb.sv
@@ -806,6 +806,12 @@
     return pick < 90 ? FAULT_CUT : FAULT_SPLICE;
   endfunction
 
+  // Beats lost from a cell that loses its first beat, one bit per beat
+  function automatic int headless_beats();
+    int lost [4] = '{4'b0001, 4'b0011, 4'b0101, 4'b1001};
+    return lost[$urandom_range(3)];
+  endfunction
+
   task automatic wait_group(longint index);
     while (sb.segmenter.group_count <= index)
       cycles(1);
@@ -1047,8 +1053,11 @@
         traffic(3, 6);
         u_cout.ready_percent = 80;
       end
+      // The fabric never adds a beat, so a beat outside a cell comes only
+      // from a cell that lost its first beat. A whole cell on each side keeps
+      // its beats apart from those of a cell that lost its last beats.
       if (planned > 200 && planned % 6 == 0)
-        u_link.stray_beats[(planned / 6) % PLANES] = $urandom_range(3, 1);
+        sb.plan(index + 2, (planned / 6) % PLANES, FAULT_GAPS, headless_beats());
     end
     u_cout.ready_percent = 100;
     cycles(400);
@@ -1059,9 +1068,8 @@
                    u_link.cells_lost[0] + u_link.cells_lost[1] + u_link.cells_lost[2] +
                    u_link.cells_lost[3] + u_link.cells_lost[4]));
     for (int k = 0; k < PLANES; k++)
-      if (u_link.stray_beats[k] != 0 || u_link.strays_sent[k] == 0)
-        sb.fail($sformatf("plane %0d: %0d stray beats sent, %0d never found a gap", k,
-                          u_link.strays_sent[k], u_link.stray_beats[k]));
+      if (u_link.cells_headless[k] == 0)
+        sb.fail($sformatf("plane %0d: no cell lost its first beat", k));
     check_counters("check_errors");
   endtask
 
--- a/tb/sar_bench_pkg.sv
+++ b/tb/sar_bench_pkg.sv
@@ -14,7 +14,8 @@
     FAULT_CUT    = 4,
     FAULT_SPLICE = 5,
     FAULT_FAR    = 6,
-    FAULT_ERASED = 7     // sent intact, erased by the receiver
+    FAULT_ERASED = 7,    // sent intact, erased by the receiver
+    FAULT_GAPS   = 8     // bit_index bit b set: beat b lost, the others kept
   } fault_t;
 
   class sar_scoreboard;
--- a/tb/sar_link_model.sv
+++ b/tb/sar_link_model.sv
@@ -55,6 +55,7 @@
   int unsigned cells_lost   [PLANES] = '{default: 0};
   int unsigned credits_seen [PLANES] = '{default: 0};
   int unsigned strays_sent  [PLANES] = '{default: 0};
+  int unsigned cells_headless [PLANES] = '{default: 0};
   int unsigned down_arrivals [PLANES] = '{default: 0};
   longint      last_down_arrival [PLANES] = '{default: -1};
   longint      came_up_at [PLANES] = '{default: -1};
@@ -298,6 +299,8 @@
                        out_group[k] == null ? -1 : out_group[k].index, out_fault[k]);
             if (out_fault[k] == FAULT_DROP)
               owe_credit(k, cycle);
+            if (out_fault[k] == FAULT_GAPS && out_bit[k][0])
+              cells_headless[k]++;
             if (out_fault[k] == FAULT_DROP)
               cells_lost[k]++;
             else if (out_fault[k] == FAULT_FAR && out_group[k] != null)
@@ -322,6 +325,9 @@
               FAULT_CUT:
                 if (out_beat[k] >= out_bit[k])
                   drive_valid = 0;
+              FAULT_GAPS:
+                if (out_bit[k][out_beat[k]])
+                  drive_valid = 0;
               default: ;
             endcase
 
@@ -356,8 +362,9 @@
           end
 
           // A cell that reaches a receiver which is up must use a slot
-          // granted since the receiver last came up
-          if (drive_valid && drive_first) begin
+          // granted since the receiver last came up. A cell that lost its
+          // first beat still returns its credit, so it holds its slot too.
+          if (drive_first && (drive_valid || out_fault[k] == FAULT_GAPS)) begin
             if (dst_up[k] && peer_forward && !restarting) begin
               if (receiver_granted[k] <= 0 && check_overrun)
                 sb.fail($sformatf("%s plane %0d: cell arrived beyond the slots the receiver granted", name, k));
