--- a/model/sar_model.sv
+++ b/model/sar_model.sv
@@ -11,6 +11,10 @@
   localparam logic [15:0] FCS_POLY    = 16'h8408;
   localparam logic [15:0] FCS_PRESET  = 16'hFFFF;
 
+  localparam logic [7:0]  REVISION    = 8'h02;
+  localparam logic [31:0] BLOCK_ID    = {24'h534152, REVISION};
+  localparam logic [31:0] COUNT_TOP   = 32'hFFFF_FFFF;
+
   // What the receive side must do with a cell
   typedef enum int {
     MUST = 0,
@@ -84,6 +88,18 @@
   endfunction
 
   // ==========================================================================
+  // Event counters
+  // ==========================================================================
+
+  // A count stops at COUNT_TOP, for a written value plus a same-cycle
+  // increment as well
+  function automatic int unsigned count_up(logic [31:0] count, int unsigned increment);
+    longint unsigned sum;
+    sum = longint'(count) + longint'(increment);
+    return sum > longint'(COUNT_TOP) ? COUNT_TOP : 32'(sum);
+  endfunction
+
+  // ==========================================================================
   // Cells and groups
   // ==========================================================================
 
@@ -255,32 +271,40 @@
       end
     endfunction
 
-    // Settles every cell of a released group from its erased planes.
+    function void check_error(int plane);
+      check_errors[plane] = count_up(check_errors[plane], 1);
+    endfunction
+
+    // Settles every cell of a released group from its erased planes. The
+    // group's lost cells reach LOST as one increment of up to 4.
     function void settle_group(sar_group group, bit [4:0] erasures);
       int count;
+      int lost_cells;
       count = $countones(erasures);
+      lost_cells = 0;
       group.erasures = erasures;
       for (int k = 0; k < PLANES; k++)
         if (erasures[k])
-          erased[k]++;
+          erased[k] = count_up(erased[k], 1);
 
       for (int k = 0; k < DATA_PLANES; k++) begin
         sar_cell data_cell;
         data_cell = group.cells[k];
         if (erasures[k] && count >= 2) begin
-          lost++;
+          lost_cells++;
           if (data_cell != null)
             data_cell.fate = LOST;
           continue;
         end
         if (erasures[k])
-          rebuilt++;
+          rebuilt = count_up(rebuilt, 1);
         if (data_cell != null && data_cell.flow >= num_flows) begin
           data_cell.fate = LOST;
           if (data_cell.flow != IDLE_FLOW)
-            lost++;
+            lost_cells++;
         end
       end
+      lost = count_up(lost, lost_cells);
     endfunction
   endclass
 
