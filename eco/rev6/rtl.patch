--- a/rtl/sar_align.sv
+++ b/rtl/sar_align.sv
@@ -304,10 +304,15 @@
 
   assign evidence  = |(present | ahead);
   assign lapsed    = empty & {PLANES{timed_out}};
-  assign jump      = |(agree & far);
   assign found     = |agree;
   assign all_heads = (live_count != '0) & ~|empty;
 
+  // Far heads that agree move E only once every live plane holds a head and
+  // none is present or ahead, and then to the oldest head, so that no cell
+  // that a live plane holds or has yet to receive is left behind E. A live
+  // plane that the far end still masks keeps the move back to the timeout.
+  assign jump      = |(agree & far) & ~evidence & all_heads;
+
   // A down-marked plane without a head, or a failed cell that took the
   // expected sequence on an empty queue, may still have its real cell on the
   // way. Alone it is erased at once. Beside any other erasure it is waited
@@ -336,7 +341,7 @@
   // the group, since a held head would keep its slots and stall the link.
   assign quorate = present_count >= 3'd3;
 
-  assign release_group = compare & synced & ~|stale & ~jump & ready & evidence
+  assign release_group = compare & synced & ~|stale & ready & evidence
                        & ~stop & ~high_due;
 
   // When the timeout finds only far heads, E is taken from the oldest of
@@ -380,7 +385,7 @@
       if (release_group)
         expected <= expected + 1'b1;
       else if (set_expected)
-        expected <= (synced && jump) ? jump_seq : ((synced || !found) ? oldest_seq : agreed_seq);
+        expected <= (synced && !(|oldest)) ? jump_seq : ((synced || !found) ? oldest_seq : agreed_seq);
       else if (follow)
         expected <= follow_seq;
 
@@ -414,7 +419,9 @@
 
   // A plane that is not up stays marked until its first head arrives. The
   // marks of live planes are cleared on synchronisation, so that planes still
-  // on their way are waited for.
+  // on their way are waited for. Every decision of the timeout marks the
+  // planes that it finds without a head, the move of E to a far head and the
+  // give-up as well as a release, or the next group waits a timeout again.
   always_ff @(posedge clk) begin
     if (rst_q)
       plane_down <= '0;
@@ -423,7 +430,7 @@
     else
       plane_down <= ~plane_up
                   | (plane_down & ~head_valid)
-                  | (lapsed & {PLANES{release_group}});
+                  | (lapsed & {PLANES{release_group | take_far | give_up}});
   end
 
   // A failed cell on a marked plane is kept only while the group waits for it
--- a/rtl/sar_regs.sv
+++ b/rtl/sar_regs.sv
@@ -38,7 +38,7 @@
   // Register map
   // ==========================================================================
 
-  localparam logic [31:0] BLOCK_ID      = 32'h5341_5205;
+  localparam logic [31:0] BLOCK_ID      = 32'h5341_5206;
   localparam int          ENTRIES       = 256 / NUM_FLOWS;
 
   localparam logic [13:0] ADDR_ID       = 14'h0000;
