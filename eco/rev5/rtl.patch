--- a/rtl/sar_align.sv
+++ b/rtl/sar_align.sv
@@ -94,6 +94,8 @@
   logic [PLANES-1:0]            bad;
   logic [PLANES-1:0][SEQ_W-1:0] distance;
 
+  // A failed cell took its sequence from the queue or from E, so far from E
+  // it is dropped as stale, as a guess left behind by a new E would be.
   always_comb begin
     for (int k = 0; k < PLANES; k++) begin
       live[k]     = ~mask[k] & plane_up[k];
@@ -102,7 +104,7 @@
       distance[k] = head_seq[k] - expected;
       present[k]  = has_head[k] & (head_seq[k] == expected);
       ahead[k]    = has_head[k] & (distance[k] != '0) & (distance[k] <= AHEAD_MAX);
-      stale[k]    = has_head[k] & (distance[k] >= STALE_MIN);
+      stale[k]    = has_head[k] & ((distance[k] >= STALE_MIN) | (head_erased[k] & (distance[k] > AHEAD_MAX)));
       far[k]      = has_head[k] & ~present[k] & ~ahead[k] & ~stale[k];
       good[k]     = present[k] & ~head_erased[k];
       bad[k]      = present[k] & head_erased[k];
@@ -293,6 +295,8 @@
   logic              found;
   logic              all_heads;
   logic              release_group;
+  logic              far_timeout;
+  logic              take_far;
   logic              give_up;
   logic              take_oldest;
   logic              set_expected;
@@ -335,13 +339,17 @@
   assign release_group = compare & synced & ~|stale & ~jump & ready & evidence
                        & ~stop & ~high_due;
 
-  // When the timeout finds only far heads, they are dropped and the
-  // sequence is given up, or the far end's skip would hold every buffer.
-  // Without agreement by the timeout, the oldest head is taken, since a
-  // plane masked only at the far end keeps the quorum out of reach.
-  assign give_up      = compare & synced & timed_out & ~evidence & ~|stale & ~jump;
+  // When the timeout finds only far heads, E is taken from the oldest of
+  // them, as after a mask interval that left E behind the far end. Far
+  // heads more than 64 groups apart are dropped and the sequence is given
+  // up, or the far end's skip would hold every buffer. Without agreement by
+  // the timeout, the oldest head is taken, since a plane masked only at the
+  // far end keeps the quorum out of reach.
+  assign far_timeout  = compare & synced & timed_out & ~evidence & ~|stale & ~jump;
+  assign take_far     = far_timeout & |oldest;
+  assign give_up      = far_timeout & ~|oldest;
   assign take_oldest  = compare & ~synced & ~found & timed_out & |oldest;
-  assign set_expected = compare & (synced ? ~|stale & jump : found | take_oldest);
+  assign set_expected = compare & (synced ? ~|stale & jump | take_far : found | take_oldest);
   assign follow       = follow_go & synced & ~near_heads & ~release_group & ~set_expected & ~give_up;
 
   // Without agreement the search waits for a head on every live plane, or
@@ -372,7 +380,7 @@
       if (release_group)
         expected <= expected + 1'b1;
       else if (set_expected)
-        expected <= synced ? jump_seq : (found ? agreed_seq : oldest_seq);
+        expected <= (synced && jump) ? jump_seq : ((synced || !found) ? oldest_seq : agreed_seq);
       else if (follow)
         expected <= follow_seq;
 
--- a/rtl/sar_regs.sv
+++ b/rtl/sar_regs.sv
@@ -38,7 +38,7 @@
   // Register map
   // ==========================================================================
 
-  localparam logic [31:0] BLOCK_ID      = 32'h5341_5204;
+  localparam logic [31:0] BLOCK_ID      = 32'h5341_5205;
   localparam int          ENTRIES       = 256 / NUM_FLOWS;
 
   localparam logic [13:0] ADDR_ID       = 14'h0000;
