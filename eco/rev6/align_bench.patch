--- a/tb/fairmont_sar_align_cases.svh
+++ b/tb/fairmont_sar_align_cases.svh
@@ -495,6 +495,294 @@
 endtask
 
 // ==========================================================================
+// Masked planes beside far heads
+// ==========================================================================
+
+// Planes 0 and 1 are masked here and plane 4 at the far end, so plane 4 is
+// live without cells. Planes 2 and 3 lose their links while every cell of
+// the masked planes fails, and E stays 100 groups behind the far end. The
+// first heads of planes 2 and 3 after the outage are then far, and the next
+// intact cell of a masked plane moves E to 64 groups before them, well
+// before the alignment timeout. The 64 groups up to the heads leave with
+// every plane erased, and their data cells count in LOST.
+task automatic align_masked_beside_far_heads();
+  string       names [4];
+  logic [15:0] addresses [4];
+  logic [31:0] start_counts [4];
+  logic [31:0] end_counts [4];
+  logic [31:0] expected [4];
+  longint      first;
+  int          outage;
+  int          failed;
+  int          carried;
+  int          erased_groups;
+  outage        = 100;
+  failed        = 8;
+  carried       = 64;
+  erased_groups = 64;
+  names     = '{"LOST", "ERASED2", "ERASED3", "RX_CELLS"};
+  addresses = '{LOST_ADDR, ERASED_ADDR + 16'(4 * 2), ERASED_ADDR + 16'(4 * 3), RX_CELLS_ADDR};
+
+  // Synchronized on the far end
+  u_far.down_inactive = 1;
+  u_far.sending = 1;
+  traffic(4);
+  cycles(1000);
+  drain();
+  sb.counters_exact = 0;
+
+  // Planes 0 and 1 masked here, plane 4 at the far end
+  write_register(RX_MASK_ADDR, 32'h03);
+  u_far.tx_mask = 5'b10000;
+  first = sb.far_groups;
+  align_plan_erased(first, 8, 5'b10000);
+  u_far.sending = 1;
+  while (sb.far_groups < first + 8)
+    cycles(1);
+  u_far.sending = 0;
+  drain();
+  align_expect_marks(5'b10000, "plane 4 silent beside masked planes 0 and 1");
+  foreach (addresses[i])
+    read_register(addresses[i], start_counts[i]);
+
+  // Outage of planes 2 and 3, masked planes failing
+  u_link.restart_until[2] = sb.cycle + 1000000;
+  u_link.restart_until[3] = sb.cycle + 1000000;
+  cycles(300);
+  first = sb.far_groups;
+  for (longint index = first; index < first + outage; index++) begin
+    sb.plan(index, 0, FAULT_DATA, $urandom_range(511));
+    sb.plan(index, 1, FAULT_DATA, $urandom_range(511));
+  end
+  align_plan_erased(first, outage, 5'b11100);
+  u_far.sending = 1;
+  while (sb.far_groups < first + outage)
+    cycles(1);
+  u_far.sending = 0;
+  cycles(200);
+
+  // Links back. The masked planes fail for 8 more groups, so that the far
+  // heads of planes 2 and 3 are held before the first intact masked cell.
+  u_link.restart_until[2] = sb.cycle;
+  u_link.restart_until[3] = sb.cycle;
+  wait_links_up();
+  cycles(100);
+  first = sb.far_groups;
+  for (longint index = first; index < first + failed; index++) begin
+    sb.plan(index, 0, FAULT_DATA, $urandom_range(511));
+    sb.plan(index, 1, FAULT_DATA, $urandom_range(511));
+  end
+  align_plan_erased(first, carried, 5'b10000);
+  u_far.sending = 1;
+  while (sb.far_groups < first + carried)
+    cycles(1);
+  u_far.sending = 0;
+  drain();
+
+  // Groups before the heads all erased, then planes 2 and 3 delivered
+  foreach (addresses[i])
+    read_register(addresses[i], end_counts[i]);
+  expected = '{32'(DATA_PLANES * erased_groups + 2 * carried), 32'(erased_groups), 32'(erased_groups),
+               32'(2 * carried)};
+  note($sformatf("masked planes beside far heads: LOST up by %0d, ERASED2 by %0d, ERASED3 by %0d, RX_CELLS by %0d",
+                 end_counts[0] - start_counts[0], end_counts[1] - start_counts[1],
+                 end_counts[2] - start_counts[2], end_counts[3] - start_counts[3]));
+  foreach (addresses[i])
+    if (end_counts[i] - start_counts[i] != expected[i])
+      sb.fail($sformatf("%s up by %0d after far heads beside masked planes, %0d expected",
+                        names[i], end_counts[i] - start_counts[i], expected[i]));
+
+  write_register(RX_MASK_ADDR, 0);
+  u_far.tx_mask = '0;
+  align_full_rate("after masked planes beside far heads");
+  expect_register(STATUS_ADDR, 32'h0000_83FF, "STATUS after masked planes beside far heads");
+  check_counters("masked planes beside far heads", 0);
+endtask
+
+// ==========================================================================
+// Far heads at the timeout
+// ==========================================================================
+
+function automatic int unsigned align_model_count(int index);
+  if (index < PLANES)
+    return sb.receive.check_errors[index];
+  if (index < 2 * PLANES)
+    return sb.receive.erased[index - PLANES];
+  return index == REBUILT_COUNTER ? sb.receive.rebuilt : sb.receive.lost;
+endfunction
+
+// The carrying planes are masked here and the others at the far end, so no
+// live plane holds a head while E follows the carried cells. A run of failed
+// carried cells stops E, and after the receive mask is cleared the next
+// carried cells are far heads beside live planes that stay empty. The timeout
+// must set E to the oldest far head and mark the empty planes down, so that
+// its group leaves at their lag bound rather than after a second timeout.
+task automatic align_timeout_marks_round(bit [4:0] carrying, int timeout);
+  bit [4:0]    silent;
+  logic [31:0] expected_status;
+  logic [31:0] status;
+  logic [31:0] start_counts [2 * PLANES + 2];
+  logic [31:0] end_counts [2 * PLANES + 2];
+  int unsigned model_start [2 * PLANES + 2];
+  string       moved;
+  longint      first;
+  longint      held;
+  longint      held_groups;
+  longint      start;
+  longint      head_at;
+  longint      out_at;
+  longint      out_group;
+  longint      waited;
+  logic [9:0]  head_seq;
+  int          head_plane;
+  int          leading;
+  int          carried;
+  int          failed;
+  int          hold;
+  int          span;
+  int          margin;
+  int          bound;
+  silent          = ~carrying;
+  expected_status = {16'h0, 1'b1, silent, 5'h1F, 5'h1F};
+  leading = $urandom_range(20, 5);
+  carried = 160;
+  failed  = 60;
+  hold    = 3000;
+  span    = carried + failed + hold / u_far.group_period + 8;
+  bound   = timeout + 124;
+
+  // Head write, decision, rebuild and egress
+  margin  = 32;
+
+  // Synchronized on the far end
+  u_far.sending = 1;
+  traffic(4);
+  cycles(1000);
+  drain();
+  sb.counters_exact = 0;
+
+  // Carrying planes masked here, every plane still sent
+  write_register(RX_MASK_ADDR, 32'(carrying));
+  cycles(20);
+  first = sb.far_groups;
+  u_far.sending = 1;
+  while (sb.far_groups < first + leading)
+    cycles(1);
+
+  // Other planes masked at the far end, then the carried cells fail
+  first = sb.far_groups;
+  align_plan_erased(first, span, silent);
+  for (longint index = first + carried; index < first + carried + failed; index++)
+    for (int k = 0; k < PLANES; k++)
+      if (carrying[k])
+        sb.plan(index, k, FAULT_DATA, $urandom_range(511));
+  u_far.tx_mask = silent;
+  while (sb.far_groups < first + carried + failed)
+    cycles(1);
+  u_far.sending = 0;
+  cycles(100);
+
+  // Pause. No live plane has held a head, so nothing is marked yet.
+  read_register(STATUS_ADDR, status);
+  if (status !== 32'h0000_83FF)
+    sb.fail($sformatf("STATUS %08h: planes %05b silent at the far end beside masked carrying planes, down marks 00000 expected (000083ff)",
+                      status, silent));
+  for (int i = 0; i < 2 * PLANES + 2; i++) begin
+    read_register(counter_addr(i), start_counts[i]);
+    model_start[i] = align_model_count(i);
+  end
+  write_register(RX_MASK_ADDR, 0);
+  cycles(100);
+
+  // Far heads on the carrying planes, the other planes live and empty.
+  // STATUS is read once the first cell is out or the bound has passed,
+  // well before a second timeout could set the marks.
+  held       = sb.far_groups;
+  start      = sb.cycle;
+  head_at    = -1;
+  out_at     = -1;
+  out_group  = -1;
+  head_plane = -1;
+  head_seq   = '0;
+  status     = '0;
+  u_far.sending = 1;
+  fork
+    begin
+      while (out_at < 0 && sb.cycle < start + hold - 100) begin
+        for (int k = 0; k < PLANES; k++)
+          if (head_at < 0 && carrying[k] && prx_valid[k] === 1'b1 && prx_first[k] === 1'b1) begin
+            head_at    = sb.cycle;
+            head_plane = k;
+            head_seq   = prx_hdr[k][31:22];
+          end
+        if (cout_valid === 1'b1 && cout_ready === 1'b1) begin
+          out_at = sb.cycle;
+          if (sb.by_id.exists(cout_data[31:0]))
+            out_group = sb.by_id[cout_data[31:0]].group_index;
+        end
+        cycles(1);
+      end
+    end
+    begin
+      while (sb.cycle < start + hold - 100 &&
+             (head_at < 0 || (out_at < 0 && sb.cycle < head_at + bound + margin)))
+        cycles(1);
+      read_register(STATUS_ADDR, status);
+    end
+  join
+
+  waited = out_at < 0 || head_at < 0 ? -1 : out_at - head_at;
+  note($sformatf("far head of group %0d (sequence %0d) on plane %0d beside empty planes %05b: first cell out after %0d cycles, STATUS %08h",
+                 held, head_seq, head_plane, silent, waited, status));
+  if (head_at < 0)
+    sb.fail($sformatf("no cell on carrying planes %05b after the receive mask was cleared", carrying));
+  if (status !== expected_status)
+    sb.fail($sformatf("STATUS %08h: timeout took the far head of group %0d with planes %05b live and empty, down marks %05b expected (%08h)",
+                      status, held, silent, silent, expected_status));
+  if (head_at >= 0 && (out_at < 0 || waited > bound + margin))
+    sb.fail($sformatf("group %0d left cout %0d cycles after its far head on plane %0d, at most %0d expected (ALIGN_TIMEOUT %0d, lag bound 124, %0d of pipeline)",
+                      held, waited, head_plane, bound + margin, timeout, margin));
+  if (out_at >= 0 && out_group != held)
+    sb.fail($sformatf("first cell out after the far heads is of group %0d, group %0d expected", out_group, held));
+
+  // Far end unmasks, then full rate
+  while (sb.cycle < start + hold)
+    cycles(1);
+  u_far.tx_mask = '0;
+  held_groups = sb.far_groups - held;
+  if (sb.far_groups - first > span)
+    sb.fail("more far groups than erasures planned");
+  align_unplan(sb.far_groups, first + span);
+  align_full_rate($sformatf("after far heads on planes %05b", carrying));
+  expect_register(STATUS_ADDR, 32'h0000_83FF, $sformatf("STATUS after far heads on planes %05b", carrying));
+
+  // Counters against the model from the pause on
+  moved = "";
+  for (int i = 0; i < 2 * PLANES + 2; i++) begin
+    int unsigned expected;
+    read_register(counter_addr(i), end_counts[i]);
+    expected = align_model_count(i) - model_start[i];
+    if (end_counts[i] != start_counts[i])
+      moved = {moved, $sformatf(" %s %0d", counter_name(i), end_counts[i] - start_counts[i])};
+    if (end_counts[i] - start_counts[i] != expected)
+      sb.fail($sformatf("%s up by %0d after far heads on planes %05b, %0d expected",
+                        counter_name(i), end_counts[i] - start_counts[i], carrying, expected));
+  end
+  note($sformatf("far heads on planes %05b: %0d groups sent before the far end unmasked, counters up by%s",
+                 carrying, held_groups, moved));
+  check_counters($sformatf("far heads on planes %05b", carrying), 0);
+endtask
+
+task automatic align_timeout_marks_far_heads();
+  int timeout;
+  timeout = 1000;
+  write_register(TIMEOUT_ADDR, timeout);
+  align_timeout_marks_round(5'b00001, timeout);
+  align_timeout_marks_round(5'b00011, timeout);
+  write_register(TIMEOUT_ADDR, TIMEOUT_RESET);
+endtask
+
+// ==========================================================================
 // Synchronisation
 // ==========================================================================
 
@@ -581,7 +869,8 @@
 // ==========================================================================
 
 function automatic bit align_case_far(string test);
-  return test == "case_far_heads_after_skip" || test == "case_resync_one_plane";
+  return test == "case_far_heads_after_skip" || test == "case_resync_one_plane"
+      || test == "case_masked_beside_far_heads" || test == "case_timeout_marks_far_heads";
 endfunction
 
 task automatic align_case_setup(string test, output bit known);
@@ -597,6 +886,8 @@
     "case_stale_then_idle":            set_latencies(8, 20, 8, 20);
     "case_far_heads_after_skip":       set_latencies(8, 16, 8, 16);
     "case_resync_one_plane":           set_latencies(8, 16, 8, 16);
+    "case_masked_beside_far_heads":    set_latencies(8, 16, 8, 16);
+    "case_timeout_marks_far_heads":    set_latencies(2, 6, 2, 6);
     default:                           known = 0;
   endcase
 endtask
@@ -614,6 +905,8 @@
     "case_stale_then_idle":            align_stale_then_idle();
     "case_far_heads_after_skip":       align_far_heads_after_skip();
     "case_resync_one_plane":           align_resync_one_plane();
+    "case_masked_beside_far_heads":    align_masked_beside_far_heads();
+    "case_timeout_marks_far_heads":    align_timeout_marks_far_heads();
     default:                           known = 0;
   endcase
 endtask
--- a/tb/fairmont_sar_tb.sv
+++ b/tb/fairmont_sar_tb.sv
@@ -2266,6 +2266,12 @@
 
     // Oldest head found among the planes that hold one
     resync_lone_head();
+
+    // Masked planes' cells beside far heads
+    align_masked_beside_far_heads();
+
+    // Far heads taken at the timeout, the empty live planes marked down
+    align_timeout_marks_far_heads();
   endtask
 
   // ==========================================================================
