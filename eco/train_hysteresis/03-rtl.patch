--- a/rtl/mrn.v
+++ b/rtl/mrn.v
@@ -68,6 +68,7 @@
     wire        predict_enable;
     wire        train_enable;
     wire        strict_confidence;
+    wire        train_hysteresis;
     wire        bist_start;
     wire        bist_busy;
     wire        bist_done;
@@ -211,6 +212,7 @@
         .ls_trn_found  (ls_trn_found),
         .ls_trn_ssn    (ls_trn_ssn),
         .train_enable  (train_enable),
+        .train_hysteresis (train_hysteresis),
         .bist_busy     (bist_busy),
         .sweep_busy    (sweep_busy),
         .rec_wr_en     (rec_wr_en),
@@ -244,6 +246,7 @@
         .predict_enable (predict_enable),
         .train_enable   (train_enable),
         .strict_confidence (strict_confidence),
+        .train_hysteresis (train_hysteresis),
         .bist_start     (bist_start),
         .idle           (idle),
         .sweep_busy     (sweep_busy),
--- a/rtl/mrn_config.v
+++ b/rtl/mrn_config.v
@@ -5,7 +5,7 @@
     input  wire        cfg_req_valid,
     output wire        cfg_req_ready,
     /* verilator lint_off UNUSEDSIGNAL */
-    input  wire [31:0] cfg_req_data,    // reserved bits and write data above bit 2 unused
+    input  wire [31:0] cfg_req_data,    // reserved bits and write data above bit 3 unused
     /* verilator lint_on UNUSEDSIGNAL */
     output reg         cfg_rsp_valid,
     input  wire        cfg_rsp_ready,
@@ -13,6 +13,7 @@
     output wire        predict_enable,
     output wire        train_enable,
     output wire        strict_confidence,
+    output wire        train_hysteresis,
     output wire        bist_start,
     input  wire        idle,
     input  wire        sweep_busy,
@@ -32,7 +33,7 @@
     reg       request_valid;
     reg       request_write;
     reg [7:0] request_address;
-    reg [2:0] request_data;         // only write data bits 2:0 are used
+    reg [3:0] request_data;         // only write data bits 3:0 are used
 
     // The reset term keeps the first reset cycle from accepting a request.
     assign cfg_req_ready = ready & rst_n;
@@ -57,19 +58,19 @@
         if (accept) begin
             request_write <= cfg_req_data[31];
             request_address <= cfg_req_data[23:16];
-            request_data <= cfg_req_data[2:0];
+            request_data <= cfg_req_data[3:0];
         end
     end
 
     // REGISTERS
-    reg [2:0] control;
+    reg [3:0] control;
 
     wire control_write = request_valid & request_write & (request_address == ADDRESS_CTRL);
     wire start_write = request_valid & request_write & (request_address == ADDRESS_BIST_CMD) & request_data[0];
 
     always @(posedge clk) begin
         if (!rst_n)
-            control <= 3'b011;
+            control <= 4'b0011;
         else if (control_write)
             control <= request_data;
     end
@@ -77,6 +78,7 @@
     assign predict_enable = control[0];
     assign train_enable = control[1];
     assign strict_confidence = control[2];
+    assign train_hysteresis = control[3];
 
     // A start is dropped while the test runs or before the predictor sweep has finished.
     assign bist_start = start_write & ~bist_busy & ~sweep_busy;
@@ -89,7 +91,7 @@
     always @(*) begin
         case (request_address)
             ADDRESS_CTRL:
-                value = {15'b0, request_write ? request_data : control};
+                value = {14'b0, request_write ? request_data : control};
             ADDRESS_STATUS:
                 value = {16'b0, ~sweep_busy, idle};
             ADDRESS_BIST_STATUS:
--- a/rtl/mrn_train.v
+++ b/rtl/mrn_train.v
@@ -11,6 +11,7 @@
     input  wire [7:0]   ls_trn_ssn,
 
     input  wire         train_enable,
+    input  wire         train_hysteresis,   // a wrong store lowers the confidence by one
     input  wire         bist_busy,
     input  wire         sweep_busy,
 
@@ -265,8 +266,10 @@
     wire        write_next = decide_valid & same_generation & useful & allowed;
 
     wire [1:0]  stronger = (record_confidence == 2'd3) ? 2'd3 : record_confidence + 2'd1;
-    wire [5:0]  new_distance = decide_found ? actual_distance[5:0] : record_distance;
-    wire [1:0]  new_confidence = ~decide_found ? 2'd0 : ~record_hit ? 2'd1 : same_distance ? stronger : 2'd0;
+    wire [1:0]  weaker = record_confidence - 2'd1;
+    wire        keep_distance = train_hysteresis & decide_found & record_hit & ~same_distance & (record_confidence != 2'd0);
+    wire [5:0]  new_distance = keep_distance ? record_distance : decide_found ? actual_distance[5:0] : record_distance;
+    wire [1:0]  new_confidence = keep_distance ? weaker : ~decide_found ? 2'd0 : ~record_hit ? 2'd1 : same_distance ? stronger : 2'd0;
 
     // T4 PREDICTOR WRITE
     wire        write_clk;
