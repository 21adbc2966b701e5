--- a/rtl/mrn_pred_select.v
+++ b/rtl/mrn_pred_select.v
@@ -124,12 +124,14 @@
 
     // P3 RECORD WRITE
     // Lane i has record id base + i, so the four lanes always meet four different banks.
+    // The group in P3 writes nothing while the registered flush discards it or reset is
+    // asserted, since its record row still belongs to a load 128 record ids older.
     always @(*) begin
         rec_wr_en   = 4'd0;
         rec_wr_row  = 20'd0;
         rec_wr_data = 184'd0;
         for (k = 0; k < 16; k = k + 1) begin
-            rec_wr_en[k/4]            = rec_wr_en[k/4] | (record_lane[k] & p3_valid[k%4]);
+            rec_wr_en[k/4]            = rec_wr_en[k/4] | (record_lane[k] & p3_valid[k%4] & ~flush & rst_n);
             rec_wr_row[(k/4)*5 +: 5]  = rec_wr_row[(k/4)*5 +: 5] | ({5{record_lane[k]}} & p3_rid[(k%4)*10+2 +: 5]);
             rec_wr_data[(k/4)*46 +: 46] = rec_wr_data[(k/4)*46 +: 46] | ({46{record_lane[k]}} & record[(k%4)*46 +: 46]);
         end
