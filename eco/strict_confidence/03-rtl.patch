diff --git a/rtl/mrn.v b/rtl/mrn.v
index 5282dea..ba90703 100644
--- a/rtl/mrn.v
+++ b/rtl/mrn.v
@@ -67,6 +67,7 @@ module mrn #(
     // CONTROL
     wire        predict_enable;
     wire        train_enable;
+    wire        strict_confidence;
     wire        bist_start;
     wire        bist_busy;
     wire        bist_done;
@@ -130,6 +131,7 @@ module mrn #(
         .rn_pred_ssn    (rn_pred_ssn),
         .rn_pred_rid    (rn_pred_rid),
         .predict_enable (predict_enable),
+        .strict_confidence (strict_confidence),
         .bist_busy      (bist_busy),
         .free_valid     (free_valid),
         .free_tag       (free_tag),
@@ -241,6 +243,7 @@ module mrn #(
         .cfg_rsp_data   (cfg_rsp_data),
         .predict_enable (predict_enable),
         .train_enable   (train_enable),
+        .strict_confidence (strict_confidence),
         .bist_start     (bist_start),
         .idle           (idle),
         .sweep_busy     (sweep_busy),
diff --git a/rtl/mrn_config.v b/rtl/mrn_config.v
index fac1e60..8fb72ab 100644
--- a/rtl/mrn_config.v
+++ b/rtl/mrn_config.v
@@ -5,13 +5,14 @@ module mrn_config (
     input  wire        cfg_req_valid,
     output wire        cfg_req_ready,
     /* verilator lint_off UNUSEDSIGNAL */
-    input  wire [31:0] cfg_req_data,    // reserved bits and write data above bit 1 unused
+    input  wire [31:0] cfg_req_data,    // reserved bits and write data above bit 2 unused
     /* verilator lint_on UNUSEDSIGNAL */
     output reg         cfg_rsp_valid,
     input  wire        cfg_rsp_ready,
     output wire [31:0] cfg_rsp_data,
     output wire        predict_enable,
     output wire        train_enable,
+    output wire        strict_confidence,
     output wire        bist_start,
     input  wire        idle,
     input  wire        sweep_busy,
@@ -31,7 +32,7 @@ module mrn_config (
     reg       request_valid;
     reg       request_write;
     reg [7:0] request_address;
-    reg [1:0] request_data;         // only write data bits 1:0 are used
+    reg [2:0] request_data;         // only write data bits 2:0 are used
 
     // The reset term keeps the first reset cycle from accepting a request.
     assign cfg_req_ready = ready & rst_n;
@@ -56,25 +57,26 @@ module mrn_config (
         if (accept) begin
             request_write <= cfg_req_data[31];
             request_address <= cfg_req_data[23:16];
-            request_data <= cfg_req_data[1:0];
+            request_data <= cfg_req_data[2:0];
         end
     end
 
     // REGISTERS
-    reg [1:0] control;
+    reg [2:0] control;
 
     wire control_write = request_valid & request_write & (request_address == ADDRESS_CTRL);
     wire start_write = request_valid & request_write & (request_address == ADDRESS_BIST_CMD) & request_data[0];
 
     always @(posedge clk) begin
         if (!rst_n)
-            control <= 2'b11;
+            control <= 3'b011;
         else if (control_write)
             control <= request_data;
     end
 
     assign predict_enable = control[0];
     assign train_enable = control[1];
+    assign strict_confidence = control[2];
 
     // A start is dropped while the test runs or before the predictor sweep has finished.
     assign bist_start = start_write & ~bist_busy & ~sweep_busy;
@@ -87,7 +89,7 @@ module mrn_config (
     always @(*) begin
         case (request_address)
             ADDRESS_CTRL:
-                value = {16'b0, request_write ? request_data : control};
+                value = {15'b0, request_write ? request_data : control};
             ADDRESS_STATUS:
                 value = {16'b0, ~sweep_busy, idle};
             ADDRESS_BIST_STATUS:
diff --git a/rtl/mrn_pred_select.v b/rtl/mrn_pred_select.v
index 2e06567..98809c2 100644
--- a/rtl/mrn_pred_select.v
+++ b/rtl/mrn_pred_select.v
@@ -4,6 +4,7 @@ module mrn_pred_select (
     input  wire         rst_n,
 
     input  wire         flush,              // registered flush discards P1..P4
+    input  wire         strict,             // confident only at 3
 
     // lanes at P2
     input  wire [3:0]   p2_valid,
@@ -112,7 +113,7 @@ module mrn_pred_select (
             distance                = word[k*16+2 +: 6];
             ahead                   = p3_before[k*2 +: 2];
             hit[k]                  = p3_won[k] & (word[k*16+8 +: 8] == p3_ptag[k*8 +: 8]);
-            confident[k]            = hit[k] & word[k*16+1];
+            confident[k]            = hit[k] & word[k*16+1] & (word[k*16] | ~strict);
             predicted[k*8 +: 8]     = p3_count_less[k*8 +: 8] - {2'd0, distance};
             // Distance below the stores ahead points at store (ahead - 1 - distance) of the group.
             bypass[k*2]             = ((ahead == 2'd1) & (distance == 6'd0)) | ((ahead == 2'd2) & (distance == 6'd1));
diff --git a/rtl/mrn_predict.v b/rtl/mrn_predict.v
index 3e5d64a..bfa1b75 100644
--- a/rtl/mrn_predict.v
+++ b/rtl/mrn_predict.v
@@ -21,6 +21,7 @@ module mrn_predict (
 
     // CONTROL
     input  wire         predict_enable,
+    input  wire         strict_confidence,  // confident only at 3
     input  wire         bist_busy,
 
     // TRACKER
@@ -355,6 +356,7 @@ module mrn_predict (
         .clk           (clk),
         .rst_n         (rst_n),
         .flush         (flush),
+        .strict        (strict_confidence),
         .p2_valid      (p2_valid),
         .p2_won        (p2_won),
         .p2_bank       (p2_bank),
