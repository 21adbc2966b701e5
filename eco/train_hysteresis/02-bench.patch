--- a/tb/mrn_ref.sv
+++ b/tb/mrn_ref.sv
@@ -136,7 +136,7 @@
     logic [15:0] train_write_word_q;
 
     // CONFIGURATION
-    logic [2:0]  control;         // strict_confidence, train_enable, predict_enable
+    logic [3:0]  control;         // train_hysteresis, strict_confidence, train_enable, predict_enable
     logic        ready_q;
     logic        held_q;
     logic [31:0] held_request_q;
@@ -502,6 +502,9 @@
                 end else if (train_found[3] && row46[28] && distance[5:0] == row46[25:20]) begin
                     train_write_q = 1'b1;
                     train_write_word_q = {row46[19:12], row46[25:20], (row46[27:26] == 2'd3) ? 2'd3 : row46[27:26] + 2'd1};
+                end else if (train_found[3] && row46[28] && control[3] && row46[27:26] != 2'd0) begin
+                    train_write_q = 1'b1;
+                    train_write_word_q = {row46[19:12], row46[25:20], row46[27:26] - 2'd1};
                 end else if (train_found[3] && row46[28]) begin
                     train_write_q = 1'b1;
                     train_write_word_q = {row46[19:12], distance[5:0], 2'd0};
@@ -661,8 +664,8 @@
             case (held_request_q[23:16])
                 8'h00: begin
                     if (held_request_q[31])
-                        control = held_request_q[2:0];
-                    value = {15'b0, control};
+                        control = held_request_q[3:0];
+                    value = {14'b0, control};
                 end
                 8'h01: begin
                     value = {16'b0, !sweeping, idle[0]};
@@ -786,7 +789,7 @@
                     verify_valid[s][k] = 1'b0;
             train_write_q = 1'b0;
             rid_counter = '0;
-            control = 3'b011;
+            control = 4'b0011;
             // A BIST cut short leaves the macros in an unknown state
             if (bist_busy_at(cycle) || bist_busy_at(cycle + 1))
                 for (int b = 0; b < 4; b++)
--- a/tb/mrn_tb.sv
+++ b/tb/mrn_tb.sv
@@ -1996,6 +1996,7 @@
         cfg_write(8'h00, 16'h0003);
         case_ok("train_enable_in_flight", prior);
         steps(6);
+        test_hysteresis_decision();
     endtask
 
     // FLUSH CASES
@@ -2367,6 +2368,7 @@
         drain_check("alone_mid_traffic");
         core_on = 1'b0;
         case_ok("alone_mid_traffic", prior);
+        test_hysteresis_reset();
     endtask
 
     // Reset in each cycle of a packet transfer, with the request waiting through it
@@ -2488,9 +2490,9 @@
         cfg_write(8'h00, 16'h0002);
         cfg_read(8'h00, response);
         expect_true(response == 32'h2, $sformatf("CTRL reads %08h after writing 2", response));
-        cfg_write(8'h00, 16'hFFFC);
+        cfg_write(8'h00, 16'hFFF4);
         cfg_read(8'h00, response);
-        expect_true(response == 32'h4, $sformatf("CTRL reads %08h after writing FFFC", response));
+        expect_true(response == 32'h4, $sformatf("CTRL reads %08h after writing FFF4", response));
         cfg_write(8'h00, 16'h0007);
         do_reset(4);
         wait_ready();
@@ -2609,6 +2611,389 @@
         case_ok(name, prior);
     endtask
 
+    // TRAIN HYSTERESIS
+    // Entries are taught at distance 0 and read back by loads alone at SSN
+    // base + 2, one cycle after a group of two stores at base, so distance 0
+    // takes the second store and distance 1 the first. A wrong store is the
+    // one at the distance that the entry does not hold.
+    logic [31:0] hysteresis_pc [0:7];
+    logic [7:0]  hysteresis_base;
+    int          hysteresis_tag;
+
+    task automatic hysteresis_start();
+        hysteresis_base = 8'd150;
+        hysteresis_tag = 320;
+    endtask
+
+    // Distance 0 at a confidence from 0 to 3. Confidence 0 is a found 0
+    // message on a confidence 1 entry. Any remap on the way is freed.
+    task automatic hysteresis_teach(input logic [31:0] pc, input int confidence);
+        longint p0;
+        int rounds;
+        rounds = (confidence == 0) ? 2 : confidence;
+        for (int r = 0; r < rounds; r++) begin
+            slot_fill = 0;
+            load(pc);
+            p0 = cycle;
+            group_at(teach_ssn);
+            steps(4);
+            train(lane_rid(p0, 0), confidence > 0 || r == 0, teach_ssn - 8'd1);
+            if (lane_remap(p0, 0))
+                free(0, lane_tag(p0, 0));
+            step();
+            steps(5);
+        end
+    endtask
+
+    // Two stores, then the first count PCs four to a group. Load i is lane
+    // i % 4 of the group presented in p0 + i / 4.
+    task automatic hysteresis_read(input int count, output longint p0);
+        hysteresis_base += 8'd2;
+        hysteresis_tag = (hysteresis_tag >= 500) ? 320 : hysteresis_tag + 2;
+        slot_fill = 0;
+        store(hysteresis_tag); store(hysteresis_tag + 1);
+        group_at(hysteresis_base);
+        p0 = cycle;
+        for (int g = 0; g < count; g += 4) begin
+            slot_fill = 0;
+            for (int i = g; i < g + 4 && i < count; i++)
+                load(hysteresis_pc[i]);
+            group_at(hysteresis_base + 8'd2);
+        end
+        steps(5);
+    endtask
+
+    task automatic hysteresis_expect(input longint p0, input int i, input int distance, input int confidence, input bit strict, input string text);
+        longint p;
+        int lane;
+        bit confident;
+        p = p0 + i / 4;
+        lane = i % 4;
+        confident = strict ? confidence == 3 : confidence >= 2;
+        expect_true(lane_valid(p, lane) && lane_ssn(p, lane) == hysteresis_base + 8'd1 - 8'(distance) && lane_remap(p, lane) == confident
+                    && (!confident || lane_tag(p, lane) == 9'(hysteresis_tag + 1 - distance)),
+                    $sformatf("%s: load %0d expected distance %0d at confidence %0d (remap %0b), seen SSN %0d for %0d, remap %0b",
+                              text, i, distance, confidence, confident, lane_ssn(p, lane), hysteresis_base + 8'd1 - 8'(distance), lane_remap(p, lane)));
+    endtask
+
+    // One free per remap of the last read
+    task automatic hysteresis_free(input longint p0, input int count);
+        for (int i = 0; i < count; i++)
+            if (lane_remap(p0 + i / 4, i % 4))
+                free(i, lane_tag(p0 + i / 4, i % 4));
+        step();
+    endtask
+
+    // The interface's row for a load that hit, with a wrong store at distance d
+    task automatic hysteresis_next(input bit field, inout int distance, inout int confidence, input int d);
+        if (field && confidence != 0) begin
+            confidence--;
+        end else begin
+            distance = d;
+            confidence = 0;
+        end
+    endtask
+
+    // Every recorded confidence under both settings of the field and of
+    // strict_confidence. The load that hit at the taught confidence gets a
+    // wrong store, and the load that reads the result gets a second one.
+    task automatic test_hysteresis_decision();
+        int prior;
+        int n;
+        int distance;
+        int confidence;
+        longint p0;
+        logic [9:0] rid;
+        logic [7:0] first_base;
+        string name;
+        hysteresis_start();
+        n = 0;
+        for (int field = 0; field < 2; field++)
+            for (int strict = 0; strict < 2; strict++)
+                for (int recorded = 0; recorded < 4; recorded++) begin
+                    prior = errors;
+                    name = $sformatf("hysteresis_%0d_strict_%0d_confidence_%0d", field, strict, recorded);
+                    cfg_write(8'h00, 16'({field[0], strict[0], 2'b11}));
+                    hysteresis_pc[0] = pc_of(n % 8, 64 + n);
+                    hysteresis_teach(hysteresis_pc[0], recorded);
+                    distance = 0;
+                    confidence = recorded;
+                    hysteresis_read(1, p0);
+                    hysteresis_expect(p0, 0, distance, confidence, strict[0], name);
+                    rid = lane_rid(p0, 0);
+                    hysteresis_free(p0, 1);
+                    for (int k = 1; k <= 2; k++) begin
+                        train(rid, 1'b1, hysteresis_base + 8'(distance));
+                        step();
+                        steps(5);
+                        hysteresis_next(field[0], distance, confidence, 1 - distance);
+                        hysteresis_read(1, p0);
+                        hysteresis_expect(p0, 0, distance, confidence, strict[0], $sformatf("%s, wrong store %0d", name, k));
+                        rid = lane_rid(p0, 0);
+                        hysteresis_free(p0, 1);
+                    end
+                    steps(3);
+                    expect_true(model.tracker_used() == 0, $sformatf("%s: tracker not empty", name));
+                    case_ok(name, prior);
+                    n++;
+                end
+
+        // two loads read confidence 3, then two wrong stores in consecutive
+        // cycles: each decrements its own record, so the entry ends at 2
+        prior = errors;
+        cfg_write(8'h00, 16'h000B);
+        hysteresis_pc[0] = pc_of(3, 90);
+        hysteresis_teach(hysteresis_pc[0], 3);
+        hysteresis_read(1, p0);
+        hysteresis_expect(p0, 0, 0, 3, 1'b0, "hysteresis_two_messages first load");
+        rid = lane_rid(p0, 0);
+        hysteresis_free(p0, 1);
+        first_base = hysteresis_base;
+        hysteresis_read(1, p0);
+        hysteresis_expect(p0, 0, 0, 3, 1'b0, "hysteresis_two_messages second load");
+        hysteresis_free(p0, 1);
+        train(rid, 1'b1, first_base);
+        step();
+        train(lane_rid(p0, 0), 1'b1, hysteresis_base);
+        step();
+        steps(5);
+        hysteresis_read(1, p0);
+        hysteresis_expect(p0, 0, 0, 2, 1'b0, "hysteresis_two_messages");
+        hysteresis_free(p0, 1);
+        cfg_write(8'h00, 16'h000F);
+        hysteresis_read(1, p0);
+        hysteresis_expect(p0, 0, 0, 2, 1'b1, "hysteresis_two_messages, strict");
+        hysteresis_free(p0, 1);
+        steps(3);
+        expect_true(model.tracker_used() == 0, "hysteresis_two_messages: tracker not empty");
+        case_ok("hysteresis_two_messages", prior);
+
+        // train_enable 0 drops the message with the field set
+        prior = errors;
+        cfg_write(8'h00, 16'h000B);
+        hysteresis_pc[0] = pc_of(4, 91);
+        hysteresis_teach(hysteresis_pc[0], 2);
+        hysteresis_read(1, p0);
+        hysteresis_expect(p0, 0, 0, 2, 1'b0, "hysteresis_train_disabled");
+        rid = lane_rid(p0, 0);
+        hysteresis_free(p0, 1);
+        cfg_write(8'h00, 16'h0009);
+        train(rid, 1'b1, hysteresis_base);
+        step();
+        steps(5);
+        cfg_write(8'h00, 16'h000B);
+        hysteresis_read(1, p0);
+        hysteresis_expect(p0, 0, 0, 2, 1'b0, "hysteresis_train_disabled, after the message");
+        hysteresis_free(p0, 1);
+        steps(3);
+        expect_true(model.tracker_used() == 0, "hysteresis_train_disabled: tracker not empty");
+        cfg_write(8'h00, 16'h0003);
+        case_ok("hysteresis_train_disabled", prior);
+    endtask
+
+    task automatic test_hysteresis_register();
+        int prior;
+        logic [31:0] response;
+        prior = errors;
+        cfg_read(8'h00, response);
+        expect_true(response == 32'h3, $sformatf("CTRL reads %08h after reset, expected 3", response));
+        cfg_access({1'b1, 7'b0, 8'h00, 16'h0008}, response);
+        expect_true(response == 32'h8, $sformatf("CTRL write response %08h, expected 8", response));
+        cfg_read(8'h00, response);
+        expect_true(response == 32'h8, $sformatf("CTRL reads %08h after writing 8", response));
+        cfg_access({1'b1, 7'b0, 8'h00, 16'h000F}, response);
+        expect_true(response == 32'hF, $sformatf("CTRL write response %08h, expected F", response));
+        cfg_read(8'h00, response);
+        expect_true(response == 32'hF, $sformatf("CTRL reads %08h after writing F", response));
+        cfg_access({1'b1, 7'b0, 8'h00, 16'hFFF0}, response);
+        expect_true(response == 32'h0, $sformatf("CTRL write response %08h, expected 0", response));
+        cfg_read(8'h00, response);
+        expect_true(response == 32'h0, $sformatf("CTRL reads %08h after writing FFF0", response));
+        cfg_write(8'h00, 16'h000B);
+        cfg_write(8'h00, 16'h0007);
+        cfg_read(8'h00, response);
+        expect_true(response == 32'h7, $sformatf("CTRL reads %08h after writing B and then 7", response));
+        cfg_write(8'h00, 16'h0003);
+        case_ok("hysteresis_register", prior);
+    endtask
+
+    // A CTRL write accepted in c with one wrong-store message in every cycle
+    // from c-4 to c+3, each for its own entry at distance 0 and confidence 2.
+    // Messages presented from c-1 on, whose T3 falls in c+2 or later, take the
+    // written train_enable and train_hysteresis. The next request waits from
+    // c+1 with bit 3 of its data inverted, so a field taken from the port
+    // after the accept cycle shows.
+    task automatic test_hysteresis_in_flight(input logic [3:0] previous, input logic [3:0] written, input int set, input string name);
+        int prior;
+        logic [9:0] rid [0:7];
+        longint p0;
+        longint first;
+        longint c;
+        logic [7:0] ssn;
+        bit later;
+        bit enable;
+        bit field;
+        prior = errors;
+        hysteresis_start();
+        cfg_write(8'h00, 16'h0003);
+        for (int i = 0; i < 8; i++) begin
+            hysteresis_pc[i] = pc_of(i, 100 + set * 8 + i);
+            hysteresis_teach(hysteresis_pc[i], 2);
+        end
+        hysteresis_read(8, p0);
+        for (int i = 0; i < 8; i++) begin
+            hysteresis_expect(p0, i, 0, 2, 1'b0, name);
+            rid[i] = lane_rid(p0 + i / 4, i % 4);
+        end
+        hysteresis_free(p0, 8);
+        ssn = hysteresis_base;
+        cfg_write(8'h00, 16'(previous));
+        responses.delete();
+        accepted_cycles.delete();
+        first = cycle;
+        for (int n = 0; n < 8; n++) begin
+            if (n == 4) begin
+                cfg_req_valid = 1'b1;
+                cfg_req_data = {1'b1, 7'b0, 8'h00, 12'b0, written};
+            end else if (n == 5) begin
+                cfg_req_valid = 1'b1;
+                cfg_req_data = {1'b0, 7'b0, 8'h00, 12'b0, !written[3], 3'b0};
+            end
+            train(rid[n], 1'b1, ssn);
+            step();
+        end
+        steps(8);
+        if (accepted_cycles.size() != 2 || accepted_cycles[0] != first + 4 || accepted_cycles[1] != first + 7) begin
+            fail($sformatf("%s: CTRL write and read not accepted in cycles %0d and %0d", name, first + 4, first + 7));
+            c = first + 4;
+        end else begin
+            c = accepted_cycles[0];
+        end
+        expect_true(responses.size() == 2 && responses[0] == 32'(written) && responses[1] == 32'(written),
+                    $sformatf("%s: responses to the write of %0h and the read after it", name, written));
+        $display("note: CTRL %0h after %0h accepted in cycle %0d, messages presented from %0d to %0d", written, previous, c, first, first + 7);
+
+        // ENTRIES AFTER THE MESSAGES
+        cfg_write(8'h00, 16'h0003);
+        hysteresis_read(8, p0);
+        for (int i = 0; i < 8; i++) begin
+            later = first + i + 3 >= c + 2;
+            enable = later ? written[1] : previous[1];
+            field = later ? written[3] : previous[3];
+            hysteresis_expect(p0, i, (enable && !field) ? 1 : 0, !enable ? 2 : field ? 1 : 0, 1'b0,
+                              $sformatf("%s, message presented in c%0d", name, i - 4));
+        end
+        hysteresis_free(p0, 8);
+        steps(3);
+        expect_true(model.tracker_used() == 0, $sformatf("%s: tracker not empty", name));
+        case_ok(name, prior);
+    endtask
+
+    // BIST started with wrong-store messages whose T3 falls in the two cycles
+    // before BIST is busy and in its first two busy cycles, with the field
+    // set. The first write lands before the test, the others are dropped or
+    // lost, and every entry reads zero after it.
+    task automatic test_hysteresis_bist();
+        int prior;
+        logic [9:0] rid [0:3];
+        logic [31:0] response;
+        longint p0;
+        longint first;
+        logic [7:0] ssn;
+        int limit;
+        prior = errors;
+        hysteresis_start();
+        cfg_write(8'h00, 16'h000B);
+        for (int i = 0; i < 4; i++) begin
+            hysteresis_pc[i] = pc_of(4 + i, 124 + i);
+            hysteresis_teach(hysteresis_pc[i], 2);
+        end
+        hysteresis_read(4, p0);
+        for (int i = 0; i < 4; i++) begin
+            hysteresis_expect(p0, i, 0, 2, 1'b0, "hysteresis_bist");
+            rid[i] = lane_rid(p0, i);
+        end
+        hysteresis_free(p0, 4);
+        ssn = hysteresis_base;
+        accepted_cycles.delete();
+        first = cycle;
+        for (int n = 0; n < 4; n++) begin
+            if (n == 3) begin
+                cfg_req_valid = 1'b1;
+                cfg_req_data = {1'b1, 7'b0, 8'h02, 16'h0001};
+            end
+            train(rid[n], 1'b1, ssn);
+            step();
+        end
+        expect_true(accepted_cycles.size() == 1 && accepted_cycles[0] == first + 3, "hysteresis_bist: BIST start not accepted at once");
+        limit = 0;
+        do begin
+            steps(100);
+            cfg_read(8'h03, response);
+            limit++;
+        end while (response[1] !== 1'b1 && limit < 20);
+        expect_true(response[2:0] == 3'b010, $sformatf("hysteresis_bist: BIST_STATUS %0h", response[2:0]));
+        slot_fill = 0;
+        for (int i = 0; i < 4; i++)
+            load(hysteresis_pc[i]);
+        p0 = cycle;
+        group_at(8'd10);
+        steps(5);
+        for (int i = 0; i < 4; i++)
+            expect_true(lane_valid(p0, i) && lane_ssn(p0, i) == 8'd0 && !lane_remap(p0, i), $sformatf("hysteresis_bist: load %0d hit after BIST", i));
+        cfg_write(8'h00, 16'h0003);
+        case_ok("hysteresis_bist", prior);
+    endtask
+
+    // A wrong store on a confidence 2 entry
+    task automatic hysteresis_wrong_store(input int field, input string name);
+        longint p0;
+        logic [9:0] rid;
+        hysteresis_start();
+        hysteresis_pc[0] = pc_of(6, 92 + field);
+        hysteresis_teach(hysteresis_pc[0], 2);
+        hysteresis_read(1, p0);
+        hysteresis_expect(p0, 0, 0, 2, 1'b0, name);
+        rid = lane_rid(p0, 0);
+        hysteresis_free(p0, 1);
+        train(rid, 1'b1, hysteresis_base);
+        step();
+        steps(5);
+        hysteresis_read(1, p0);
+        hysteresis_expect(p0, 0, field ? 0 : 1, field ? 1 : 0, 1'b0, $sformatf("%s, after a wrong store", name));
+        hysteresis_free(p0, 1);
+        steps(3);
+        expect_true(model.tracker_used() == 0, $sformatf("%s: tracker not empty", name));
+    endtask
+
+    // Reset with the field set clears it, and a write in the first cycle
+    // after reset sets it. Each is read back and shown on a wrong store.
+    task automatic test_hysteresis_reset();
+        int prior;
+        logic [31:0] response;
+        prior = errors;
+        cfg_write(8'h00, 16'h000B);
+        do_reset(4);
+        wait_ready();
+        cfg_read(8'h00, response);
+        expect_true(response == 32'h3, $sformatf("CTRL reads %08h after a reset with train_hysteresis set, expected 3", response));
+        hysteresis_wrong_store(0, "hysteresis_reset");
+        case_ok("hysteresis_reset", prior);
+
+        prior = errors;
+        do_reset(4);
+        accepted_cycles.delete();
+        cfg_access({1'b1, 7'b0, 8'h00, 16'h000B}, response);
+        expect_true(accepted_cycles.size() == 1 && accepted_cycles[0] == reset_end, "CTRL write not accepted in the first cycle after reset");
+        expect_true(response == 32'hB, $sformatf("CTRL write response %08h in the first cycle after reset, expected B", response));
+        wait_ready();
+        cfg_read(8'h00, response);
+        expect_true(response == 32'hB, $sformatf("CTRL reads %08h after writing B in the first cycle after reset", response));
+        hysteresis_wrong_store(1, "hysteresis_first_cycle_write");
+        cfg_write(8'h00, 16'h0003);
+        case_ok("hysteresis_first_cycle_write", prior);
+    endtask
+
     task automatic test_config();
         int prior;
         logic [31:0] response;
@@ -2618,7 +3003,7 @@
         prior = errors;
         cfg_read(8'h00, response);
         expect_true(response == 32'h3, "CTRL reset value");
-        cfg_write(8'h00, 16'hFFF8);
+        cfg_write(8'h00, 16'hFFF0);
         cfg_read(8'h00, response);
         expect_true(response == 32'h0, "CTRL unlisted bits");
         cfg_write(8'h00, 16'h0003);
@@ -2642,6 +3027,10 @@
         test_ctrl_in_flight(3'b011, 3'b111, "strict_set_in_flight");
         test_ctrl_in_flight(3'b111, 3'b011, "strict_cleared_in_flight");
         test_ctrl_in_flight(3'b010, 3'b111, "strict_with_enable");
+        test_hysteresis_register();
+        test_hysteresis_in_flight(4'b0011, 4'b1011, 0, "hysteresis_set_in_flight");
+        test_hysteresis_in_flight(4'b1011, 4'b0011, 1, "hysteresis_cleared_in_flight");
+        test_hysteresis_in_flight(4'b0001, 4'b1011, 2, "hysteresis_with_train_enable");
 
         // back-to-back requests with the response side stalled
         prior = errors;
@@ -2669,7 +3058,7 @@
         core_start();
         p_group = 90; p_flush = 5; p_narrow = 5;
         steps(300);
-        for (int i = 0; i < 8; i++) begin
+        for (int i = 0; i < 16; i++) begin
             cfg_write(8'h00, 16'(i));
             steps(7 + i);
         end
@@ -2700,6 +3089,7 @@
         case_ok("bist_start_while_busy", prior);
         drain_check("config");
         core_on = 1'b0;
+        test_hysteresis_bist();
     endtask
 
     task automatic test_mbist();
@@ -2877,7 +3267,7 @@
                 continue;
             end
             case ($urandom_range(3))
-                0: cfg_write(8'h00, 16'($urandom_range(7)));
+                0: cfg_write(8'h00, 16'($urandom_range(15)));
                 1: cfg_read(8'h01, response);
                 2: cfg_read(8'($urandom_range(5)), response);
                 default: cfg_write(8'h00, 16'h0003);
