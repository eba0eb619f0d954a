--- a/tb/fairmont_sar_pair_tb.sv
+++ b/tb/fairmont_sar_pair_tb.sv
@@ -1343,6 +1343,435 @@
   endtask
 
   // ==========================================================================
+  // Helpers of the crossed mask runs below
+  // ==========================================================================
+
+  function automatic int lowest_plane(bit [4:0] planes);
+    for (int k = 0; k < PLANES; k++)
+      if (planes[k])
+        return k;
+    return -1;
+  endfunction
+
+  function automatic bit [4:0] random_planes(int count);
+    bit [4:0] planes;
+    planes = '0;
+    while ($countones(planes) < count)
+      planes[$urandom_range(PLANES - 1)] = 1'b1;
+    return planes;
+  endfunction
+
+  // Next cell that leaves the sender on the given plane
+  function automatic void arm_catch(int plane);
+    caught_seq  = -1;
+    catch_plane = plane;
+    catch_next  = 1;
+  endfunction
+
+  task automatic wait_catch(string what);
+    int plane;
+    int waited;
+    plane  = catch_plane;
+    waited = 0;
+    while (caught_seq < 0 && waited < STALL_LIMIT) begin
+      cycles(1);
+      waited++;
+    end
+    catch_next  = 0;
+    catch_plane = -1;
+    if (caught_seq < 0)
+      sb.fail($sformatf("%s: no cell left the sender's plane %0d", what, plane));
+  endtask
+
+  // First cell that reaches the receiver on a watched plane, and its
+  // distance from the receiver's expected sequence in that cycle
+  bit [4:0] watch_planes   [2] = '{default: '0};
+  longint   watch_at       [2] = '{default: -1};
+  int       watch_seq      [2] = '{default: -1};
+  int       watch_distance [2] = '{default: 0};
+
+  always @(posedge clk_core)
+    for (int w = 0; w < 2; w++)
+      for (int k = 0; k < PLANES; k++)
+        if (watch_planes[w][k] && watch_at[w] < 0 && recv_prx_valid[k] === 1'b1 && recv_prx_first[k] === 1'b1) begin
+          watch_at[w]       = sb.cycle;
+          watch_seq[w]      = int'(recv_prx_hdr[k][31:22]);
+          watch_distance[w] = int'(10'(recv_prx_hdr[k][31:22] - u_receiver.u_block.u_align.expected));
+        end
+
+  function automatic void watch(int index, bit [4:0] planes);
+    watch_at[index]     = -1;
+    watch_seq[index]    = -1;
+    watch_planes[index] = planes;
+  endfunction
+
+  // Waits for the planes in silent to stop at the sender and returns the
+  // first group that they no longer carry
+  task automatic wait_silent(bit [4:0] silent, int quiet, string what, output logic [9:0] silent_seq);
+    int     plane;
+    longint masked_at;
+    plane = lowest_plane(silent);
+    masked_at = sb.cycle;
+    while (sb.cycle - tx_plane_at[plane] < quiet && sb.failures == 0) begin
+      if (sb.cycle - masked_at > STALL_LIMIT)
+        sb.fail($sformatf("%s: cells still leave the sender's plane %0d", what, plane));
+      cycles(1);
+    end
+    silent_seq = next_seq(tx_plane_seq[plane]);
+    for (int k = 0; k < PLANES; k++)
+      if (silent[k] && tx_plane_seq[k] != tx_plane_seq[plane])
+        sb.fail($sformatf("%s: the sender's planes %0d and %0d fell silent after groups %0d and %0d", what, plane,
+                          k, tx_plane_seq[plane], tx_plane_seq[k]));
+    note($sformatf("%s: sender planes %02h silent from group %0d", what, silent, silent_seq));
+  endtask
+
+  // ==========================================================================
+  // Crossed masks, receiver clears first
+  // ==========================================================================
+
+  // The sender masks the planes on long links and the receiver the others,
+  // which are on short links, so no plane carries and the expected sequence
+  // trails the sender. The receiver clears its mask first, and its carrying
+  // planes take fresh heads ahead of the expected sequence. The sender
+  // clears its mask before the timeout, so that its first cells on the long
+  // links arrive as far heads that agree while the fresh heads still wait.
+  // Every cell that a carrying plane sends after the receiver's clear must
+  // arrive, and the other data positions of those groups count in LOST.
+  // The link model needs a latency of at least one cycle.
+  localparam int       CLEARS_FAST_MIN    = 1;
+  localparam int       CLEARS_FAST_MAX    = 4;
+  localparam int       CLEARS_SLOW_MIN    = 44;
+  localparam int       CLEARS_SLOW_MAX    = 48;
+  localparam int       CLEARS_QUIET       = 16;
+  localparam int       CLEARS_RX_AT       = 8;
+  localparam int       CLEARS_MASKED      = 135;
+  localparam int       CLEARS_SENDER_AT   = 24;
+  localparam int       CLEARS_STATUS_LEAD = 20;
+  localparam int       CLEARS_CLEAN       = 100;
+  localparam int       CLEARS_AFTER       = 150;
+  localparam int       CLEARS_RANDOM      = 4;
+  localparam bit [4:0] CLEARS_FIRST       = 5'h16;
+  localparam bit [4:0] CLEARS_MIRROR      = 5'h0D;
+
+  // Long links for the given planes and short ones for the others, in both
+  // directions. Set only while no cell or credit is on its way.
+  function automatic void set_links(bit [4:0] slow);
+    for (int k = 0; k < PLANES; k++) begin
+      int low;
+      int high;
+      low  = slow[k] ? CLEARS_SLOW_MIN : CLEARS_FAST_MIN;
+      high = slow[k] ? CLEARS_SLOW_MAX : CLEARS_FAST_MAX;
+      u_forward.forward_latency[k]  = $urandom_range(high, low);
+      u_forward.return_latency[k]   = $urandom_range(high, low);
+      u_backward.forward_latency[k] = $urandom_range(high, low);
+      u_backward.return_latency[k]  = $urandom_range(high, low);
+    end
+  endfunction
+
+  task automatic receiver_clears_first(int round, bit [4:0] silent, int masked_groups, int sender_at, bit directed);
+    string       what;
+    bit [4:0]    carry;
+    logic [9:0]  silent_seq;
+    logic [9:0]  masked_seq;
+    logic [9:0]  cleared_seq;
+    logic [31:0] lost_start;
+    logic [31:0] lost_end;
+    logic [31:0] status;
+    int          fresh_seq;
+    int          whole_seq;
+    int          fresh_groups;
+    int          lost_bound;
+    longint      whole_after;
+
+    carry = ~silent;
+    what  = $sformatf("round %0d, sender masks %02h", round, silent);
+    note($sformatf("%s: latencies to the receiver %0d %0d %0d %0d %0d", what, u_forward.forward_latency[0],
+                   u_forward.forward_latency[1], u_forward.forward_latency[2], u_forward.forward_latency[3],
+                   u_forward.forward_latency[4]));
+
+    steady(CLEARS_CLEAN, {what, ", before the masks"});
+    recv_read(LOST_ADDR, lost_start);
+
+    // Sender silences the planes on long links
+    lossy = silent[3:0];
+    send_write(TX_MASK_ADDR, 32'(silent));
+    wait_silent(silent, CLEARS_QUIET, what, silent_seq);
+
+    // Receiver masks the carrying planes before the timeout
+    hold_until_seq(silent_seq + 10'(CLEARS_RX_AT), {what, ", receiver masks"});
+    relax_since(accepted_before(DATA_PLANES * (RX_SLOTS + 2)), carry[3:0]);
+    lossy      = '1;
+    masked_seq = tx_last_seq;
+    recv_write(RX_MASK_ADDR, 32'(carry));
+    note($sformatf("%s: receiver masks planes %02h from sender group %0d", what, carry, masked_seq));
+    recv_read(STATUS_ADDR, status);
+    if (status[15] !== 1'b1 || (status[14:10] & silent) != '0)
+      sb.fail($sformatf("%s: receiver STATUS %08h after its mask, the timeout came first", what, status));
+
+    // No plane carries
+    hold_until_seq(masked_seq + 10'(masked_groups - CLEARS_STATUS_LEAD), {what, ", no plane carries"});
+    expect_synced({what, ", no plane carries"});
+    hold_until_seq(masked_seq + 10'(masked_groups), {what, ", no plane carries"});
+
+    // Receiver clears its mask, and the sender clears its own soon after.
+    // The carrying planes' positions are required from the first cell that
+    // leaves the sender after the receiver's clear, and every position from
+    // the sender's first cell on its masked planes. The sender's write starts
+    // while the receiver's is still being acknowledged.
+    whole_seq = -1;
+    fork
+      recv_write(RX_MASK_ADDR, 0);
+      begin
+        while (u_receiver.u_block.rx_mask !== '0)
+          cycles(1);
+        cleared_seq = tx_last_seq;
+        lossy = silent[3:0];
+        watch(0, carry);
+        arm_catch(lowest_plane(carry));
+        wait_catch({what, ", receiver cleared"});
+        fresh_seq = caught_seq;
+        if (fresh_seq >= 0) begin
+          if (lowest_plane(carry) < DATA_PLANES)
+            require_from(caught_id, carry[3:0]);
+          hold_until_seq(cleared_seq + 10'(sender_at), {what, ", receiver cleared"});
+          watch(1, silent);
+          arm_catch(lowest_plane({1'b0, silent[3:0]}));
+          send_write(TX_MASK_ADDR, 0);
+          wait_catch({what, ", sender cleared"});
+          whole_seq = caught_seq;
+          if (whole_seq >= 0) begin
+            lossy = '0;
+            require_from(caught_id, '1);
+          end
+        end
+      end
+    join
+    if (whole_seq < 0)
+      return;
+
+    hold_groups(CLEARS_AFTER, {what, ", both masks cleared"});
+    recv_read(LOST_ADDR, lost_end);
+
+    // Outcome
+    fresh_groups = int'(10'(whole_seq - fresh_seq));
+    lost_bound   = fresh_groups * $countones(silent[3:0]);
+    whole_after  = watch_at[1] - watch_at[0];
+    note($sformatf("%s: receiver cleared at sender group %0d, first fresh group %0d, first whole group %0d",
+                   what, cleared_seq, fresh_seq, whole_seq));
+    note($sformatf("%s: group %0d reached the receiver %0d groups from its expected sequence, group %0d %0d groups from it %0d cycles later",
+                   what, watch_seq[0], watch_distance[0], watch_seq[1], watch_distance[1], whole_after));
+    note($sformatf("%s: LOST rose by %0d, at least %0d expected", what, lost_end - lost_start, lost_bound));
+    figure($sformatf("receiver_clears_first_round%0d_lost", round), lost_end - lost_start);
+    figure($sformatf("receiver_clears_first_round%0d_fresh_groups", round), fresh_groups);
+    if (lost_end - lost_start < lost_bound)
+      sb.fail($sformatf("%s: LOST rose by %0d, fewer than the %0d data cells of planes %02h in the %0d groups that only planes %02h carried",
+                        what, lost_end - lost_start, lost_bound, silent, fresh_groups, carry));
+    if (directed && whole_after >= longint'(TIMEOUT_RESET))
+      sb.fail($sformatf("%s: the sender's first cells on planes %02h came %0d cycles after the fresh heads, not before the timeout",
+                        what, silent, whole_after));
+  endtask
+
+  // A round given with +round= runs alone
+  task automatic run_receiver_clears_first();
+    logic [31:0] lost;
+    bit [4:0]    silent;
+    int          masked_groups;
+    int          sender_at;
+    int          only_round;
+
+    only_round = -1;
+    void'($value$plusargs("round=%d", only_round));
+
+    // Directed rounds, then random ones, the last with the sender clearing
+    // at once
+    for (int round = 0; round < 3 + CLEARS_RANDOM && sb.failures == 0; round++) begin
+      silent        = CLEARS_FIRST;
+      masked_groups = CLEARS_MASKED;
+      sender_at     = CLEARS_SENDER_AT;
+      if (round == 1)
+        silent = CLEARS_MIRROR;
+      if (round >= 2) begin
+        silent        = random_planes($urandom_range(4, 3));
+        masked_groups = $urandom_range(200, 64);
+        sender_at     = (round < 2 + CLEARS_RANDOM) ? $urandom_range(30, 8) : $urandom_range(2, 1);
+      end
+      if (round > 0) begin
+        drain($sformatf("receiver_clears_first, before round %0d", round));
+        set_links(silent);
+      end
+      if (only_round < 0 || round == only_round)
+        receiver_clears_first(round, silent, masked_groups, sender_at, round < 2);
+    end
+
+    drain("receiver_clears_first");
+    recv_read(LOST_ADDR, lost);
+    figure("receiver_clears_first_lost", lost);
+  endtask
+
+  // ==========================================================================
+  // Failed masked cells, sender clears early
+  // ==========================================================================
+
+  // As in failed_masked_cells, a run of failed cells on the masked carrying
+  // planes leaves the expected sequence far behind the fresh heads that
+  // follow the receiver's clear. The sender then clears its mask before the
+  // timeout, so its first cells on the other planes arrive as far heads
+  // that agree while the fresh heads wait.
+  localparam int       EARLY_FAILED    = 38;
+  localparam int       EARLY_SENDER_AT = 25;
+  localparam int       EARLY_CLEAN     = 150;
+  localparam int       EARLY_RANDOM    = 4;
+
+  // Groups accepted at cin before the first beat of the oldest of them
+  // leaves on a link. The sender then closes the group under way, so one
+  // group more than asked for may fail.
+  localparam int       EARLY_LEAD      = 2;
+
+  task automatic sender_clears_early(int round, bit [4:0] carry, int failed, int sender_at, bit directed);
+    string       what;
+    bit [4:0]    silent;
+    logic [9:0]  silent_seq;
+    logic [9:0]  last_seq;
+    logic [31:0] lost_start;
+    logic [31:0] lost_end;
+    logic [31:0] status;
+    int          burst_groups;
+    int          fresh_seq;
+    int          whole_seq;
+    int          fresh_groups;
+    int          lost_bound;
+    longint      whole_after;
+
+    silent = ~carry;
+    what   = $sformatf("round %0d, carrying planes %02h", round, carry);
+
+    steady(FAILED_CLEAN, {what, ", before the masks"});
+    recv_read(LOST_ADDR, lost_start);
+
+    // Sender silences the other planes
+    relax_since(sb.cycle - IN_FLIGHT, silent[3:0]);
+    lossy = silent[3:0];
+    send_write(TX_MASK_ADDR, 32'(silent));
+    wait_silent(silent, FAILED_QUIET, what, silent_seq);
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
+    hold_until_seq(burst_first + 10'(failed - 1 - EARLY_LEAD), {what, ", failed cells"});
+
+    // Sender pauses after a whole group
+    stop_after_group();
+    while ((u_cin.holding || u_cin.budget != 0 || sb.cycle - tx_last_at < 6) && sb.failures == 0)
+      cycles(1);
+    u_cin.enabled = 0;
+    last_seq = tx_last_seq;
+    burst_on = 0;
+    burst_groups = int'(10'(last_seq - burst_first)) + 1;
+    note($sformatf("%s: sender paused after group %0d, groups %0d to %0d failed", what, last_seq, burst_first,
+                   last_seq));
+
+    // Receiver clears its mask in the pause. The flag that the last failed
+    // cell set for the cell after it is cleared once that cell has arrived.
+    recv_write(RX_MASK_ADDR, 0);
+    while (u_receiver.u_block.rx_mask !== '0)
+      cycles(1);
+    note($sformatf("%s: receiver mask cleared %0d cycles after the sender's last cell", what, sb.cycle - tx_last_at));
+    while (sb.cycle - tx_last_at < FAILED_PAUSE)
+      cycles(1);
+    burst_planes = '0;
+    for (int k = 0; k < PLANES; k++)
+      u_forward.corrupt_next[k] = 0;
+
+    // Sender resumes with its mask unchanged
+    lossy = silent[3:0];
+    watch(0, carry);
+    arm_catch(lowest_plane(carry));
+    traffic();
+    wait_catch({what, ", sender resumed"});
+    if (caught_seq < 0)
+      return;
+    fresh_seq = caught_seq;
+
+    // Sender clears its mask
+    hold_until_seq(10'(fresh_seq + sender_at), {what, ", sender resumed"});
+    watch(1, silent);
+    arm_catch(lowest_plane({1'b0, silent[3:0]}));
+    send_write(TX_MASK_ADDR, 0);
+    wait_catch({what, ", sender cleared"});
+    if (caught_seq < 0)
+      return;
+    whole_seq = caught_seq;
+    lossy = '0;
+    require_from(caught_id, '1);
+
+    hold_groups(EARLY_CLEAN, {what, ", both masks cleared"});
+    recv_read(LOST_ADDR, lost_end);
+
+    // Outcome
+    fresh_groups = int'(10'(whole_seq - fresh_seq));
+    lost_bound   = fresh_groups * $countones(silent[3:0]);
+    whole_after  = watch_at[1] - watch_at[0];
+    note($sformatf("%s: first fresh group %0d, %0d past the first failed one, first whole group %0d", what,
+                   fresh_seq, int'(10'(fresh_seq - burst_first)), whole_seq));
+    note($sformatf("%s: group %0d reached the receiver %0d groups from its expected sequence, group %0d %0d groups from it %0d cycles later",
+                   what, watch_seq[0], watch_distance[0], watch_seq[1], watch_distance[1], whole_after));
+    note($sformatf("%s: LOST rose by %0d, at least %0d expected", what, lost_end - lost_start, lost_bound));
+    figure($sformatf("sender_clears_early_round%0d_lost", round), lost_end - lost_start);
+    figure($sformatf("sender_clears_early_round%0d_failed_groups", round), burst_groups);
+    figure($sformatf("sender_clears_early_round%0d_fresh_groups", round), fresh_groups);
+    if (burst_groups < 33 || burst_groups > 80)
+      sb.fail($sformatf("%s: %0d groups failed, outside 33 to 80", what, burst_groups));
+    if (lost_end - lost_start < lost_bound)
+      sb.fail($sformatf("%s: LOST rose by %0d, fewer than the %0d data cells of planes %02h in the %0d groups that only planes %02h carried",
+                        what, lost_end - lost_start, lost_bound, silent, fresh_groups, carry));
+    if (directed && whole_after >= longint'(TIMEOUT_RESET))
+      sb.fail($sformatf("%s: the sender's first cells on planes %02h came %0d cycles after the fresh heads, not before the timeout",
+                        what, silent, whole_after));
+  endtask
+
+  task automatic run_sender_clears_early();
+    logic [31:0] lost;
+    bit [4:0]    carry;
+    int          failed;
+    int          sender_at;
+    int          only_round;
+
+    only_round = -1;
+    void'($value$plusargs("round=%d", only_round));
+
+    // Plane 0 alone, the parity plane alone, then random rounds
+    for (int round = 0; round < 2 + EARLY_RANDOM && sb.failures == 0; round++) begin
+      carry     = (round == 0) ? 5'h01 : 5'h10;
+      failed    = EARLY_FAILED;
+      sender_at = EARLY_SENDER_AT;
+      if (round >= 2) begin
+        carry     = random_planes($urandom_range(2, 1));
+        failed    = $urandom_range(79, 33);
+        sender_at = $urandom_range(30, 5);
+      end
+      if (only_round < 0 || round == only_round)
+        sender_clears_early(round, carry, failed, sender_at, round < 2);
+    end
+
+    drain("sender_clears_early");
+    recv_read(LOST_ADDR, lost);
+    figure("sender_clears_early_lost", lost);
+  endtask
+
+  // ==========================================================================
   // Sequence of a run
   // ==========================================================================
 
@@ -1409,6 +1838,20 @@
       end
     end
 
+    // Long links for the planes that the sender masks first
+    if (test == "case_receiver_clears_first")
+      set_links(CLEARS_FIRST);
+
+    // Short links
+    if (test == "case_sender_clears_early") begin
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
@@ -1423,14 +1866,16 @@
     recv_write(TIMEOUT_ADDR, TIMEOUT_RESET);
 
     case (test)
-      "case_tx_mask_interval":     run_tx_mask_interval();
-      "case_rx_mask_interval":     run_rx_mask_interval();
-      "case_crossed_masks":        run_crossed_masks();
-      "case_silent_live_planes":   run_silent_live_planes();
-      "case_crossed_masks_random": run_crossed_masks_random();
-      "case_far_fresh_heads":      run_far_fresh_heads();
-      "case_failed_masked_cells":  run_failed_masked_cells();
-      default:                     sb.fail({"unknown test ", test});
+      "case_tx_mask_interval":      run_tx_mask_interval();
+      "case_rx_mask_interval":      run_rx_mask_interval();
+      "case_crossed_masks":         run_crossed_masks();
+      "case_silent_live_planes":    run_silent_live_planes();
+      "case_crossed_masks_random":  run_crossed_masks_random();
+      "case_far_fresh_heads":       run_far_fresh_heads();
+      "case_failed_masked_cells":   run_failed_masked_cells();
+      "case_receiver_clears_first": run_receiver_clears_first();
+      "case_sender_clears_early":   run_sender_clears_early();
+      default:                      sb.fail({"unknown test ", test});
     endcase
 
     cycles(10);
