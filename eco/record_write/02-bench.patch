--- a/tb/mrn_ref.sv
+++ b/tb/mrn_ref.sv
@@ -476,9 +476,9 @@
                 row46 = {6'b0, lane_rid[3][i][9:7], count, lane_hit[3][i], word[1:0], word[7:2], lane_ptag[3][i], lane_index[3][i]};
                 bank = lane_rid[3][i][1:0];
                 row = lane_rid[3][i][6:2];
-                if (reset) begin
-                    record_unsure[bank][row] = 1'b1;
-                end else if (!flush_q && !busy) begin
+                // A group that the registered flush discards, or one in a reset cycle, leaves
+                // the row to the load 128 record ids older
+                if (!flush_q && !busy && !reset) begin
                     record[bank][row] = row46;
                     record_unsure[bank][row] = 1'b0;
                 end
--- a/tb/mrn_tb.sv
+++ b/tb/mrn_tb.sv
@@ -2188,6 +2188,48 @@
         case_ok("straight_line", prior);
     endtask
 
+    // RECORD ROW OF A DISCARDED GROUP
+    // After a reset, load A takes record id 0 and, 128 ids later, load B takes the same
+    // record row with generation 1. The task returns at the start of the cycle in which
+    // B's group is in P2. The message of A trains only if B wrote nothing.
+    task automatic record_row_start(input string name, output longint p0_second);
+        longint p0_first;
+        do_reset(4);
+        wait_ready();
+        slot_fill = 0;
+        load(pc_of(2, 80));
+        p0_first = cycle;
+        group_at(8'd30);
+        for (int g = 0; g < 32; g++) begin
+            slot_fill = 0;
+            for (int lane = 0; lane < ((g < 31) ? 4 : 3); lane++)
+                load(pc_of(lane, 82));
+            group_at(8'd30);
+        end
+        steps(6);
+        expect_true(lane_valid(p0_first, 0) && lane_rid(p0_first, 0) == 10'd0, $sformatf("%s: first load shows record id %0d, expected 0", name, lane_rid(p0_first, 0)));
+        slot_fill = 0;
+        load(pc_of(5, 81));
+        p0_second = cycle;
+        group_at(8'd40);
+        step();
+    endtask
+
+    // The message of A (d = 30 - 1 - 22 = 7) and then A again, which must hit at confidence 1
+    task automatic record_row_train(input string name);
+        longint p0;
+        train(10'd0, 1'b1, 8'd22);
+        step();
+        steps(5);
+        slot_fill = 0;
+        load(pc_of(2, 80));
+        p0 = cycle;
+        group_at(8'd30);
+        steps(6);
+        expect_true(lane_valid(p0, 0) && !lane_remap(p0, 0) && lane_ssn(p0, 0) == 8'd22,
+                    $sformatf("%s: load after the message shows SSN %0d, expected 22 (message dropped)", name, lane_ssn(p0, 0)));
+    endtask
+
     // FLUSH CASES
     task automatic test_flush();
         int prior;
@@ -2341,6 +2383,17 @@
         drain_check("flush_random");
         core_on = 1'b0;
         case_ok("flush_random_drained", prior);
+
+        // record_write_flush: the flush in t discards B in P3 in t+1, which writes no record
+        prior = errors;
+        record_row_start("record_write_flush", p0);
+        rn_flush = 1'b1;
+        rn_ssn = 8'd40;
+        step();
+        steps(5);
+        expect_true(!lane_valid(p0, 0), "record_write_flush: load of the discarded group presented");
+        record_row_train("record_write_flush");
+        case_ok("record_write_flush", prior);
     endtask
 
     // BUS CASES
@@ -2557,6 +2610,17 @@
         drain_check("alone_mid_traffic");
         core_on = 1'b0;
         case_ok("alone_mid_traffic", prior);
+
+        // record_write_reset: B is in P3 in the first reset cycle and writes no record,
+        // and the record of A survives the reset
+        prior = errors;
+        record_row_start("record_write_reset", p0);
+        step();
+        do_reset(4);
+        expect_true(!lane_valid(p0, 0), "record_write_reset: load of the group in reset presented");
+        wait_ready();
+        record_row_train("record_write_reset");
+        case_ok("record_write_reset", prior);
         test_hysteresis_reset();
     endtask
 
