diff --git a/tb/mrn_ref.sv b/tb/mrn_ref.sv
index 5d1894c..0981ce6 100644
--- a/tb/mrn_ref.sv
+++ b/tb/mrn_ref.sv
@@ -136,7 +136,7 @@ module mrn_ref #(
     logic [15:0] train_write_word_q;
 
     // CONFIGURATION
-    logic [1:0]  control;
+    logic [2:0]  control;         // strict_confidence, train_enable, predict_enable
     logic        ready_q;
     logic        held_q;
     logic [31:0] held_request_q;
@@ -462,7 +462,7 @@ module mrn_ref #(
             for (int i = 0; i < group_loads[3]; i++) begin
                 word = lane_row[3][i][lane_index[3][i][1:0]*16 +: 16];
                 lane_hit[3][i] = lane_won[3][i] && word[15:8] == lane_ptag[3][i] && !lane_lost[3][i];
-                lane_confident[3][i] = lane_hit[3][i] && word[1:0] >= 2'd2;
+                lane_confident[3][i] = lane_hit[3][i] && (control[2] ? word[1:0] == 2'd3 : word[1:0] >= 2'd2);
                 count = group_ssn[3] + lane_before[3][i];
                 lane_target[3][i] = count - 8'd1 - {2'b0, word[7:2]};
                 row46 = {6'b0, lane_rid[3][i][9:7], count, lane_hit[3][i], word[1:0], word[7:2], lane_ptag[3][i], lane_index[3][i]};
@@ -661,8 +661,8 @@ module mrn_ref #(
             case (held_request_q[23:16])
                 8'h00: begin
                     if (held_request_q[31])
-                        control = held_request_q[1:0];
-                    value = {16'b0, control};
+                        control = held_request_q[2:0];
+                    value = {15'b0, control};
                 end
                 8'h01: begin
                     value = {16'b0, !sweeping, idle[0]};
@@ -786,7 +786,7 @@ module mrn_ref #(
                     verify_valid[s][k] = 1'b0;
             train_write_q = 1'b0;
             rid_counter = '0;
-            control = 2'b11;
+            control = 3'b011;
             // A BIST cut short leaves the macros in an unknown state
             if (bist_busy_at(cycle) || bist_busy_at(cycle + 1))
                 for (int b = 0; b < 4; b++)
diff --git a/tb/mrn_tb.sv b/tb/mrn_tb.sv
index 64940b0..9b32c63 100644
--- a/tb/mrn_tb.sv
+++ b/tb/mrn_tb.sv
@@ -2456,6 +2456,159 @@ module mrn_tb;
         cfg_read(8'h04, fail_bits);
     endtask
 
+    // STRICT CONFIDENCE
+    // PCs taught at distance 0, the first and third to confidence 2 and the
+    // second to 3. In a group {store, load, store, load} each load bypasses onto
+    // the store just ahead. The first is trained to 3 on the way, so the writes
+    // in flight use the third.
+    logic [31:0] strict_pc [0:2];
+
+    task automatic strict_group(input logic [7:0] ssn, input int tag);
+        slot_fill = 0;
+        store(tag); load(strict_pc[0]); store(tag + 1); load(strict_pc[1]);
+        group_at(ssn);
+    endtask
+
+    task automatic test_strict_register();
+        int prior;
+        logic [31:0] response;
+        prior = errors;
+        cfg_read(8'h00, response);
+        expect_true(response[2] == 1'b0, "CTRL.strict_confidence reset value");
+        cfg_access({1'b1, 7'b0, 8'h00, 16'h0004}, response);
+        expect_true(response == 32'h4, $sformatf("CTRL write response %08h, expected 4", response));
+        cfg_read(8'h00, response);
+        expect_true(response == 32'h4, $sformatf("CTRL reads %08h after writing 4", response));
+        cfg_write(8'h00, 16'h0007);
+        cfg_read(8'h00, response);
+        expect_true(response == 32'h7, $sformatf("CTRL reads %08h after writing 7", response));
+        cfg_write(8'h00, 16'h0001);
+        cfg_read(8'h00, response);
+        expect_true(response == 32'h1, $sformatf("CTRL reads %08h after writing 1", response));
+        cfg_write(8'h00, 16'h0002);
+        cfg_read(8'h00, response);
+        expect_true(response == 32'h2, $sformatf("CTRL reads %08h after writing 2", response));
+        cfg_write(8'h00, 16'hFFFC);
+        cfg_read(8'h00, response);
+        expect_true(response == 32'h4, $sformatf("CTRL reads %08h after writing FFFC", response));
+        cfg_write(8'h00, 16'h0007);
+        do_reset(4);
+        wait_ready();
+        cfg_read(8'h00, response);
+        expect_true(response == 32'h3, $sformatf("CTRL reads %08h after reset, expected 3", response));
+        case_ok("strict_register", prior);
+    endtask
+
+    task automatic test_strict_decision();
+        int prior;
+        longint p0;
+        logic [9:0] rid;
+        prior = errors;
+        strict_pc[0] = pc_of(5, 30);
+        strict_pc[1] = pc_of(6, 31);
+        strict_pc[2] = pc_of(5, 33);
+        teach(strict_pc[0], 0, 2);
+        teach(strict_pc[1], 0, 3);
+        teach(strict_pc[2], 0, 2);
+
+        // both remapped at 0
+        cfg_write(8'h00, 16'h0003);
+        p0 = cycle;
+        strict_group(8'd20, 400);
+        steps(5);
+        expect_true(lane_valid(p0, 0) && lane_remap(p0, 0) && lane_tag(p0, 0) == 9'd400 && lane_ssn(p0, 0) == 8'd20,
+                    "confidence 2 not remapped with strict_confidence 0");
+        expect_true(lane_remap(p0, 1) && lane_tag(p0, 1) == 9'd401 && lane_ssn(p0, 1) == 8'd21,
+                    "confidence 3 not remapped with strict_confidence 0");
+
+        // only confidence 3 at 1, and the hit keeps its SSN
+        cfg_write(8'h00, 16'h0007);
+        p0 = cycle;
+        strict_group(8'd24, 402);
+        steps(5);
+        expect_true(lane_valid(p0, 0) && !lane_remap(p0, 0) && lane_tag(p0, 0) == 9'd0 && lane_ssn(p0, 0) == 8'd24,
+                    "confidence 2 remapped with strict_confidence 1");
+        expect_true(lane_remap(p0, 1) && lane_tag(p0, 1) == 9'd403 && lane_ssn(p0, 1) == 8'd25,
+                    "confidence 3 not remapped with strict_confidence 1");
+
+        // the record keeps confidence 2, so the same distance trains the entry to 3
+        rid = lane_rid(p0, 0);
+        train(rid, 1'b1, 8'd24);
+        step();
+        steps(5);
+        p0 = cycle;
+        strict_group(8'd28, 404);
+        steps(5);
+        expect_true(lane_remap(p0, 0) && lane_tag(p0, 0) == 9'd404,
+                    "entry trained from a strict lane's record not remapped with strict_confidence 1");
+        expect_true(lane_remap(p0, 1) && lane_tag(p0, 1) == 9'd405,
+                    "confidence 3 not remapped after training");
+
+        // one free per remap empties the tracker
+        free(0, 400); free(1, 401); free(2, 403); free(3, 404); free(4, 405);
+        step();
+        steps(3);
+        expect_true(model.tracker_used() == 0, "tracker not empty after the strict_confidence cases");
+        cfg_write(8'h00, 16'h0003);
+        case_ok("strict_decision", prior);
+    endtask
+
+    // A CTRL write accepted in c, with groups in every cycle. The lane presented
+    // in p+5 takes predict_enable from c+3 and strict_confidence from c+4 on, so
+    // a write of both bits remaps a confidence 2 lane in c+3 alone.
+    task automatic test_ctrl_in_flight(input logic [2:0] previous, input logic [2:0] written, input string name);
+        int prior;
+        int remaps;
+        longint first;
+        longint c;
+        bit enable;
+        bit strict;
+        prior = errors;
+        cfg_write(8'h00, 16'(previous));
+        first = cycle;
+        accepted_cycles.delete();
+        for (int n = 0; n < 12; n++) begin
+            if (n == 5) begin
+                cfg_req_valid = 1'b1;
+                cfg_req_data = {1'b1, 7'b0, 8'h00, 13'b0, written};
+            end
+            slot_fill = 0;
+            store(410); load(strict_pc[2]); load(strict_pc[1]);
+            group_at(8'(40 + n));
+        end
+        steps(6);
+        if (accepted_cycles.size() != 1 || accepted_cycles[0] < first + 3 || accepted_cycles[0] > first + 9) begin
+            fail("CTRL write not accepted among the groups");
+            c = first;
+        end else begin
+            c = accepted_cycles[0];
+        end
+        $display("note: CTRL %0d after %0d accepted in cycle %0d, groups presented from %0d", written, previous, c, first + 5);
+
+        // every group, from c+2 or earlier to c+4 or later
+        remaps = 0;
+        for (longint p = first; p < first + 12; p++) begin
+            enable = p + 5 >= c + 3 ? written[0] : previous[0];
+            strict = p + 5 >= c + 4 ? written[2] : previous[2];
+            expect_true(lane_valid(p, 0) && lane_remap(p, 0) == (enable && !strict),
+                        $sformatf("confidence 2 lane presented in %0d with the write accepted in %0d, expected remap %0d", p + 5, c, enable && !strict));
+            expect_true(lane_valid(p, 1) && lane_remap(p, 1) == enable,
+                        $sformatf("confidence 3 lane presented in %0d with the write accepted in %0d, expected remap %0d", p + 5, c, enable));
+            remaps += int'(lane_remap(p, 0)) + int'(lane_remap(p, 1));
+        end
+        while (remaps > 0) begin
+            for (int j = 0; j < 8 && remaps > 0; j++) begin
+                free(j, 410);
+                remaps--;
+            end
+            step();
+        end
+        steps(4);
+        expect_true(model.tracker_used() == 0, $sformatf("tracker not empty after CTRL %0d in flight", written));
+        cfg_write(8'h00, 16'h0003);
+        case_ok(name, prior);
+    endtask
+
     task automatic test_config();
         int prior;
         logic [31:0] response;
@@ -2465,7 +2618,7 @@ module mrn_tb;
         prior = errors;
         cfg_read(8'h00, response);
         expect_true(response == 32'h3, "CTRL reset value");
-        cfg_write(8'h00, 16'hFFFC);
+        cfg_write(8'h00, 16'hFFF8);
         cfg_read(8'h00, response);
         expect_true(response == 32'h0, "CTRL unlisted bits");
         cfg_write(8'h00, 16'h0003);
@@ -2484,6 +2637,11 @@ module mrn_tb;
         cfg_read(8'hFF, response);
         expect_true(response == 32'h8000_0000, "unknown address FF");
         case_ok("registers", prior);
+        test_strict_register();
+        test_strict_decision();
+        test_ctrl_in_flight(3'b011, 3'b111, "strict_set_in_flight");
+        test_ctrl_in_flight(3'b111, 3'b011, "strict_cleared_in_flight");
+        test_ctrl_in_flight(3'b010, 3'b111, "strict_with_enable");
 
         // back-to-back requests with the response side stalled
         prior = errors;
@@ -2512,7 +2670,7 @@ module mrn_tb;
         p_group = 90; p_flush = 5; p_narrow = 5;
         steps(300);
         for (int i = 0; i < 8; i++) begin
-            cfg_write(8'h00, 16'(i % 4));
+            cfg_write(8'h00, 16'(i));
             steps(7 + i);
         end
         cfg_write(8'h00, 16'h0003);
@@ -2566,37 +2724,18 @@ module mrn_tb;
     endtask
 
     // WORKLOAD
-    task automatic test_workload();
-        int prior;
-        int phases;
-        int phase_k [39];
-        int phase_select [39];
-        longint latency_start;
-        int predict_latency;
-        int verify_latency;
-        longint t;
-        prior = errors;
-        measuring = 1'b0;
-        // phases of distance 1, 2, 5, 9 and 17, then every distance from 30 to 63 (DR-4)
-        phases = 39;
-        phase_k[0] = 0; phase_select[0] = 0;
-        phase_k[1] = 1; phase_select[1] = 1;
-        phase_k[2] = 2; phase_select[2] = 0;
-        phase_k[3] = 4; phase_select[3] = 0;
-        phase_k[4] = 8; phase_select[4] = 0;
-        for (int d = 30; d <= 63; d++) begin
-            phase_k[d - 25] = d / 2;
-            phase_select[d - 25] = 1 - d % 2;
-        end
-        core_start();
+    // phases of distance 1, 2, 5, 9 and 17, then every distance from 30 to 63 (DR-4)
+    int          phases;
+    int          phase_k [39];
+    int          phase_select [39];
+
+    // Warm-up of every phase's entries at a low rate, so that trainings land
+    // between groups, then a measured pass at full rate with the figures under
+    // the names given.
+    task automatic workload_pass(input string suffix);
+        longint trainings;
+        trainings = stat_trainings;
         workload_mode = 1'b1;
-        retire_delay = 8;
-        verify_delay = 4;
-        drain_delay = 44;
-        sta_delay_min = 8;
-        sta_delay_span = 0;
-        train_queue_max = 16;
-        // warm-up of every phase's entries at a low rate, so that trainings land between groups
         workload_gap = 12;
         drain_delay = 480;
         for (int i = 0; i < phases; i++) begin
@@ -2604,7 +2743,7 @@ module mrn_tb;
             workload_select = phase_select[i];
             steps(48);
         end
-        // measured pass at full rate
+        $display("workload%s: %0d trainings in the warm-up", suffix, stat_trainings - trainings);
         workload_gap = 1;
         drain_delay = 44;
         foreach (store_queue[i])
@@ -2627,21 +2766,56 @@ module mrn_tb;
             steps(30);
         end
         measuring = 1'b0;
-        workload_mode = 1'b0;
-        $display("FIGURE predictions_per_cycle %0.2f", real'(stat_predictions) / real'(stat_cycles));
-        $display("FIGURE verifies_per_cycle %0.2f", real'(stat_verifies) / real'(stat_cycles));
-        $display("workload: %0d cycles, %0d predictions, %0d remaps, %0d verifies, %0d confirms, %0d replays, %0d frees, %0d trainings",
-                 stat_cycles, stat_predictions, stat_remaps, stat_verifies, stat_confirms, stat_replays, stat_frees, stat_trainings);
+        $display("FIGURE predictions_per_cycle%s %0.2f", suffix, real'(stat_predictions) / real'(stat_cycles));
+        $display("FIGURE verifies_per_cycle%s %0.2f", suffix, real'(stat_verifies) / real'(stat_cycles));
+        $display("FIGURE remaps_per_cycle%s %0.2f", suffix, real'(stat_remaps) / real'(stat_cycles));
+        $display("workload%s: %0d cycles, %0d predictions, %0d remaps, %0d verifies, %0d confirms, %0d replays, %0d frees, %0d trainings",
+                 suffix, stat_cycles, stat_predictions, stat_remaps, stat_verifies, stat_confirms, stat_replays, stat_frees, stat_trainings);
         for (int i = 0; i < phases; i++) begin
             workload_k = phase_k[i];
             workload_select = phase_select[i];
-            $display("workload: distance %0d remaps %0d replays %0d", workload_distance(0), remaps_by_distance[workload_distance(0)], replays_by_distance[workload_distance(0)]);
+            $display("workload%s: distance %0d remaps %0d replays %0d", suffix, workload_distance(0), remaps_by_distance[workload_distance(0)], replays_by_distance[workload_distance(0)]);
         end
         for (int d = 30; d <= 63; d++)
-            expect_true(remaps_by_distance[d] > 0, $sformatf("workload has no remapped prediction at distance %0d", d));
-        $display("workload: %0d replays of correct predictions after store s+64 took the entry", aliased_replays);
+            expect_true(remaps_by_distance[d] > 0, $sformatf("workload%s has no remapped prediction at distance %0d", suffix, d));
+        $display("workload%s: %0d replays of correct predictions after store s+64 took the entry", suffix, aliased_replays);
         expect_true(correct_replays == 0, $sformatf("%0d correct predictions replayed", correct_replays));
+    endtask
+
+    task automatic test_workload();
+        int prior;
+        longint latency_start;
+        int predict_latency;
+        int verify_latency;
+        longint t;
+        prior = errors;
+        measuring = 1'b0;
+        phases = 39;
+        phase_k[0] = 0; phase_select[0] = 0;
+        phase_k[1] = 1; phase_select[1] = 1;
+        phase_k[2] = 2; phase_select[2] = 0;
+        phase_k[3] = 4; phase_select[3] = 0;
+        phase_k[4] = 8; phase_select[4] = 0;
+        for (int d = 30; d <= 63; d++) begin
+            phase_k[d - 25] = d / 2;
+            phase_select[d - 25] = 1 - d % 2;
+        end
+        core_start();
+        retire_delay = 8;
+        verify_delay = 4;
+        drain_delay = 44;
+        sta_delay_min = 8;
+        sta_delay_span = 0;
+        train_queue_max = 16;
+        workload_pass("");
+
+        // again with strict_confidence, written while the groups run on
+        workload_gap = 12;
+        cfg_write(8'h00, 16'h0007);
+        workload_pass("_strict");
+        workload_mode = 1'b0;
         drain_check("workload");
+        cfg_write(8'h00, 16'h0003);
         core_on = 1'b0;
         // latency, measured on one load and one verify
         teach(pc_of(3, 20), 0, 2);
@@ -2703,7 +2877,7 @@ module mrn_tb;
                 continue;
             end
             case ($urandom_range(3))
-                0: cfg_write(8'h00, 16'($urandom_range(3)));
+                0: cfg_write(8'h00, 16'($urandom_range(7)));
                 1: cfg_read(8'h01, response);
                 2: cfg_read(8'($urandom_range(5)), response);
                 default: cfg_write(8'h00, 16'h0003);
