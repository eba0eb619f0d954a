--- a/model/sar_model.sv
+++ b/model/sar_model.sv
@@ -11,7 +11,7 @@
   localparam logic [15:0] FCS_POLY    = 16'h8408;
   localparam logic [15:0] FCS_PRESET  = 16'hFFFF;
 
-  localparam logic [7:0]  REVISION    = 8'h05;
+  localparam logic [7:0]  REVISION    = 8'h06;
   localparam logic [31:0] BLOCK_ID    = {24'h534152, REVISION};
   localparam logic [31:0] COUNT_TOP   = 32'hFFFF_FFFF;
 
