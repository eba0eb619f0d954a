--- a/rtl/sar_regs.sv
+++ b/rtl/sar_regs.sv
@@ -38,7 +38,7 @@
   // Register map
   // ==========================================================================
 
-  localparam logic [31:0] BLOCK_ID      = 32'h5341_5201;
+  localparam logic [31:0] BLOCK_ID      = 32'h5341_5202;
   localparam int          ENTRIES       = 256 / NUM_FLOWS;
 
   localparam logic [13:0] ADDR_ID       = 14'h0000;
@@ -146,6 +146,7 @@
     logic        hit;
     logic [2:0]  increment;
     logic [31:0] base;
+    logic [32:0] sum;
     logic [31:0] value;
 
     assign hit = counter_hit[i];
@@ -157,6 +158,7 @@
     end
 
     assign base       = hit ? counter_wdata : value;
+    assign sum        = {1'b0, base} + 33'(increment);
     assign counter[i] = value;
 
     sar_clock_gate u_counter_gate (
@@ -169,8 +171,10 @@
     always_ff @(posedge counter_clk) begin
       if (rst_q)
         value <= '0;
+      else if (sum[32])
+        value <= '1;
       else
-        value <= base + 32'(increment);
+        value <= sum[31:0];
     end
   end
 
