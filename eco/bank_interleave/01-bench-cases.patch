--- a/tb/mrn_ref.sv
+++ b/tb/mrn_ref.sv
@@ -160,6 +160,7 @@
     int          unpredictable;
     int          trainings_written;
     int          trainings_dropped;
+    longint      lookups;         // lanes that read their bank in P1
 
     assign cfg_req_ready = ready_q & rst_n;
 
@@ -211,6 +212,7 @@
         unpredictable = 0;
         trainings_written = 0;
         trainings_dropped = 0;
+        lookups = 0;
         for (int b = 0; b < 4; b++)
             for (int r = 0; r < 32; r++)
                 record_unsure[b][r] = 1'b1;
@@ -569,6 +571,8 @@
                 row = lane_index[2][i][8:2];
                 lane_row[2][i] = predictor[bank][row] | {63'b0, stuck_predict[bank]};
                 lane_lost[2][i] = sweeping || busy;
+                if (lane_won[2][i] && !lane_lost[2][i])
+                    lookups++;
             end
         end
 
--- a/tb/mrn_tb.sv
+++ b/tb/mrn_tb.sv
@@ -1997,6 +1997,192 @@
         case_ok("train_enable_in_flight", prior);
         steps(6);
         test_hysteresis_decision();
+        test_random_pc();
+        test_straight_line();
+    endtask
+
+    // LOOKUPS PER GROUP
+    // Groups of eight ops, four of them loads, and no store, so every lane's store
+    // count is LOOKUP_SSN. Each entry that a lane can read holds that lane's tag at a
+    // distance below 64, so a lane shows a nonzero SSN at P5 exactly when it read its
+    // bank, and the lanes seen at the ports count the bank reads.
+    localparam logic [7:0] LOOKUP_SSN = 8'd200;
+
+    logic [31:0] lookup_pc [8];
+    logic [7:0]  lookup_loads;
+    longint      lookup_first;
+    longint      lookup_last;
+    longint      lookup_seen;
+    longint      lookup_lanes;
+
+    function automatic logic [7:0] four_loads();
+        logic [7:0] loads;
+        loads = '0;
+        while ($countones(loads) < 4)
+            loads[$urandom_range(7)] = 1'b1;
+        return loads;
+    endfunction
+
+    // One cycle, with a group when asked, counting the lanes of measured groups at P5
+    task automatic lookup_step(input bit present);
+        if (present) begin
+            rn_valid = 8'hFF;
+            rn_is_load = lookup_loads;
+            for (int k = 0; k < 8; k++)
+                rn_pc[k*32 +: 32] = lookup_pc[k];
+            rn_ssn = LOOKUP_SSN;
+        end
+        step();
+        if (cycle - 5 >= lookup_first && cycle - 5 <= lookup_last)
+            for (int i = 0; i < 4; i++) begin
+                if (rn_pred_valid[i])
+                    lookup_lanes++;
+                if (rn_pred_valid[i] && rn_pred_ssn[i*8 +: 8] != 8'd0)
+                    lookup_seen++;
+            end
+    endtask
+
+    // Measured groups are those presented from this cycle to lookup_last
+    task automatic lookup_start();
+        lookup_first = cycle;
+        lookup_last = cycle - 1;
+        lookup_seen = 0;
+        lookup_lanes = 0;
+        expect_true(!model.sweep_busy_at(model.cycle) && !model.bist_busy_at(model.cycle), "sweep or BIST running where lookups are counted");
+    endtask
+
+    // The model's bank reads against the lanes seen at the ports, then the figures
+    task automatic lookup_report(input string name, input longint groups, input longint reads_before, input bit rate);
+        longint counted;
+        for (int n = 0; n < 6; n++)
+            lookup_step(1'b0);
+        counted = model.lookups - reads_before;
+        $display("%s: %0d groups in %0d cycles, %0d bank reads in the model, %0d lanes hit at the ports",
+                 name, groups, lookup_last - lookup_first + 1, counted, lookup_seen);
+        expect_true(counted == lookup_seen, $sformatf("%s: %0d bank reads in the model, %0d lanes hit at the ports", name, counted, lookup_seen));
+        expect_true(lookup_lanes == 4 * groups && counted >= groups, $sformatf("%s: %0d lanes, %0d bank reads for %0d groups", name, lookup_lanes, counted, groups));
+        $display("FIGURE %s_lookups_per_group %0.2f", name, real'(counted) / real'(groups));
+        if (rate)
+            $display("FIGURE %s_groups_per_cycle %0.2f", name, real'(groups) / real'(lookup_last - lookup_first + 1));
+    endtask
+
+    // random_pc: uniformly random hash indexes. The partial tag of every PC is 0,
+    // which the swept predictor holds in every entry.
+    task automatic test_random_pc();
+        int prior;
+        longint reads_before;
+        logic [31:0] pc;
+        prior = errors;
+        rst_n = 1'b0;
+        steps(4);
+        rst_n = 1'b1;
+        wait_ready();
+        reads_before = model.lookups;
+        lookup_start();
+        for (int n = 0; n < 4096; n++) begin
+            lookup_loads = four_loads();
+            for (int k = 0; k < 8; k++) begin
+                pc = $urandom();
+                pc[21:14] = pc[29:22] ^ {6'b0, pc[31:30]};
+                lookup_pc[k] = pc;
+            end
+            lookup_last = cycle;
+            lookup_step(1'b1);
+        end
+        lookup_report("random", 4096, reads_before, 1'b0);
+        case_ok("random_pc", prior);
+    endtask
+
+    // straight_line: a loop body of 511 groups of consecutive instructions, from
+    // 8 KB below a 16 KB boundary to one group short of 8 KB above it, starting 12
+    // bytes into a 32-byte line, so groups also cross 2 KB boundaries. A full 16 KB
+    // body would give its first and last loads one entry. Load slots are fixed per
+    // group of the body, and the group across the 16 KB boundary has loads in its
+    // first and last slots, which can meet on one bank there. Every load is trained
+    // first, at a distance taken from its PC, with one message a cycle, and the body
+    // then runs 20 times at one group a cycle, with neither the sweep nor BIST running.
+    localparam int BODY_GROUPS = 511;
+    localparam logic [31:0] BODY_BOUNDARY = 32'h1234_4000;
+
+    logic [31:0] body_start;
+    logic [7:0]  body_loads [BODY_GROUPS];
+
+    function automatic logic [5:0] body_distance(input logic [31:0] pc);
+        return pc[7:2];
+    endfunction
+
+    task automatic body_group(input int g);
+        for (int k = 0; k < 8; k++)
+            lookup_pc[k] = body_start + 32'(g * 32 + k * 4);
+        lookup_loads = body_loads[g];
+    endtask
+
+    task automatic test_straight_line();
+        int prior;
+        longint reads_before;
+        longint sent [$];
+        int sent_group [$];
+        logic [9:0] message_rid [$];
+        logic [7:0] message_ssn [$];
+        bit indexes [logic [11:0]];
+        int lane;
+        int g;
+        prior = errors;
+        body_start = BODY_BOUNDARY - 32'd8192 + 32'd12;
+        for (int n = 0; n < BODY_GROUPS; n++) begin
+            body_group(n);
+            body_loads[n] = four_loads();
+            if (lookup_pc[0] < BODY_BOUNDARY && lookup_pc[7] >= BODY_BOUNDARY) begin
+                body_loads[n] = 8'h81;
+                while ($countones(body_loads[n]) < 4)
+                    body_loads[n][$urandom_range(6, 1)] = 1'b1;
+            end
+            lookup_loads = body_loads[n];
+            for (int k = 0; k < 8; k++)
+                if (body_loads[n][k]) begin
+                    expect_true(!indexes.exists(model.hash_index(lookup_pc[k])), "straight_line: two loads of the body share an entry");
+                    indexes[model.hash_index(lookup_pc[k])] = 1'b1;
+                end
+        end
+
+        // WARM-UP
+        lookup_start();
+        for (g = 0; g < BODY_GROUPS || sent.size() > 0 || message_rid.size() > 0; ) begin
+            if (message_rid.size() > 0)
+                train(message_rid.pop_front(), 1'b1, message_ssn.pop_front());
+            if (g < BODY_GROUPS && cycle % 4 == 0) begin
+                body_group(g);
+                sent.push_back(cycle);
+                sent_group.push_back(g);
+                g++;
+                lookup_step(1'b1);
+            end else begin
+                lookup_step(1'b0);
+            end
+            if (sent.size() > 0 && sent[0] + 5 == cycle) begin
+                void'(sent.pop_front());
+                body_group(sent_group.pop_front());
+                lane = 0;
+                for (int k = 0; k < 8; k++)
+                    if (lookup_loads[k]) begin
+                        message_rid.push_back(rn_pred_rid[lane*10 +: 10]);
+                        message_ssn.push_back(LOOKUP_SSN - 8'd1 - 8'(body_distance(lookup_pc[k])));
+                        lane++;
+                    end
+            end
+        end
+        steps(8);
+
+        // MEASURED PASSES
+        reads_before = model.lookups;
+        lookup_start();
+        for (int n = 0; n < 20 * BODY_GROUPS; n++) begin
+            body_group(n % BODY_GROUPS);
+            lookup_last = cycle;
+            lookup_step(1'b1);
+        end
+        lookup_report("straight_line", 20 * BODY_GROUPS, reads_before, 1'b1);
+        case_ok("straight_line", prior);
     endtask
 
     // FLUSH CASES
