--- a/tb/fairmont_sar_align_cases.svh
+++ b/tb/fairmont_sar_align_cases.svh
@@ -495,6 +495,111 @@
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
 // Synchronisation
 // ==========================================================================
 
@@ -581,7 +686,8 @@
 // ==========================================================================
 
 function automatic bit align_case_far(string test);
-  return test == "case_far_heads_after_skip" || test == "case_resync_one_plane";
+  return test == "case_far_heads_after_skip" || test == "case_resync_one_plane"
+      || test == "case_masked_beside_far_heads";
 endfunction
 
 task automatic align_case_setup(string test, output bit known);
@@ -597,6 +703,7 @@
     "case_stale_then_idle":            set_latencies(8, 20, 8, 20);
     "case_far_heads_after_skip":       set_latencies(8, 16, 8, 16);
     "case_resync_one_plane":           set_latencies(8, 16, 8, 16);
+    "case_masked_beside_far_heads":    set_latencies(8, 16, 8, 16);
     default:                           known = 0;
   endcase
 endtask
@@ -614,6 +721,7 @@
     "case_stale_then_idle":            align_stale_then_idle();
     "case_far_heads_after_skip":       align_far_heads_after_skip();
     "case_resync_one_plane":           align_resync_one_plane();
+    "case_masked_beside_far_heads":    align_masked_beside_far_heads();
     default:                           known = 0;
   endcase
 endtask
--- a/tb/fairmont_sar_tb.sv
+++ b/tb/fairmont_sar_tb.sv
@@ -2266,6 +2266,9 @@
 
     // Oldest head found among the planes that hold one
     resync_lone_head();
+
+    // Masked planes' cells beside far heads
+    align_masked_beside_far_heads();
   endtask
 
   // ==========================================================================
