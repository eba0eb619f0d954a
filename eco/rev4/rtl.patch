--- a/rtl/sar_align.sv
+++ b/rtl/sar_align.sv
@@ -192,21 +192,35 @@
   // Sequence of the masked planes
   // ==========================================================================
 
+  localparam logic [SEQ_W-1:0] FOLLOW_MIN  = SEQ_W'(64);
+  localparam logic [SEQ_W-1:0] FOLLOW_BACK = SEQ_W'(32);
+
   logic [PLANES-1:0]            arrival_valid;
   logic [PLANES-1:0][SEQ_W-1:0] arrival_seq;
   logic [PLANES-1:0][SEQ_W-1:0] arrival_distance;
   logic [PLANES-1:0]            arrival_far;
   logic [SEQ_W-1:0]             arrival_pick;
+  logic                         near_heads;
   logic                         follow_due;
+  logic [SEQ_W-1:0]             follow_ahead;
+  logic                         follow_limited;
+  logic [SEQ_W-1:0]             follow_limit;
+  logic [SEQ_W-1:0]             step_ahead;
+  logic [SEQ_W-1:0]             step_limit;
+  logic                         follow_go;
   logic [SEQ_W-1:0]             follow_seq;
+  logic                         restart;
   logic                         follow;
 
   // The far end's sequence moves on while every plane that carries its cells
-  // is masked here, and E does not. An intact cell on a masked plane that
-  // lies in the far window therefore moves E to its sequence, which keeps
-  // E within 64 groups of the far end. Beside a live plane that carries
-  // cells, a masked plane leads E by at most that plane's 32 slots and the
-  // link, so this never happens in normal traffic.
+  // is masked here, and E does not. An intact cell on a masked plane at
+  // least 64 groups ahead of E therefore moves E to 32 groups behind it, or
+  // where live planes hold far heads, to no nearer than 64 groups behind the
+  // oldest of them. A present, ahead or stale head on a live plane stops the
+  // move. The 32 groups cover the cells that a live plane has yet to
+  // receive, because its cell of a group arrives at most 73 cycles after a
+  // masked plane's, and its 32 slots keep the far end within 31 groups of
+  // its oldest cell.
   always_ff @(posedge clk) begin
     if (rst_q)
       arrival_valid <= '0;
@@ -221,22 +235,39 @@
     arrival_pick = '0;
     for (int k = PLANES - 1; k >= 0; k--) begin
       arrival_distance[k] = arrival_seq[k] - expected;
-      arrival_far[k]      = arrival_valid[k] & (arrival_distance[k] > AHEAD_MAX)
+      arrival_far[k]      = arrival_valid[k] & (arrival_distance[k] >= FOLLOW_MIN)
                           & (arrival_distance[k] < STALE_MIN);
       if (arrival_far[k])
         arrival_pick = arrival_seq[k];
     end
   end
 
+  assign near_heads = |(present | ahead | stale);
+
+  // Each step is taken against E of its cycle, so a change of E voids it.
+  // Far heads more than 64 groups apart leave no oldest head, and E stays.
   always_ff @(posedge clk) begin
-    if (rst_q)
+    if (rst_q) begin
       follow_due <= 1'b0;
-    else
-      follow_due <= synced & |arrival_far;
+      follow_go  <= 1'b0;
+    end else begin
+      follow_due <= synced & |arrival_far & ~near_heads & (~|far | |oldest) & ~restart;
+      follow_go  <= follow_due & ~near_heads & ~restart;
+    end
   end
 
+  always_ff @(posedge clk) begin
+    follow_ahead   <= arrival_pick - FOLLOW_BACK;
+    follow_limited <= |far;
+    follow_limit   <= oldest_seq - AHEAD_MAX;
+  end
+
+  // the nearer of the two targets
+  assign step_ahead = follow_ahead - expected;
+  assign step_limit = follow_limit - expected;
+
   always_ff @(posedge clk)
-    follow_seq <= arrival_pick;
+    follow_seq <= (follow_limited && step_limit < step_ahead) ? follow_limit : follow_ahead;
 
   // ==========================================================================
   // Decision
@@ -311,7 +342,7 @@
   assign give_up      = compare & synced & timed_out & ~evidence & ~|stale & ~jump;
   assign take_oldest  = compare & ~synced & ~found & timed_out & |oldest;
   assign set_expected = compare & (synced ? ~|stale & jump : found | take_oldest);
-  assign follow       = follow_due & synced & ~release_group & ~set_expected & ~give_up;
+  assign follow       = follow_go & synced & ~near_heads & ~release_group & ~set_expected & ~give_up;
 
   // Without agreement the search waits for a head on every live plane, or
   // for the timeout, before it drops heads, so that a plane that missed the
@@ -330,8 +361,6 @@
   // Expected sequence, timeout and down marks
   // ==========================================================================
 
-  logic restart;
-
   assign running = |has_head;
   assign restart = release_group | set_expected | give_up | follow;
 
--- a/rtl/sar_regs.sv
+++ b/rtl/sar_regs.sv
@@ -38,7 +38,7 @@
   // Register map
   // ==========================================================================
 
-  localparam logic [31:0] BLOCK_ID      = 32'h5341_5203;
+  localparam logic [31:0] BLOCK_ID      = 32'h5341_5204;
   localparam int          ENTRIES       = 256 / NUM_FLOWS;
 
   localparam logic [13:0] ADDR_ID       = 14'h0000;
