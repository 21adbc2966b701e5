--- a/tb/mrn_ref.sv
+++ b/tb/mrn_ref.sv
@@ -450,7 +450,11 @@
                         store_invalid[s][j] = 1'b1;
 
         // T1 RECORD READ, before this cycle's record writes
-        if (train_valid[1]) begin
+        // The collars cut a read in a busy cycle off, so its message carries no record.
+        if (train_valid[1] && busy) begin
+            train_valid[1] = 1'b0;
+            trainings_dropped++;
+        end else if (train_valid[1]) begin
             bank = train_rid[1][1:0];
             row = train_rid[1][6:2];
             train_record[1] = record[bank][row] | {45'b0, stuck_record[bank]};
--- a/tb/mrn_tb.sv
+++ b/tb/mrn_tb.sv
@@ -2994,6 +2994,61 @@
         case_ok("hysteresis_first_cycle_write", prior);
     endtask
 
+    // Messages whose T1 falls in the last two busy cycles of a BIST run, and
+    // one a cycle later. Their record ids are of generation 0, the zero row's,
+    // so a message that read the row would train index 0. Loads of tag 0 on
+    // index 0 read the entry in the cycle after each message's T4 write.
+    task automatic test_bist_end_training();
+        int prior;
+        logic [31:0] response;
+        logic [31:0] pc;
+        logic [7:0] distance [0:2];
+        logic [7:0] expected [0:2];
+        longint accept;
+        longint t [0:2];
+        longint p0 [0:2];
+        prior = errors;
+        pc = make_pc(0, 0, 0, 8'h00);
+        distance[0] = 8'd5;
+        distance[1] = 8'd7;
+        distance[2] = 8'd3;
+        accepted_cycles.delete();
+        cfg_write(8'h02, 16'h0001);
+        expect_true(accepted_cycles.size() == 1, "bist_end_training: BIST start not accepted");
+        accept = accepted_cycles[0];
+
+        // MESSAGES AROUND THE LAST BUSY CYCLE
+        while (cycle < accept + 1282)
+            step();
+        for (int n = 0; n < 3; n++) begin
+            t[n] = cycle;
+            train(10'(n), 1'b1, 8'd255 - distance[n]);
+            step();
+        end
+        expect_true(model.bist_busy_at(t[0] + 1) && model.bist_busy_at(t[1] + 1) && !model.bist_busy_at(t[2] + 1)
+                    && !model.bist_busy_at(t[0] + 3), "bist_end_training: messages not at the end of the test");
+
+        // ONE READ AFTER EACH WRITE
+        while (cycle < t[0] + 4)
+            step();
+        for (int n = 0; n < 3; n++) begin
+            slot_fill = 0;
+            load(pc);
+            p0[n] = cycle;
+            group_at(8'd10);
+        end
+        steps(6);
+        expected[0] = 8'd9;
+        expected[1] = 8'd9;
+        expected[2] = 8'd9 - distance[2];
+        for (int n = 0; n < 3; n++)
+            expect_true(lane_valid(p0[n], 0) && lane_ssn(p0[n], 0) == expected[n] && !lane_remap(p0[n], 0),
+                        $sformatf("bist_end_training: message %0d, load expected SSN %0d, seen %0d", n, expected[n], lane_ssn(p0[n], 0)));
+        cfg_read(8'h03, response);
+        expect_true(response[2:0] == 3'b010, $sformatf("bist_end_training: BIST_STATUS %0h", response[2:0]));
+        case_ok("bist_end_training", prior);
+    endtask
+
     task automatic test_config();
         int prior;
         logic [31:0] response;
@@ -3090,6 +3145,7 @@
         drain_check("config");
         core_on = 1'b0;
         test_hysteresis_bist();
+        test_bist_end_training();
     endtask
 
     task automatic test_mbist();
