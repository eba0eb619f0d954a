--- a/tb/fairmont_sar_pair_tb.sv
+++ b/tb/fairmont_sar_pair_tb.sv
@@ -1093,6 +1093,255 @@
     figure("far_fresh_heads_lost", lost);
   endtask
 
+  // Only the carrying planes send, and the receiver masks exactly those, so
+  // no live plane carries. A run of groups then fails its check on every
+  // carrying plane, which stops the masked planes from moving the expected
+  // sequence, and the sender pauses. The receiver clears its mask in the
+  // pause, and the carrying planes' fresh heads arrive far ahead of it.
+  localparam int FAILED_LATENCY_MIN = 2;
+  localparam int FAILED_LATENCY_MAX = 6;
+  localparam int FAILED_QUIET       = 32;
+  localparam int FAILED_RX_AT       = 20;
+  localparam int FAILED_BURST_AT    = 150;
+  localparam int FAILED_BURST       = 39;
+  localparam int FAILED_ARM_AHEAD   = 10;
+  localparam int FAILED_PAUSE       = 100;
+  localparam int FAILED_RESUMED     = 300;
+  localparam int FAILED_CLEAN       = 100;
+  localparam int FAILED_HELD_PLANE  = 3;
+
+  // Carrying planes of each round, the last one with the held failed cell
+  localparam int       FAILED_ROUNDS = 6;
+  localparam bit [4:0] FAILED_CARRY [FAILED_ROUNDS] = '{5'h18, 5'h01, 5'h03, 5'h07, 5'h0F, 5'h1E};
+  localparam bit       FAILED_HOLD  [FAILED_ROUNDS] = '{0, 0, 0, 0, 0, 1};
+
+  // Burst of failed cells
+  bit [4:0]   burst_planes = '0;
+  bit         burst_on     = 0;
+  logic [9:0] burst_first  = '0;
+  logic [9:0] burst_newest [PLANES] = '{default: '0};
+  bit         hold_latest  = 0;
+
+  // The flag for a cell is set as the cell before it leaves the link,
+  // because corrupt_next acts on whichever cell leaves next
+  always @(posedge clk_core)
+    for (int k = 0; k < PLANES; k++)
+      if (burst_planes[k] && recv_prx_valid[k] === 1'b1 && recv_prx_first[k] === 1'b1) begin
+        u_forward.corrupt_next[k] = burst_on && int'(10'(recv_prx_hdr[k][31:22] + 10'd1 - burst_first)) < 512;
+        if (int'(10'(recv_prx_hdr[k][31:22] - burst_first)) < 512)
+          burst_newest[k] = recv_prx_hdr[k][31:22];
+      end
+
+  // The held plane keeps its newest cell in the link while no later cell
+  // follows it, so the last failed cell before the pause stays there
+  always @(negedge clk_core)
+    if (hold_latest)
+      u_forward.stall_until[FAILED_HELD_PLANE] = (u_forward.ring_count[FAILED_HELD_PLANE] > 4) ? -1 :
+                                                 sb.cycle + STALL_LIMIT;
+
+  // Like hold_groups, but a fall of SYNCED is counted instead of failing
+  // at once, so that the cells lost with it are reported first
+  int sync_falls = 0;
+
+  task automatic follow_groups(int count, string what);
+    int unsigned target;
+    int unsigned last;
+    longint      still_since;
+    logic [31:0] status;
+    target = u_cin.taken + DATA_PLANES * count;
+    last = u_cin.taken;
+    still_since = sb.cycle;
+    while (u_cin.taken < target && sb.failures == 0) begin
+      recv_read(STATUS_ADDR, status);
+      if (status[15] !== 1'b1) begin
+        if (sync_falls == 0)
+          note($sformatf("%s: receiver STATUS %08h, not synchronized", what, status));
+        sync_falls++;
+      end
+      if (u_cin.taken != last) begin
+        last = u_cin.taken;
+        still_since = sb.cycle;
+      end else if (sb.cycle - still_since > STALL_LIMIT) begin
+        sb.fail($sformatf("%s: the sender accepted no cell for %0d cycles", what, STALL_LIMIT));
+      end
+    end
+  endtask
+
+  // Cells still to take to close the group in progress
+  task automatic stop_after_group();
+    int unsigned id;
+    int          position;
+    id = sb.next_id - 1;
+    while (id > 1 && !sb.by_id.exists(id))
+      id--;
+    position = sb.by_id[id].position;
+    u_cin.budget = (position == 3 && u_cin.holding) ? DATA_PLANES : 3 - position;
+  endtask
+
+  // Polled every cycle, since a STATUS read takes about ten groups
+  task automatic hold_until_seq(logic [9:0] target, string what);
+    longint started;
+    started = sb.cycle;
+    while (int'(10'(tx_last_seq - target)) >= 512 && sb.failures == 0) begin
+      cycles(1);
+      if (sb.cycle - started > STALL_LIMIT * 4)
+        sb.fail($sformatf("%s: the sender's sequence stayed at %0d", what, tx_last_seq));
+    end
+  endtask
+
+  task automatic failed_masked_cells(int round, bit [4:0] carry, bit hold);
+    string       what;
+    bit [4:0]    silent;
+    bit [3:0]    after_clear;
+    logic [9:0]  silent_seq;
+    logic [9:0]  last_seq;
+    logic [31:0] lost_start;
+    logic [31:0] lost_end;
+    logic [31:0] status;
+    longint      masked_at;
+    longint      cleared_at;
+    int          silent_plane;
+    int unsigned broken_start;
+    int unsigned broken;
+    int          burst_groups;
+    int          fresh_ahead;
+
+    silent = ~carry;
+    what   = $sformatf("round %0d, carrying planes %02h", round, carry);
+    after_clear = ($countones(silent) >= 2) ? silent[3:0] : 4'b0000;
+    for (int k = PLANES - 1; k >= 0; k--)
+      if (silent[k])
+        silent_plane = k;
+    broken_start = 0;
+    for (int k = 0; k < PLANES; k++)
+      broken_start += u_forward.cells_broken[k];
+
+    steady(FAILED_CLEAN, {what, ", before the masks"});
+    recv_read(LOST_ADDR, lost_start);
+
+    // Sender silences the other planes
+    relax_since(sb.cycle - IN_FLIGHT, silent[3:0]);
+    lossy = silent[3:0];
+    send_write(TX_MASK_ADDR, 32'(silent));
+    masked_at = sb.cycle;
+    while (sb.cycle - tx_plane_at[silent_plane] < FAILED_QUIET) begin
+      if (sb.cycle - masked_at > STALL_LIMIT) begin
+        sb.fail($sformatf("%s: cells still leave the sender's plane %0d", what, silent_plane));
+        return;
+      end
+      cycles(1);
+    end
+    silent_seq = next_seq(tx_plane_seq[silent_plane]);
+    note($sformatf("%s: sender planes %02h silent from group %0d", what, silent, silent_seq));
+
+    // Receiver masks the carrying planes before the timeout
+    hold_until_seq(silent_seq + 10'(FAILED_RX_AT), {what, ", group waits"});
+    relax_since(accepted_before(DATA_PLANES * (RX_SLOTS + 2)), carry[3:0]);
+    lossy = '1;
+    note($sformatf("%s: receiver masks planes %02h at sender group %0d", what, carry, tx_last_seq));
+    recv_write(RX_MASK_ADDR, 32'(carry));
+    recv_read(STATUS_ADDR, status);
+    if (status[15] !== 1'b1 || (status[14:10] & silent) != '0)
+      sb.fail($sformatf("%s: receiver STATUS %08h after its mask, the timeout came first", what, status));
+
+    // Failed cells on every carrying plane
+    burst_first  = silent_seq + 10'(FAILED_BURST_AT);
+    burst_planes = carry;
+    hold_until_seq(burst_first - 10'(FAILED_ARM_AHEAD), {what, ", masked planes move E"});
+    expect_synced({what, ", masked planes move E"});
+    burst_on = 1;
+    hold_until_seq(burst_first + 10'(FAILED_BURST - 1), {what, ", failed cells"});
+
+    // Sender pauses after a whole group, since idle cells would fill a part
+    // group only after 8 cycles and split the pause. The held plane keeps
+    // its last failed cell back.
+    hold_latest = hold;
+    stop_after_group();
+    while ((u_cin.holding || u_cin.budget != 0 || sb.cycle - tx_last_at < 6) && sb.failures == 0)
+      cycles(1);
+    u_cin.enabled = 0;
+    last_seq = tx_last_seq;
+    burst_on = 0;
+    for (int k = 0; k < PLANES; k++)
+      if (!(hold && k == FAILED_HELD_PLANE))
+        u_forward.corrupt_next[k] = 0;
+    burst_groups = int'(10'(last_seq - burst_first)) + 1;
+    note($sformatf("%s: sender paused after group %0d, groups %0d to %0d failed", what, last_seq, burst_first,
+                   last_seq));
+
+    // Receiver clears its mask in the pause
+    recv_write(RX_MASK_ADDR, 0);
+    while (u_receiver.u_block.rx_mask !== '0)
+      cycles(1);
+    cleared_at = sb.cycle;
+    note($sformatf("%s: receiver mask cleared %0d cycles after the sender's last cell", what,
+                   cleared_at - tx_last_at));
+    if (hold) begin
+      if (u_forward.ring_count[FAILED_HELD_PLANE] != 4)
+        sb.fail($sformatf("%s: plane %0d holds %0d beats in its link, one cell expected", what,
+                          FAILED_HELD_PLANE, u_forward.ring_count[FAILED_HELD_PLANE]));
+      cycles(1);
+      hold_latest = 0;
+      u_forward.stall_until[FAILED_HELD_PLANE] = -1;
+      while (u_forward.ring_count[FAILED_HELD_PLANE] > 0)
+        cycles(1);
+      note($sformatf("%s: failed cell of group %0d left plane %0d's link %0d cycles after the clear, %0d after it was sent",
+                     what, burst_newest[FAILED_HELD_PLANE], FAILED_HELD_PLANE, sb.cycle - cleared_at,
+                     sb.cycle - tx_plane_at[FAILED_HELD_PLANE]));
+      if (burst_newest[FAILED_HELD_PLANE] != last_seq)
+        sb.fail($sformatf("%s: the held cell carries group %0d, %0d expected", what,
+                          burst_newest[FAILED_HELD_PLANE], last_seq));
+    end
+    while (sb.cycle - tx_last_at < FAILED_PAUSE)
+      cycles(1);
+    burst_planes = '0;
+
+    // Sender resumes with its mask unchanged
+    sync_falls  = 0;
+    lossy       = after_clear;
+    caught_seq  = -1;
+    catch_plane = -1;
+    catch_next  = 1;
+    traffic();
+    follow_groups(FAILED_RESUMED, {what, ", receiver cleared"});
+    catch_next = 0;
+    fresh_ahead = (caught_seq < 0) ? -1 : int'(10'(caught_seq - burst_first));
+    note($sformatf("%s: first fresh group %0d (cell %0d), %0d past the first failed one, SYNCED low at %0d reads",
+                   what, caught_seq, caught_id, fresh_ahead, sync_falls));
+
+    // Sender clears its mask
+    send_write(TX_MASK_ADDR, 0);
+    settle_positions('0);
+    hold_groups(FAILED_CLEAN, {what, ", both masks cleared"});
+    recv_read(LOST_ADDR, lost_end);
+
+    broken = 0;
+    for (int k = 0; k < PLANES; k++)
+      broken += u_forward.cells_broken[k];
+    broken -= broken_start;
+    note($sformatf("%s: %0d failed cells in %0d groups, LOST rose by %0d", what, broken, burst_groups,
+                   lost_end - lost_start));
+    figure($sformatf("failed_masked_cells_round%0d_lost", round), lost_end - lost_start);
+    figure($sformatf("failed_masked_cells_round%0d_sync_falls", round), sync_falls);
+    if (burst_groups < 33 || burst_groups > 80)
+      sb.fail($sformatf("%s: %0d groups failed, outside 33 to 80", what, burst_groups));
+    if (sync_falls > 0 && sb.failures == 0)
+      sb.fail($sformatf("%s: the receiver lost synchronization after its mask was cleared", what));
+  endtask
+
+  task automatic run_failed_masked_cells();
+    logic [31:0] lost;
+    int          only_round;
+    only_round = -1;
+    void'($value$plusargs("failed_round=%d", only_round));
+    for (int round = 0; round < FAILED_ROUNDS && sb.failures == 0; round++)
+      if (only_round < 0 || round == only_round)
+        failed_masked_cells(round, FAILED_CARRY[round], FAILED_HOLD[round]);
+    drain("failed_masked_cells");
+    recv_read(LOST_ADDR, lost);
+    figure("failed_masked_cells_lost", lost);
+  endtask
+
   // ==========================================================================
   // Sequence of a run
   // ==========================================================================
@@ -1150,6 +1399,16 @@
       end
     end
 
+    // Short links
+    if (test == "case_failed_masked_cells") begin
+      for (int k = 0; k < PLANES; k++) begin
+        u_forward.forward_latency[k]  = $urandom_range(FAILED_LATENCY_MAX, FAILED_LATENCY_MIN);
+        u_forward.return_latency[k]   = $urandom_range(FAILED_LATENCY_MAX, FAILED_LATENCY_MIN);
+        u_backward.forward_latency[k] = $urandom_range(FAILED_LATENCY_MAX, FAILED_LATENCY_MIN);
+        u_backward.return_latency[k]  = $urandom_range(FAILED_LATENCY_MAX, FAILED_LATENCY_MIN);
+      end
+    end
+
     rst_core_n = 0;
     rst_reg_n  = 0;
     cycles(CORE_RESET_MIN + 72);
@@ -1170,6 +1429,7 @@
       "case_silent_live_planes":   run_silent_live_planes();
       "case_crossed_masks_random": run_crossed_masks_random();
       "case_far_fresh_heads":      run_far_fresh_heads();
+      "case_failed_masked_cells":  run_failed_masked_cells();
       default:                     sb.fail({"unknown test ", test});
     endcase
 
