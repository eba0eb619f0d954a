--- a/tb/fairmont_sar_pair_tb.sv
+++ b/tb/fairmont_sar_pair_tb.sv
@@ -483,24 +483,46 @@
     end
   endfunction
 
+  // Cells from the given one on, in the given positions, must arrive
+  function automatic void require_from(int unsigned first_id, bit [3:0] positions);
+    foreach (sb.expected[f]) begin
+      sar_flow_queue queue;
+      queue = sb.expected[f];
+      foreach (queue.cells[i])
+        if (queue.cells[i].id >= first_id && queue.cells[i].position >= 0 &&
+            positions[queue.cells[i].position] && queue.cells[i].fate == MAY) begin
+          queue.cells[i].fate = MUST;
+          lossy_cells--;
+        end
+    end
+  endfunction
+
   // ==========================================================================
   // Sequence on the sender's transmit planes
   // ==========================================================================
 
-  longint     tx_starts    = 0;
-  logic [9:0] tx_last_seq  = '0;
-  longint     tx_last_at   = -1;
-  bit         catch_next   = 0;
-  int         caught_seq   = -1;
+  longint      tx_starts    = 0;
+  logic [9:0]  tx_last_seq  = '0;
+  longint      tx_last_at   = -1;
+  logic [9:0]  tx_plane_seq [PLANES] = '{default: '0};
+  longint      tx_plane_at  [PLANES] = '{default: -1};
+  bit          catch_next   = 0;
+  int          catch_plane  = -1;
+  int          caught_seq   = -1;
+  int unsigned caught_id    = 0;
 
+  // A catch with catch_plane below 0 takes the next cell on any plane
   always @(posedge clk_core) begin
     for (int k = 0; k < PLANES; k++)
       if (send_ptx_valid[k] === 1'b1 && send_ptx_first[k] === 1'b1) begin
         tx_starts++;
-        tx_last_seq = send_ptx_hdr[k][31:22];
-        tx_last_at  = sb.cycle;
-        if (catch_next) begin
+        tx_last_seq     = send_ptx_hdr[k][31:22];
+        tx_last_at      = sb.cycle;
+        tx_plane_seq[k] = send_ptx_hdr[k][31:22];
+        tx_plane_at[k]  = sb.cycle;
+        if (catch_next && (catch_plane < 0 || catch_plane == k)) begin
           caught_seq = int'(send_ptx_hdr[k][31:22]);
+          caught_id  = send_ptx_data[k][31:0];
           catch_next = 0;
         end
       end
@@ -801,6 +823,276 @@
     figure("crossed_masks_lost", lost);
   endtask
 
+  // Planes 0 and 2 masked at the sender and 1, 3 and 4 at the receiver, so
+  // the receiver's expected group waits on two live planes that deliver
+  // nothing. The sender clears its mask about 62 groups on. Plane 0's link
+  // is slow, so the masked planes' cells run ahead of the first fresh heads
+  // of planes 0 and 2, which must still be delivered.
+  localparam int SILENT_LATENCY  = 2;
+  localparam int SLOW_LATENCY    = 30;
+  localparam int SILENT_QUIET    = 32;
+  localparam int SILENT_RX_DELAY = 100;
+  localparam int FRESH_AHEAD_MIN = 55;
+  localparam int FRESH_AHEAD_MAX = 63;
+
+  // Sender sequence past the first silent group at which TX_MASK 0 is
+  // written. The write crosses into clk_core and waits for the next group
+  // start, so the first fresh group comes a few groups later.
+  localparam int SILENT_CLEAR_AT = 57;
+
+  bit silent_cleared = 0;
+
+  task automatic run_silent_live_planes();
+    logic [31:0] lost_start;
+    logic [31:0] lost_end;
+    logic [31:0] status;
+    logic [9:0]  silent_seq;
+    logic [9:0]  issued_seq;
+    longint      masked_at;
+    longint      waited;
+    int          fresh_ahead;
+
+    steady(250, "before the silent planes");
+    recv_read(LOST_ADDR, lost_start);
+
+    // Sender silences planes 0 and 2
+    lossy = 4'b0101;
+    send_write(TX_MASK_ADDR, 32'h05);
+    masked_at = sb.cycle;
+    while (sb.cycle - tx_plane_at[0] < SILENT_QUIET || sb.cycle - tx_plane_at[2] < SILENT_QUIET) begin
+      if (sb.cycle - masked_at > STALL_LIMIT) begin
+        sb.fail("cells still leave the sender's planes 0 and 2 with TX_MASK 05");
+        return;
+      end
+      cycles(1);
+    end
+    silent_seq = next_seq(tx_plane_seq[0]);
+    if (tx_plane_seq[2] != tx_plane_seq[0])
+      sb.fail($sformatf("the sender's planes 0 and 2 fell silent after groups %0d and %0d", tx_plane_seq[0],
+                        tx_plane_seq[2]));
+    if (tx_plane_at[1] <= tx_plane_at[0] || int'(10'(tx_plane_seq[1] - silent_seq)) > 64)
+      sb.fail($sformatf("the sender's plane 1 stopped with planes 0 and 2, last group %0d", tx_plane_seq[1]));
+    note($sformatf("sender planes 0 and 2 silent from group %0d", silent_seq));
+
+    // Receiver masks the planes that still carry
+    while (sb.cycle - masked_at < SILENT_RX_DELAY)
+      cycles(1);
+    relax_since(masked_at - IN_FLIGHT, 4'b1010);
+    lossy = '1;
+    recv_write(RX_MASK_ADDR, 32'h1A);
+    note($sformatf("receiver masks planes 1, 3 and 4, %0d cycles after the sender's mask, sender at group %0d",
+                   sb.cycle - masked_at, tx_last_seq));
+
+    // The timeout must not have marked the silent planes down first
+    recv_read(STATUS_ADDR, status);
+    if (status[15] !== 1'b1)
+      sb.fail($sformatf("receiver STATUS %08h after its mask, SYNCED fell", status));
+    if (status[10] !== 1'b0 || status[12] !== 1'b0)
+      sb.fail($sformatf("receiver STATUS %08h, planes 0 and 2 marked down before the receive mask", status));
+
+    // Sender clears its mask near the end of the ahead window. The write
+    // takes about ten groups to return, which settle_positions would excuse,
+    // so positions 0 and 2 are required from the first cell seen on plane 0.
+    silent_cleared = 0;
+    fork
+      begin
+        waited = 0;
+        while (int'(10'(tx_last_seq - silent_seq)) < SILENT_CLEAR_AT && sb.failures == 0) begin
+          cycles(1);
+          if (++waited > STALL_LIMIT)
+            sb.fail($sformatf("the sender's sequence stayed at %0d with the receiver masked", tx_last_seq));
+        end
+        issued_seq  = tx_last_seq;
+        caught_seq  = -1;
+        catch_plane = 0;
+        catch_next  = 1;
+        send_write(TX_MASK_ADDR, 0);
+        silent_cleared = 1;
+      end
+      begin
+        wait (catch_next);
+        waited = 0;
+        while (caught_seq < 0 && waited < STALL_LIMIT) begin
+          cycles(1);
+          waited++;
+        end
+        if (caught_seq >= 0) begin
+          lossy = 4'b1010;
+          require_from(caught_id, 4'b0101);
+        end
+      end
+      while (!silent_cleared)
+        expect_synced("receiver masks planes 1, 3 and 4, sender planes 0 and 2");
+    join
+    catch_next  = 0;
+    catch_plane = -1;
+
+    if (caught_seq < 0) begin
+      sb.fail("no cell left the sender's plane 0 after its transmit mask was cleared");
+      return;
+    end
+    fresh_ahead = int'(10'(caught_seq - silent_seq));
+    note($sformatf("TX_MASK 0 written at sender group %0d, first fresh group %0d (cell %0d), %0d past group %0d",
+                   issued_seq, caught_seq, caught_id, fresh_ahead, silent_seq));
+    figure("silent_live_planes_fresh_ahead", fresh_ahead);
+    if (fresh_ahead < FRESH_AHEAD_MIN || fresh_ahead > FRESH_AHEAD_MAX)
+      sb.fail($sformatf("first fresh group %0d past the silent one, outside %0d to %0d", fresh_ahead,
+                        FRESH_AHEAD_MIN, FRESH_AHEAD_MAX));
+    hold_groups(300, "sender mask cleared, receiver masks planes 1, 3 and 4");
+
+    // Receiver clears its mask
+    recv_write(RX_MASK_ADDR, 0);
+    settle_positions('0);
+    hold_groups(300, "both masks cleared after the silent planes");
+    drain("silent_live_planes");
+    recv_read(LOST_ADDR, lost_end);
+    figure("silent_live_planes_lost", lost_end - lost_start);
+    if (lost_end - lost_start < DATA_PLANES * fresh_ahead)
+      sb.fail($sformatf("LOST rose by %0d, fewer than the %0d data cells of the %0d groups before the first fresh one",
+                        lost_end - lost_start, DATA_PLANES * fresh_ahead, fresh_ahead));
+  endtask
+
+  // The crossed masks in a random order, for a random number of groups
+  localparam int CROSSED_ROUNDS = 4;
+
+  task automatic run_crossed_masks_random();
+    logic [31:0] lost;
+    for (int round = 0; round < CROSSED_ROUNDS; round++) begin
+      steady($urandom_range(300, 100), "between the crossed masks");
+      crossed_masks($urandom_range(1), $urandom_range(968, 1));
+    end
+    drain("crossed_masks_random");
+    recv_read(LOST_ADDR, lost);
+    figure("crossed_masks_random_lost", lost);
+  endtask
+
+  // Planes 0 and 1 masked at the sender and 2 to 4 at the receiver, with
+  // the masked planes on the longest links. The sender clears its mask
+  // first, so its fresh groups reach plane 0 about 46 cycles before the
+  // masked planes' cells of the same groups, and plane 1 about 38 cycles
+  // after plane 0. The expected sequence can then trail the fresh heads by
+  // more than 64 groups. The hold before the clear varies so that the
+  // phase of the fresh heads against the expected sequence varies too.
+  localparam int FAR_ROUNDS          = 16;
+  localparam int FAR_HOLD_BASE       = 200;
+  localparam int FAR_HOLD_STEP       = 13;
+  localparam int FAR_CLEAN           = 100;
+  localparam int FAR_SHORT_LATENCY   = 2;
+  localparam int FAR_LATENCY[PLANES] = '{2, 40, 48, 48, 48};
+
+  // Fresh heads at the receiver
+  bit         watch_fresh   = 0;
+  longint     fresh_at[2]   = '{default: -1};
+  int         fresh_lead[2] = '{default: 0};
+  logic [9:0] masked_newest = '0;
+
+  always @(posedge clk_core) begin
+    if (recv_prx_valid[2] === 1'b1 && recv_prx_first[2] === 1'b1)
+      masked_newest = recv_prx_hdr[2][31:22];
+    for (int k = 0; k < 2; k++)
+      if (watch_fresh && caught_seq >= 0 && fresh_at[k] < 0 && recv_prx_valid[k] === 1'b1 &&
+          recv_prx_first[k] === 1'b1 && int'(recv_prx_hdr[k][31:22]) == caught_seq) begin
+        fresh_at[k]   = sb.cycle;
+        fresh_lead[k] = int'(10'(recv_prx_hdr[k][31:22] - masked_newest));
+      end
+  end
+
+  // Acceptance cycle of the cell that many cells before the newest one
+  function automatic longint accepted_before(int unsigned count);
+    int unsigned id;
+    id = sb.next_id - 1;
+    while (id > 1 && !sb.by_id.exists(id))
+      id--;
+    id = (id > count) ? id - count : 1;
+    return sb.by_id.exists(id) ? sb.by_id[id].accepted_at : 0;
+  endfunction
+
+  task automatic far_fresh_heads(int round, int groups);
+    string       what;
+    bit          sender_cleared;
+    int          waited;
+    logic [31:0] lost_start;
+    logic [31:0] lost_end;
+
+    what = $sformatf("round %0d after %0d groups", round, groups);
+    recv_read(LOST_ADDR, lost_start);
+
+    // Crossed masks
+    lossy = 4'b0011;
+    send_write(TX_MASK_ADDR, 32'h03);
+    hold_groups(100, "sender masks planes 0 and 1");
+
+    // The masked planes discard the cells that they hold. At this skew the
+    // receiver can fill its 32 slots, which take longer than IN_FLIGHT
+    // cycles to drain, so the window is counted in cells instead.
+    relax_since(accepted_before(DATA_PLANES * (RX_SLOTS + 2)), 4'b1100);
+    lossy = '1;
+    recv_write(RX_MASK_ADDR, 32'h1C);
+    hold_sequence(groups, "receiver masks planes 2 to 4");
+
+    // Sender clears first. Its clear waits for a group start, so positions
+    // 0 and 1 are required from the first cell that leaves plane 0.
+    fresh_at       = '{default: -1};
+    watch_fresh    = 1;
+    caught_seq     = -1;
+    catch_plane    = 0;
+    catch_next     = 1;
+    sender_cleared = 0;
+    fork
+      begin
+        send_write(TX_MASK_ADDR, 0);
+        sender_cleared = 1;
+      end
+      begin
+        waited = 0;
+        while (caught_seq < 0 && waited < STALL_LIMIT) begin
+          cycles(1);
+          waited++;
+        end
+        if (caught_seq >= 0) begin
+          lossy = 4'b1100;
+          require_from(caught_id, 4'b0011);
+        end
+      end
+      while (!sender_cleared)
+        expect_synced("sender clears planes 0 and 1");
+    join
+    catch_next  = 0;
+    catch_plane = -1;
+    if (caught_seq < 0) begin
+      sb.fail($sformatf("%s: no cell left the sender's plane 0 after its transmit mask was cleared", what));
+      return;
+    end
+    hold_groups(300, "sender cleared, receiver masks planes 2 to 4");
+    watch_fresh = 0;
+
+    // Arrival of the fresh heads
+    if (fresh_at[0] < 0 || fresh_at[1] < 0) begin
+      sb.fail($sformatf("%s: group %0d did not reach the receiver's planes 0 and 1", what, caught_seq));
+      return;
+    end
+    note($sformatf("%s: first fresh group %0d (cell %0d) at planes 0 and 1 in cycles %0d and %0d, %0d and %0d groups ahead of the masked planes",
+                   what, caught_seq, caught_id, fresh_at[0], fresh_at[1], fresh_lead[0], fresh_lead[1]));
+
+    // Receiver clears
+    recv_write(RX_MASK_ADDR, 0);
+    settle_positions('0);
+    recv_read(LOST_ADDR, lost_end);
+    note($sformatf("%s: both masks cleared, LOST rose by %0d", what, lost_end - lost_start));
+  endtask
+
+  task automatic run_far_fresh_heads();
+    logic [31:0] lost;
+    for (int round = 0; round < FAR_ROUNDS; round++) begin
+      steady(FAR_CLEAN, "before the crossed masks");
+      far_fresh_heads(round, FAR_HOLD_BASE + FAR_HOLD_STEP * round);
+    end
+    steady(FAR_CLEAN, "after the crossed masks");
+    drain("far_fresh_heads");
+    recv_read(LOST_ADDR, lost);
+    figure("far_fresh_heads_lost", lost);
+  endtask
+
   // ==========================================================================
   // Sequence of a run
   // ==========================================================================
@@ -837,6 +1129,27 @@
       u_backward.return_latency[k]  = $urandom_range(LATENCY_MAX, 1);
     end
 
+    // Equal links but a slow plane 0 towards the receiver
+    if (test == "case_silent_live_planes") begin
+      for (int k = 0; k < PLANES; k++) begin
+        u_forward.forward_latency[k]  = SILENT_LATENCY;
+        u_forward.return_latency[k]   = SILENT_LATENCY;
+        u_backward.forward_latency[k] = SILENT_LATENCY;
+        u_backward.return_latency[k]  = SILENT_LATENCY;
+      end
+      u_forward.forward_latency[0] = SLOW_LATENCY;
+    end
+
+    // Short plane 0 and long masked planes towards the receiver
+    if (test == "case_far_fresh_heads") begin
+      for (int k = 0; k < PLANES; k++) begin
+        u_forward.forward_latency[k]  = FAR_LATENCY[k];
+        u_forward.return_latency[k]   = FAR_SHORT_LATENCY;
+        u_backward.forward_latency[k] = FAR_SHORT_LATENCY;
+        u_backward.return_latency[k]  = FAR_SHORT_LATENCY;
+      end
+    end
+
     rst_core_n = 0;
     rst_reg_n  = 0;
     cycles(CORE_RESET_MIN + 72);
@@ -851,10 +1164,13 @@
     recv_write(TIMEOUT_ADDR, TIMEOUT_RESET);
 
     case (test)
-      "case_tx_mask_interval": run_tx_mask_interval();
-      "case_rx_mask_interval": run_rx_mask_interval();
-      "case_crossed_masks":    run_crossed_masks();
-      default:                 sb.fail({"unknown test ", test});
+      "case_tx_mask_interval":     run_tx_mask_interval();
+      "case_rx_mask_interval":     run_rx_mask_interval();
+      "case_crossed_masks":        run_crossed_masks();
+      "case_silent_live_planes":   run_silent_live_planes();
+      "case_crossed_masks_random": run_crossed_masks_random();
+      "case_far_fresh_heads":      run_far_fresh_heads();
+      default:                     sb.fail({"unknown test ", test});
     endcase
 
     cycles(10);
