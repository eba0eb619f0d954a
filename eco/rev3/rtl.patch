--- a/rtl/fairmont_sar.sv
+++ b/rtl/fairmont_sar.sv
@@ -231,23 +231,25 @@
   logic [CELL_W-1:0] tx_cell_data;
   logic [PLANES-1:0] tx_cell_ready;
   logic [PLANES-1:0] tx_group_ready;
+  logic [PLANES-1:0] tx_group_active;
 
   sar_ingress u_ingress (
-    .clk         (core_clk),
-    .rst         (core_rst),
-    .scan_en     (scan_en),
-    .cin_valid   (cin_valid),
-    .cin_ready   (cin_ready),
-    .cin_data    (cin_data),
-    .cin_flow    (cin_flow),
-    .cell_valid  (tx_cell_valid),
-    .cell_pos    (tx_cell_pos),
-    .cell_seq    (tx_cell_seq),
-    .cell_flow   (tx_cell_flow),
-    .cell_data   (tx_cell_data),
-    .cell_ready  (tx_cell_ready),
-    .group_ready (tx_group_ready),
-    .cell_count  (ev_tx_cell)
+    .clk          (core_clk),
+    .rst          (core_rst),
+    .scan_en      (scan_en),
+    .cin_valid    (cin_valid),
+    .cin_ready    (cin_ready),
+    .cin_data     (cin_data),
+    .cin_flow     (cin_flow),
+    .cell_valid   (tx_cell_valid),
+    .cell_pos     (tx_cell_pos),
+    .cell_seq     (tx_cell_seq),
+    .cell_flow    (tx_cell_flow),
+    .cell_data    (tx_cell_data),
+    .cell_ready   (tx_cell_ready),
+    .group_ready  (tx_group_ready),
+    .group_active (tx_group_active),
+    .cell_count   (ev_tx_cell)
   );
 
   for (genvar k = 0; k < PLANES; k++) begin : g_tx
@@ -265,6 +267,7 @@
       .cell_data    (tx_cell_data),
       .cell_ready   (tx_cell_ready[k]),
       .group_ready  (tx_group_ready[k]),
+      .group_active (tx_group_active[k]),
       .link_valid   (ptx_valid[k]),
       .link_first   (ptx_first[k]),
       .link_data    (ptx_data[k]),
@@ -293,6 +296,8 @@
   logic                          read_en;
   logic                          read_word;
   logic [PLANES-1:0][WORD_W-1:0] read_data;
+  logic [PLANES-1:0]             masked_valid;
+  logic [PLANES-1:0][SEQ_W-1:0]  masked_seq;
 
   logic                          group_valid;
   logic [PLANES-1:0]             group_erased;
@@ -332,6 +337,8 @@
       .read_en      (read_en),
       .read_word    (read_word),
       .read_data    (read_data[k]),
+      .masked_valid (masked_valid[k]),
+      .masked_seq   (masked_seq[k]),
       .plane_up     (rx_link_up[k]),
       .check_error  (ev_check_error[k])
     );
@@ -353,6 +360,8 @@
     .head_erased  (head_erased),
     .head_guess   (head_guess),
     .queue_fill   (queue_fill),
+    .masked_valid (masked_valid),
+    .masked_seq   (masked_seq),
     .pop          (pop),
     .pop_read     (pop_read),
     .phase        (phase),
--- a/rtl/sar_align.sv
+++ b/rtl/sar_align.sv
@@ -21,6 +21,8 @@
   input  logic [PLANES-1:0]             head_erased,
   input  logic [PLANES-1:0]             head_guess,
   input  logic [PLANES-1:0][SLOT_W:0]   queue_fill,
+  input  logic [PLANES-1:0]             masked_valid,
+  input  logic [PLANES-1:0][SEQ_W-1:0]  masked_seq,
   output logic [PLANES-1:0]             pop,
   output logic [PLANES-1:0]             pop_read,
 
@@ -187,6 +189,56 @@
   end
 
   // ==========================================================================
+  // Sequence of the masked planes
+  // ==========================================================================
+
+  logic [PLANES-1:0]            arrival_valid;
+  logic [PLANES-1:0][SEQ_W-1:0] arrival_seq;
+  logic [PLANES-1:0][SEQ_W-1:0] arrival_distance;
+  logic [PLANES-1:0]            arrival_far;
+  logic [SEQ_W-1:0]             arrival_pick;
+  logic                         follow_due;
+  logic [SEQ_W-1:0]             follow_seq;
+  logic                         follow;
+
+  // The far end's sequence moves on while every plane that carries its cells
+  // is masked here, and E does not. An intact cell on a masked plane that
+  // lies in the far window therefore moves E to its sequence, which keeps
+  // E within 64 groups of the far end. Beside a live plane that carries
+  // cells, a masked plane leads E by at most that plane's 32 slots and the
+  // link, so this never happens in normal traffic.
+  always_ff @(posedge clk) begin
+    if (rst_q)
+      arrival_valid <= '0;
+    else
+      arrival_valid <= masked_valid;
+  end
+
+  always_ff @(posedge clk)
+    arrival_seq <= masked_seq;
+
+  always_comb begin
+    arrival_pick = '0;
+    for (int k = PLANES - 1; k >= 0; k--) begin
+      arrival_distance[k] = arrival_seq[k] - expected;
+      arrival_far[k]      = arrival_valid[k] & (arrival_distance[k] > AHEAD_MAX)
+                          & (arrival_distance[k] < STALE_MIN);
+      if (arrival_far[k])
+        arrival_pick = arrival_seq[k];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_q)
+      follow_due <= 1'b0;
+    else
+      follow_due <= synced & |arrival_far;
+  end
+
+  always_ff @(posedge clk)
+    follow_seq <= arrival_pick;
+
+  // ==========================================================================
   // Decision
   // ==========================================================================
 
@@ -259,6 +311,7 @@
   assign give_up      = compare & synced & timed_out & ~evidence & ~|stale & ~jump;
   assign take_oldest  = compare & ~synced & ~found & timed_out & |oldest;
   assign set_expected = compare & (synced ? ~|stale & jump : found | take_oldest);
+  assign follow       = follow_due & synced & ~release_group & ~set_expected & ~give_up;
 
   // Without agreement the search waits for a head on every live plane, or
   // for the timeout, before it drops heads, so that a plane that missed the
@@ -280,7 +333,7 @@
   logic restart;
 
   assign running = |has_head;
-  assign restart = release_group | set_expected | give_up;
+  assign restart = release_group | set_expected | give_up | follow;
 
   always_ff @(posedge clk) begin
     if (rst_q) begin
@@ -291,6 +344,8 @@
         expected <= expected + 1'b1;
       else if (set_expected)
         expected <= synced ? jump_seq : (found ? agreed_seq : oldest_seq);
+      else if (follow)
+        expected <= follow_seq;
 
       if (plane_up == '0 || give_up)
         synced <= 1'b0;
@@ -450,7 +505,7 @@
 
   // The queues still count the popped group for three cycles after a
   // release, and a new expected sequence starts a new group.
-  assign settling = release_group | group_valid | high_due | set_expected | give_up | ~synced;
+  assign settling = release_group | group_valid | high_due | set_expected | give_up | follow | ~synced;
 
   always_ff @(posedge clk) begin
     for (int k = 0; k < PLANES; k++) begin
--- a/rtl/sar_ingress.sv
+++ b/rtl/sar_ingress.sv
@@ -21,6 +21,7 @@
   output logic [CELL_W-1:0] cell_data,
   input  logic [PLANES-1:0] cell_ready,
   input  logic [PLANES-1:0] group_ready,
+  input  logic [PLANES-1:0] group_active,
 
   output logic              cell_count
 );
@@ -74,6 +75,7 @@
   logic             launch_idle;
   logic             launch;
   logic             group_end;
+  logic             seq_step;
 
   logic             in_valid_next;
   logic [1:0]       pos_next;
@@ -92,6 +94,11 @@
   assign launch      = launch_cell | launch_idle;
   assign group_end   = launch & (pos == 2'd3);
 
+  // A group that no plane carries takes no sequence number. The far end
+  // never sees it, so its expected sequence stays in step while every
+  // plane is inactive.
+  assign seq_step    = group_end & (group_active != '0);
+
   // next state
   assign in_valid_next = accept | (in_valid & ~launch_cell);
   assign pos_next      = launch ? pos + 2'd1 : pos;
@@ -118,7 +125,7 @@
       run_ok       <= run_ok_next;
       start_ok     <= start_ok_next;
       pos          <= pos_next;
-      seq          <= group_end ? seq + SEQ_W'(1) : seq;
+      seq          <= seq_step ? seq + SEQ_W'(1) : seq;
       closing      <= closing_next;
       if (accept)
         quiet_cycles <= 3'd0;
--- a/rtl/sar_regs.sv
+++ b/rtl/sar_regs.sv
@@ -38,7 +38,7 @@
   // Register map
   // ==========================================================================
 
-  localparam logic [31:0] BLOCK_ID      = 32'h5341_5202;
+  localparam logic [31:0] BLOCK_ID      = 32'h5341_5203;
   localparam int          ENTRIES       = 256 / NUM_FLOWS;
 
   localparam logic [13:0] ADDR_ID       = 14'h0000;
--- a/rtl/sar_rx_plane.sv
+++ b/rtl/sar_rx_plane.sv
@@ -38,6 +38,9 @@
   input  logic              read_word,
   output logic [WORD_W-1:0] read_data,
 
+  output logic              masked_valid,
+  output logic [SEQ_W-1:0]  masked_seq,
+
   output logic              plane_up,
   output logic              check_error
 );
@@ -107,6 +110,7 @@
   // ==========================================================================
 
   logic       in_cell;
+  logic [1:0] beats_left;
   logic [1:0] next_beat;
   logic       beat_start;
   logic       beat_cont;
@@ -114,6 +118,7 @@
   logic [1:0] beat;
   logic       cell_done;
   logic       abandon;
+  logic       headless;
 
   assign beat_start = rx_valid & rx_first;
   assign beat_cont  = rx_valid & ~rx_first & in_cell;
@@ -122,13 +127,29 @@
   assign cell_done  = plane_up & beat_cont & (next_beat == 2'd3);
   assign abandon    = plane_up & in_cell & ~beat_cont;
 
+  // Up to three beats after a first beat belong to its cell, however late,
+  // so the rest of a cell abandoned at a gap is not taken for a new one.
+  // Any further beat belongs to a cell whose first beat was lost. Its place
+  // in that cell is unknown, so it is taken as the second beat, which leaves
+  // the most beats to follow, and the cell is counted and freed once. While
+  // the link is down the count stands at three, so that the rest of a cell
+  // cut by the fall is never taken for a new cell and freed twice.
+  assign headless   = plane_up & rx_valid & ~rx_first & (beats_left == 2'd0);
+
   always_ff @(posedge clk) begin
     if (rst_q || !plane_up) begin
-      in_cell   <= 1'b0;
-      next_beat <= 2'd0;
+      in_cell    <= 1'b0;
+      beats_left <= 2'd3;
+      next_beat  <= 2'd0;
     end else begin
-      in_cell   <= beat_take & ~cell_done;
-      next_beat <= beat + 2'd1;
+      in_cell    <= beat_take & ~cell_done;
+      next_beat  <= beat + 2'd1;
+      if (beat_start)
+        beats_left <= 2'd3;
+      else if (headless)
+        beats_left <= 2'd2;
+      else if (rx_valid)
+        beats_left <= beats_left - 2'd1;
     end
   end
 
@@ -411,7 +432,7 @@
   logic               free_head;
   logic               free_read;
 
-  assign free_cell = cell_done & ~push | abandon;
+  assign free_cell = cell_done & ~push | abandon | headless;
   assign free_head = take_head & ~take_read;
   assign free_read = plane_up & read_done;
   // freed slots are counted a cycle late to keep pop off the counter path
@@ -437,7 +458,19 @@
     if (rst_q)
       check_error <= 1'b0;
     else
-      check_error <= (cell_done & ~crc_ok) | abandon;
+      check_error <= (cell_done & ~crc_ok) | abandon | headless;
   end
 
+  // intact cells of a masked plane, whose sequence the aligner watches
+  always_ff @(posedge clk) begin
+    if (rst_q)
+      masked_valid <= 1'b0;
+    else
+      masked_valid <= cell_done & mask & crc_ok;
+  end
+
+  always_ff @(posedge clk)
+    if (cell_done)
+      masked_seq <= rx_hdr[31:22];
+
 endmodule
--- a/rtl/sar_tx_plane.sv
+++ b/rtl/sar_tx_plane.sv
@@ -19,6 +19,7 @@
   input  logic [CELL_W-1:0] cell_data,
   output logic              cell_ready,
   output logic              group_ready,
+  output logic              group_active,
 
   output logic              link_valid,
   output logic              link_first,
@@ -69,7 +70,6 @@
   logic                active_now;
   logic                group_start;
   logic                reserve;
-  logic                group_active;
 
   assign flush       = rst_q | ~peer_up_q;
   assign active_now  = peer_up_q & ~mask_q;
