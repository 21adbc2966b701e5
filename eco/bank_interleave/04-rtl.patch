--- a/rtl/mrn_pred_lanes.v
+++ b/rtl/mrn_pred_lanes.v
@@ -78,7 +78,9 @@
             wire [3:0]  loads_below  = count_ones(slot_load & below);
             wire [3:0]  stores_below = count_ones(slot_store & below);
             wire [31:2] pc           = rn_pc[slot*32+2 +: 30];
-            wire [11:0] index        = pc[13:2] ^ pc[25:14] ^ {6'd0, pc[31:26]};
+            wire [11:0] fold         = pc[13:2] ^ pc[25:14] ^ {6'd0, pc[31:26]};
+            // The bank takes the fold's low bits, so consecutive instructions fall in distinct banks.
+            wire [11:0] index        = {fold[2:0], fold[8:3], fold[11:9]};
             wire [7:0]  ptag         = pc[21:14] ^ pc[29:22] ^ {6'd0, pc[31:30]};
 
             // The unit takes the first four loads and the first two stores.
