`timescale 1ns/1ps
module mrn_tb;

    localparam NARCH = 160;
    localparam NPHYS = 512;

    // CLOCK
    real period_ns;
    logic clk;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.176;
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // PORTS
    logic         rst_n;
    logic         scan_en;
    logic [15:0]  scan_in;
    logic [7:0]   rn_valid;
    logic [7:0]   rn_is_load;
    logic [7:0]   rn_is_store;
    logic [255:0] rn_pc;
    logic [71:0]  rn_store_tag;
    logic [7:0]   rn_ssn;
    logic         rn_flush;
    logic [1:0]   ls_sta_valid;
    logic [15:0]  ls_sta_ssn;
    logic [87:0]  ls_sta_addr;
    logic [3:0]   ls_sta_size;
    logic [2:0]   ls_vfy_valid;
    logic [23:0]  ls_vfy_ssn;
    logic [131:0] ls_vfy_addr;
    logic [5:0]   ls_vfy_size;
    logic         ls_trn_valid;
    logic [9:0]   ls_trn_rid;
    logic         ls_trn_found;
    logic [7:0]   ls_trn_ssn;
    logic [7:0]   rt_free_valid;
    logic [71:0]  rt_free_tag;
    logic         cfg_req_valid;
    logic [31:0]  cfg_req_data;
    logic         cfg_rsp_ready;
    logic         ldb_in_valid;
    logic [287:0] ldb_in_data;

    wire [15:0]   scan_out;
    wire [3:0]    rn_pred_valid;
    wire [3:0]    rn_pred_remap;
    wire [11:0]   rn_pred_slot;
    wire [35:0]   rn_pred_tag;
    wire [31:0]   rn_pred_ssn;
    wire [39:0]   rn_pred_rid;
    wire [2:0]    ls_vfy_done;
    wire [2:0]    ls_vfy_confirm;
    wire [7:0]    rt_free_keep;
    wire          cfg_req_ready;
    wire          cfg_rsp_valid;
    wire [31:0]   cfg_rsp_data;
    wire          ldb_out_valid;
    wire [287:0]  ldb_out_data;

    wire [3:0]    ref_pred_valid;
    wire [3:0]    ref_pred_remap;
    wire [11:0]   ref_pred_slot;
    wire [35:0]   ref_pred_tag;
    wire [31:0]   ref_pred_ssn;
    wire [39:0]   ref_pred_rid;
    wire [2:0]    ref_vfy_done;
    wire [2:0]    ref_vfy_confirm;
    wire [7:0]    ref_free_keep;
    wire          ref_req_ready;
    wire          ref_rsp_valid;
    wire [31:0]   ref_rsp_data;
    wire [31:0]   ref_rsp_mask;
    wire          ref_ldb_valid;
    wire [287:0]  ref_ldb_data;
    wire          ref_ldb_known;
    wire          ref_rsp_known;
    wire          ref_pred_known;

    mrn dut (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
        .rn_valid(rn_valid), .rn_is_load(rn_is_load), .rn_is_store(rn_is_store), .rn_pc(rn_pc),
        .rn_store_tag(rn_store_tag), .rn_ssn(rn_ssn), .rn_flush(rn_flush),
        .rn_pred_valid(rn_pred_valid), .rn_pred_remap(rn_pred_remap), .rn_pred_slot(rn_pred_slot),
        .rn_pred_tag(rn_pred_tag), .rn_pred_ssn(rn_pred_ssn), .rn_pred_rid(rn_pred_rid),
        .ls_sta_valid(ls_sta_valid), .ls_sta_ssn(ls_sta_ssn), .ls_sta_addr(ls_sta_addr), .ls_sta_size(ls_sta_size),
        .ls_vfy_valid(ls_vfy_valid), .ls_vfy_ssn(ls_vfy_ssn), .ls_vfy_addr(ls_vfy_addr), .ls_vfy_size(ls_vfy_size),
        .ls_vfy_done(ls_vfy_done), .ls_vfy_confirm(ls_vfy_confirm),
        .ls_trn_valid(ls_trn_valid), .ls_trn_rid(ls_trn_rid), .ls_trn_found(ls_trn_found), .ls_trn_ssn(ls_trn_ssn),
        .rt_free_valid(rt_free_valid), .rt_free_tag(rt_free_tag), .rt_free_keep(rt_free_keep),
        .cfg_req_valid(cfg_req_valid), .cfg_req_ready(cfg_req_ready), .cfg_req_data(cfg_req_data),
        .cfg_rsp_valid(cfg_rsp_valid), .cfg_rsp_ready(cfg_rsp_ready), .cfg_rsp_data(cfg_rsp_data),
        .ldb_in_valid(ldb_in_valid), .ldb_in_data(ldb_in_data), .ldb_out_valid(ldb_out_valid), .ldb_out_data(ldb_out_data)
    );

    mrn_ref model (
        .clk(clk), .rst_n(rst_n),
        .rn_valid(rn_valid), .rn_is_load(rn_is_load), .rn_is_store(rn_is_store), .rn_pc(rn_pc),
        .rn_store_tag(rn_store_tag), .rn_ssn(rn_ssn), .rn_flush(rn_flush),
        .rn_pred_valid(ref_pred_valid), .rn_pred_remap(ref_pred_remap), .rn_pred_slot(ref_pred_slot),
        .rn_pred_tag(ref_pred_tag), .rn_pred_ssn(ref_pred_ssn), .rn_pred_rid(ref_pred_rid),
        .ls_sta_valid(ls_sta_valid), .ls_sta_ssn(ls_sta_ssn), .ls_sta_addr(ls_sta_addr), .ls_sta_size(ls_sta_size),
        .ls_vfy_valid(ls_vfy_valid), .ls_vfy_ssn(ls_vfy_ssn), .ls_vfy_addr(ls_vfy_addr), .ls_vfy_size(ls_vfy_size),
        .ls_vfy_done(ref_vfy_done), .ls_vfy_confirm(ref_vfy_confirm),
        .ls_trn_valid(ls_trn_valid), .ls_trn_rid(ls_trn_rid), .ls_trn_found(ls_trn_found), .ls_trn_ssn(ls_trn_ssn),
        .rt_free_valid(rt_free_valid), .rt_free_tag(rt_free_tag), .rt_free_keep(ref_free_keep),
        .cfg_req_valid(cfg_req_valid), .cfg_req_ready(ref_req_ready), .cfg_req_data(cfg_req_data),
        .cfg_rsp_valid(ref_rsp_valid), .cfg_rsp_ready(cfg_rsp_ready), .cfg_rsp_data(ref_rsp_data), .cfg_rsp_mask(ref_rsp_mask),
        .cfg_rsp_known(ref_rsp_known),
        .ldb_in_valid(ldb_in_valid), .ldb_in_data(ldb_in_data), .ldb_out_valid(ref_ldb_valid), .ldb_out_data(ref_ldb_data),
        .ldb_out_known(ref_ldb_known), .pred_known(ref_pred_known)
    );

    // BENCH STATE
    string       test_name;
    int          seed;
    longint      cycle;
    int          errors;
    int          mismatches;
    int          failures;
    int          case_failures;
    bit          checking;
    bit          debug;
    int          trace_tag;
    int          traced_count;
    int          port_mismatches [string];
    longint      reset_end;

    // CHECKING
    task automatic fail(input string text);
        errors++;
        failures++;
        if (failures <= 20)
            $display("BENCH FAIL cycle %0d: %s", cycle, text);
    endtask

    task automatic check_port(input string name, input logic [287:0] seen, input logic [287:0] expected, input logic [287:0] mask);
        if (((seen ^ expected) & mask) !== 288'b0) begin
            mismatches++;
            errors++;
            port_mismatches[name]++;
            if (port_mismatches[name] <= 3)
                $display("BENCH FAIL cycle %0d: %s expected %0h seen %0h", cycle, name, expected & mask, seen & mask);
            if (port_mismatches[name] <= 3 && debug && name == "rn_pred_remap")
                $display("  debug: tracker entries used %0d (model), cycle %0d", model.tracker_used(), cycle);
            if (port_mismatches[name] <= 3 && debug)
                $display("  debug: cfg valid %b/%b data %h/%h mask %h ready %b/%b", cfg_rsp_valid, ref_rsp_valid, cfg_rsp_data, ref_rsp_data, ref_rsp_mask, cfg_req_ready, ref_req_ready);
        end
    endtask

    task automatic compare();
        if (!checking)
            return;
        check_port("rn_pred_valid", rn_pred_valid, ref_pred_valid, '1);
        // the second reset cycle may show the first one's lane fields
        if (ref_pred_known) begin
            check_port("rn_pred_remap", rn_pred_remap, ref_pred_remap, '1);
            check_port("rn_pred_slot", rn_pred_slot, ref_pred_slot, '1);
            check_port("rn_pred_tag", rn_pred_tag, ref_pred_tag, '1);
            check_port("rn_pred_ssn", rn_pred_ssn, ref_pred_ssn, '1);
            check_port("rn_pred_rid", rn_pred_rid, ref_pred_rid, '1);
        end
        check_port("ls_vfy_done", ls_vfy_done, ref_vfy_done, '1);
        check_port("ls_vfy_confirm", ls_vfy_confirm, ref_vfy_confirm, '1);
        check_port("rt_free_keep", rt_free_keep, ref_free_keep, '1);
        check_port("cfg_req_ready", cfg_req_ready, ref_req_ready, '1);
        check_port("cfg_rsp_valid", cfg_rsp_valid, ref_rsp_valid, '1);
        if (ref_rsp_valid)
            check_port("cfg_rsp_data", cfg_rsp_data, ref_rsp_data, {256'b0, ref_rsp_mask});
        else if (ref_rsp_known)
            check_port("cfg_rsp_data_while_invalid", cfg_rsp_data, ref_rsp_data, {256'b0, ref_rsp_mask});
        check_port("ldb_out_valid", ldb_out_valid, ref_ldb_valid, '1);
        if (ref_ldb_known)
            check_port("ldb_out_data", ldb_out_data, ref_ldb_data, '1);
        if (model.unpredictable != 0) begin
            fail("reference model reached a state it cannot predict");
            model.unpredictable = 0;
        end
    endtask

    // HISTORY OF OUTPUTS, by cycle
    logic [3:0]   hist_valid [0:255];
    logic [3:0]   hist_remap [0:255];
    logic [35:0]  hist_tag [0:255];
    logic [31:0]  hist_ssn [0:255];
    logic [39:0]  hist_rid [0:255];
    logic [2:0]   hist_done [0:255];
    logic [2:0]   hist_confirm [0:255];
    logic [7:0]   hist_keep [0:255];

    function automatic logic lane_remap(input longint p0, input int lane);
        return hist_valid[(p0 + 5) % 256][lane] && hist_remap[(p0 + 5) % 256][lane];
    endfunction

    function automatic logic [8:0] lane_tag(input longint p0, input int lane);
        return hist_tag[(p0 + 5) % 256][lane*9 +: 9];
    endfunction

    function automatic logic [7:0] lane_ssn(input longint p0, input int lane);
        return hist_ssn[(p0 + 5) % 256][lane*8 +: 8];
    endfunction

    function automatic logic [9:0] lane_rid(input longint p0, input int lane);
        return hist_rid[(p0 + 5) % 256][lane*10 +: 10];
    endfunction

    function automatic logic lane_valid(input longint p0, input int lane);
        return hist_valid[(p0 + 5) % 256][lane];
    endfunction

    // INPUT DEFAULTS
    task automatic clear_inputs();
        rn_valid = '0;
        rn_is_load = '0;
        rn_is_store = '0;
        rn_pc = '0;
        rn_store_tag = '0;
        rn_flush = 1'b0;
        ls_sta_valid = '0;
        ls_sta_ssn = '0;
        ls_sta_addr = '0;
        ls_sta_size = '0;
        ls_vfy_valid = '0;
        ls_vfy_ssn = '0;
        ls_vfy_addr = '0;
        ls_vfy_size = '0;
        ls_trn_valid = 1'b0;
        ls_trn_rid = '0;
        ls_trn_found = 1'b0;
        ls_trn_ssn = '0;
        rt_free_valid = '0;
        rt_free_tag = '0;
        ldb_in_valid = 1'b0;
    endtask

    // CONFIGURATION CHANNEL
    int          rsp_stall_percent;
    logic [31:0] responses [$];
    longint      accepted_cycles [$];
    bit          cfg_busy;

    // CORE MODEL: RENAME, RETIRE AND THE LOAD-STORE UNIT
    class Op;
        int          kind;          // 1 load, 2 store, 3 other
        longint      seq;
        int          arch;
        int          mapping;
        int          old_mapping;
        logic [31:0] pc;
        logic [43:0] addr;
        logic [1:0]  size;
        logic [7:0]  ssn;           // a store's SSN, a load's store count
        int          tag;
        int          own;
        longint      p0;
        bit          done;
        bit          predicted;
        bit          remapped;
        bit          has_rid;
        logic [9:0]  rid;
        logic [7:0]  predicted_ssn;
        longint      ready_at;
        bit          squashed;
        bit          retired;
        longint      drain_at;
        int          distance;
        bit          store_at_verify;
    endclass

    class Group;
        longint p0;
        Op      loads [$];
    endclass

    class Message;
        logic [9:0] rid;
        bit         found;
        logic [7:0] ssn;
        Op          load;
    endclass

    int          map_tag [int];
    int          map_own [int];
    int          arch_map [NARCH];
    int          live [NPHYS];
    int          named [NPHYS];         // mappings not yet sent as frees, in rename's own view
    int          free_list [$];
    int          next_mapping;
    longint      next_seq;
    logic [7:0]  next_ssn;
    Op           rob [$];
    Op           store_queue [$];
    Op           sta_queue [2][$];
    Op           verify_queue [$];
    Op           execute_queue [$];
    Group        pending [$];
    Message      train_queue [$];
    int          free_queue [$];
    int          free_sent [$];
    int          keep_expected [$];
    bit          keep_bit [$];
    longint      keep_cycle;
    Op           verify_flight [0:2][0:7];
    longint      verify_sent_at [0:2][0:7];
    int          stores_in_flight;
    int          stores_max;
    int          lost_verifies;

    // knobs
    bit          core_on;
    bit          workload_mode;
    int          p_group;
    int          p_flush;
    int          p_narrow;
    int          sta_delay_min;
    int          sta_delay_span;
    int          verify_delay;
    int          retire_delay;
    int          drain_delay;
    int          overwrite_left;
    bit          core_stop_groups;
    int          train_queue_max;

    // statistics
    longint      stat_cycles;
    longint      stat_predictions;
    longint      stat_remaps;
    longint      stat_verifies;
    longint      stat_confirms;
    longint      stat_replays;
    longint      stat_trainings;
    longint      stat_flushes;
    longint      stat_frees;
    int          replays_by_distance [0:255];
    int          remaps_by_distance [0:255];
    int          correct_replays;
    int          aliased_replays;
    int          lsu_ordering_replays;
    int          lsu_drained_replays;
    int          narrow_loads;
    bit          measuring;

    // workload pattern
    logic [31:0] pc_pool [0:31];
    int          pc_distance [0:31];
    logic [43:0] address_pool [0:15];
    int          workload_k;
    longint      store_serial;

    function automatic logic [31:0] make_pc(input int bank, input int row, input int entry, input logic [7:0] ptag);
        logic [11:0] index;
        logic [31:0] pc;
        index = {bank[2:0], row[6:0], entry[1:0]};
        pc = '0;
        pc[21:14] = ptag;
        pc[13:2] = index ^ {4'b0, ptag};
        return pc;
    endfunction

    task automatic core_reset();
        map_tag.delete();
        map_own.delete();
        free_list.delete();
        rob.delete();
        store_queue.delete();
        sta_queue[0].delete();
        sta_queue[1].delete();
        verify_queue.delete();
        execute_queue.delete();
        pending.delete();
        train_queue.delete();
        free_queue.delete();
        free_sent.delete();
        keep_expected.delete();
        keep_bit.delete();
        for (int k = 0; k < 3; k++)
            for (int j = 0; j < 8; j++)
                verify_flight[k][j] = null;
        for (int r = 0; r < NPHYS; r++)
            live[r] = 0;
        for (int r = 0; r < NPHYS; r++)
            named[r] = 0;
        next_mapping = 0;
        for (int a = 0; a < NARCH; a++) begin
            map_tag[next_mapping] = a;
            map_own[next_mapping] = -1;
            arch_map[a] = next_mapping;
            live[a] = 1;
            named[a] = 1;
            next_mapping++;
        end
        for (int r = NARCH; r < NPHYS; r++)
            free_list.push_back(r);
        next_ssn = '0;
        stores_in_flight = 0;
        overwrite_left = 0;
    endtask

    function automatic int new_mapping(input int tag);
        named[tag]++;
        map_tag[next_mapping] = tag;
        map_own[next_mapping] = -1;
        next_mapping++;
        return next_mapping - 1;
    endfunction

    // Interface rule: rename never presents a store whose data register has no
    // live mapping, from the register's last free until it is allocated again
    task automatic rename_rule_store(input int tag);
        if (named[tag] <= 0)
            fail($sformatf("rename presents a store on register %0d, which has no live mapping", tag));
    endtask

    // A mapping's free sends its tag and, for a remapped load, the load's own register
    task automatic free_mapping(input int id);
        free_queue.push_back(map_tag[id]);
        named[map_tag[id]]--;
        if (map_own[id] >= 0) begin
            free_queue.push_back(map_own[id]);
            named[map_own[id]]--;
        end
        map_tag.delete(id);
        map_own.delete(id);
    endtask

    function automatic Op youngest_store(input Op load, input logic [7:0] ssn);
        for (int i = store_queue.size() - 1; i >= 0; i--)
            if (store_queue[i].seq < load.seq && store_queue[i].ssn == ssn)
                return store_queue[i];
        return null;
    endfunction

    function automatic Op forwarding_store(input Op load);
        for (int i = store_queue.size() - 1; i >= 0; i--)
            if (store_queue[i].seq < load.seq && store_queue[i].addr == load.addr)
                return store_queue[i];
        return null;
    endfunction

    task automatic queue_training(input Op load, input bit found, input logic [7:0] ssn);
        Message m;
        if (!load.has_rid)
            return;
        m = new();
        m.rid = load.rid;
        m.found = found;
        m.ssn = ssn;
        m.load = load;
        if (train_queue.size() < train_queue_max)
            train_queue.push_back(m);
    endtask

    // Load-store unit's answer to a verified load, with its own rules
    task automatic lsu_decide(input Op load, input bit confirm, input bit predicted_in_queue);
        Op actual;
        Op predicted;
        bit ok;
        bit between;
        bit aliased;
        actual = forwarding_store(load);
        predicted = youngest_store(load, load.predicted_ssn);
        between = 1'b0;
        if (predicted != null)
            for (int i = 0; i < store_queue.size(); i++)
                if (store_queue[i].seq > predicted.seq && store_queue[i].seq < load.seq && store_queue[i].addr == load.addr)
                    between = 1'b1;
        ok = confirm && predicted_in_queue && !between;
        if (confirm && !predicted_in_queue)
            lsu_drained_replays++;
        if (confirm && predicted_in_queue && between)
            lsu_ordering_replays++;
        if (confirm)
            stat_confirms++;
        if (!ok) begin
            stat_replays++;
            if (measuring)
                replays_by_distance[load.distance]++;
            if (actual != null && actual == predicted && load.size == 2'b11 && actual.size == 2'b11 && predicted_in_queue && !between) begin
                // store s+64 taking the table entry first is the table's stated limit
                aliased = 1'b0;
                foreach (store_queue[i])
                    if (store_queue[i].seq > predicted.seq && store_queue[i].ssn == predicted.ssn + 8'd64 && store_queue[i].done)
                        aliased = 1'b1;
                if (aliased)
                    aliased_replays++;
                else
                    correct_replays++;
            end
            if (confirm && !predicted_in_queue)
                queue_training(load, 1'b0, 8'd0);
            else if (actual != null && load.size == 2'b11 && actual.size == 2'b11)
                queue_training(load, 1'b1, actual.ssn);
            else
                queue_training(load, 1'b0, 8'd0);
        end
        load.done = 1'b1;
    endtask

    task automatic lsu_execute(input Op load);
        Op actual;
        actual = forwarding_store(load);
        if (actual != null)
            queue_training(load, load.size == 2'b11 && actual.size == 2'b11, actual.ssn);
        load.done = 1'b1;
    endtask

    // OBSERVE: outputs of the cycle that has just begun
    task automatic core_observe();
        Group g;
        Op op;
        int lanes;
        int tag;
        if (!core_on)
            return;

        // predictions
        while (pending.size() > 0 && pending[0].p0 < cycle - 5) begin
            g = pending.pop_front();
            foreach (g.loads[i]) begin
                g.loads[i].predicted = 1'b1;
                g.loads[i].ready_at = cycle;
                execute_queue.push_back(g.loads[i]);
            end
        end
        if (pending.size() > 0 && pending[0].p0 == cycle - 5) begin
            g = pending.pop_front();
            lanes = 0;
            for (int i = 0; i < 4; i++)
                if (rn_pred_valid[i])
                    lanes++;
            if (lanes != g.loads.size())
                fail($sformatf("group of cycle %0d: %0d lanes, %0d loads", g.p0, lanes, g.loads.size()));
            for (int i = 0; i < g.loads.size() && i < 4; i++) begin
                op = g.loads[i];
                op.predicted = 1'b1;
                op.has_rid = 1'b1;
                op.rid = rn_pred_rid[i*10 +: 10];
                op.predicted_ssn = rn_pred_ssn[i*8 +: 8];
                op.distance = (op.ssn - 8'd1 - op.predicted_ssn) & 8'hff;
                if (debug && measuring && cycle % 37 == 0)
                    $display("debug %0d lane %0d pc %h c %0d pred %0d remap %b tag %0d live %0d k %0d", cycle, i, op.pc, op.ssn, rn_pred_ssn[i*8 +: 8], rn_pred_remap[i], rn_pred_tag[i*9 +: 9], live[rn_pred_tag[i*9 +: 9]], workload_k);
                if (measuring)
                    stat_predictions++;
                if (rn_pred_valid[i] && rn_pred_remap[i]) begin
                    tag = rn_pred_tag[i*9 +: 9];
                    if (live[tag] <= 0)
                        fail($sformatf("load remapped onto register %0d, which rename holds free", tag));
                    op.remapped = 1'b1;
                    map_own[op.mapping] = map_tag[op.mapping];
                    map_tag[op.mapping] = tag;
                    named[tag]++;
                    live[tag]++;
                    if (tag == trace_tag)
                        $display("trace %0d: remap of load %0d onto %0d lane %0d, live %0d, model count %0d, flush %b valid %b remap %b", cycle, op.seq, tag, i, live[tag], model.tracker_count_of(tag), rn_flush, rn_pred_valid, rn_pred_remap);
                    op.ready_at = cycle + verify_delay;
                    verify_queue.push_back(op);
                    if (measuring) begin
                        stat_remaps++;
                        remaps_by_distance[op.distance]++;
                    end
                end else begin
                    op.ready_at = cycle + 1;
                    execute_queue.push_back(op);
                end
            end
        end

        // keep answers of the frees sent two cycles ago
        if (keep_cycle == cycle && keep_expected.size() > 0) begin
            for (int j = 0; j < keep_expected.size(); j++) begin
                tag = keep_expected[j];
                if (rt_free_keep[j] !== keep_bit[j])
                    fail($sformatf("free of %0d: keep %0b, rename expected %0b", tag, rt_free_keep[j], keep_bit[j]));
                if (!rt_free_keep[j]) begin
                    if (live[tag] != 0)
                        fail($sformatf("register %0d returned while %0d mappings remain", tag, live[tag]));
                    else
                        free_list.push_back(tag);
                end
            end
            keep_expected.delete();
            keep_bit.delete();
        end

        // F1 of the frees sent last cycle, after this cycle's references
        if (free_sent.size() > 0) begin
            foreach (free_sent[j]) begin
                live[free_sent[j]]--;
                if (free_sent[j] == trace_tag)
                    $display("trace %0d: free of %0d in F1, live %0d", cycle, trace_tag, live[trace_tag]);
                if (live[free_sent[j]] < 0)
                    fail($sformatf("free of register %0d, which has no mapping", free_sent[j]));
                keep_expected.push_back(free_sent[j]);
                keep_bit.push_back(live[free_sent[j]] > 0);
            end
            keep_cycle = cycle + 1;
            free_sent.delete();
        end

        // verify answers
        for (int k = 0; k < 3; k++) begin
            if (ls_vfy_done[k]) begin
                op = verify_flight[k][(cycle - 4) % 8];
                if (op == null || verify_sent_at[k][(cycle - 4) % 8] != cycle - 4) begin
                    fail($sformatf("verify answer on pipe %0d with no request", k));
                end else begin
                    verify_flight[k][(cycle - 4) % 8] = null;
                    if (measuring)
                        stat_verifies++;
                    if (!op.squashed)
                        lsu_decide(op, ls_vfy_confirm[k], op.store_at_verify);
                end
            end
        end

        // unremapped loads execute
        while (execute_queue.size() > 0 && execute_queue[0].ready_at <= cycle) begin
            op = execute_queue.pop_front();
            if (!op.squashed)
                lsu_execute(op);
        end

        // retire in order
        for (int n = 0; n < 8 && rob.size() > 0 && free_queue.size() < 24; n++) begin
            op = rob[0];
            if (!op.done || cycle < op.p0 + retire_delay)
                break;
            void'(rob.pop_front());
            op.retired = 1'b1;
            if (op.kind == 2) begin
                stores_in_flight--;
                op.drain_at = cycle + drain_delay;
            end else begin
                free_mapping(op.old_mapping);
            end
        end

        // store queue drain
        while (store_queue.size() > 0 && store_queue[0].retired && store_queue[0].drain_at <= cycle)
            void'(store_queue.pop_front());
    endtask

    // RENAME OF ONE GROUP
    int          spec_kind [8];
    int          spec_arch [8];
    int          spec_pc_index [8];
    logic [43:0] spec_addr [8];
    logic [1:0]  spec_size [8];
    int          spec_count;

    task automatic random_group();
        int loads;
        int stores;
        int kind;
        spec_count = 0;
        loads = 0;
        stores = 0;
        if ($urandom_range(99) >= p_group)
            return;
        for (int k = 0; k < 8; k++) begin
            kind = $urandom_range(9);
            if (kind < 4 && loads < 4) begin
                spec_kind[k] = 1;
                loads++;
            end else if (kind < 6 && stores < 2) begin
                spec_kind[k] = 2;
                stores++;
            end else if (kind < 8) begin
                spec_kind[k] = 3;
            end else begin
                spec_kind[k] = 0;
            end
            spec_arch[k] = $urandom_range(47);
            spec_pc_index[k] = $urandom_range(31);
            spec_addr[k] = address_pool[$urandom_range(15)];
            spec_size[k] = ($urandom_range(99) < p_narrow) ? 2'($urandom_range(2)) : 2'b11;
        end
        spec_count = 8;
    endtask

    // Workload: two other ops make the store data, two stores, four loads in
    // four banks. Loads 0 and 1 read store 0 of the group k back, load 2 its
    // store 1, and load 3 misses.
    task automatic workload_group();
        longint g;
        g = store_serial / 2;
        spec_count = 6;
        spec_kind[0] = 2;
        spec_arch[0] = 40 + ((g + 79) % 80);
        spec_kind[1] = 2;
        spec_arch[1] = 40 + ((g + 78) % 80);
        spec_size[0] = 2'b11;
        spec_size[1] = 2'b11;
        spec_addr[0] = 44'h100_0000 + (store_serial * 8);
        spec_addr[1] = 44'h100_0000 + ((store_serial + 1) * 8);
        for (int i = 0; i < 4; i++) begin
            spec_kind[2 + i] = 1;
            spec_arch[2 + i] = (i == 3) ? 40 + (g % 80) : (g * 3 + i) % 32;
            spec_size[2 + i] = 2'b11;
        end
        store_serial += 2;
    endtask

    int          workload_select;
    int          workload_gap;

    function automatic int workload_distance(input int lane);
        if (lane == 3)
            return -1;
        return 2 * workload_k + 1 - workload_select;
    endfunction

    function automatic logic [31:0] workload_pc(input int lane);
        // lanes in banks 0, 2, 4 and 6, rows by distance, so a new phase trains new entries
        return make_pc(lane * 2, (workload_k * 4 + lane) % 128, workload_select * 2 + (lane & 1), 8'(8'h40 + workload_k));
    endfunction

    task automatic core_rename();
        Group g;
        Op op;
        Op target;
        int needed;
        int stores;
        int prior;
        int slot;
        logic [7:0] base;
        int d;
        if (!core_on)
            return;
        if (overwrite_left > 0) begin
            spec_count = 8;
            for (int k = 0; k < 8; k++) begin
                spec_kind[k] = 3;
                spec_arch[k] = (NARCH - overwrite_left + k) % NARCH;
            end
            if (free_list.size() < 8)
                return;
            overwrite_left -= 8;
            if (overwrite_left < 0)
                overwrite_left = 0;
        end else if (core_stop_groups) begin
            return;
        end else if (workload_mode) begin
            if (cycle % workload_gap != 0)
                return;
            workload_group();
        end else begin
            random_group();
        end
        if (spec_count == 0)
            return;

        needed = 0;
        stores = 0;
        for (int k = 0; k < spec_count; k++) begin
            if (spec_kind[k] == 1 || spec_kind[k] == 3)
                needed++;
            if (spec_kind[k] == 2)
                stores++;
        end
        if (free_list.size() < needed + 8 || stores_in_flight + stores > 128 || store_queue.size() + stores > 128 || rob.size() > 400) begin
            if (workload_mode)
                store_serial -= 2;
            return;
        end

        g = new();
        g.p0 = cycle;
        base = next_ssn;
        prior = 0;
        rn_ssn = base;
        for (int k = 0; k < spec_count; k++) begin
            if (spec_kind[k] == 0)
                continue;
            op = new();
            op.kind = spec_kind[k];
            op.seq = next_seq++;
            op.p0 = cycle;
            op.arch = spec_arch[k];
            rn_valid[k] = 1'b1;
            if (op.kind == 2) begin
                op.ssn = next_ssn;
                next_ssn++;
                op.tag = map_tag[arch_map[op.arch]];
                rename_rule_store(op.tag);
                op.addr = spec_addr[k];
                op.size = spec_size[k];
                op.done = 1'b0;
                rn_is_store[k] = 1'b1;
                rn_store_tag[k*9 +: 9] = op.tag;
                store_queue.push_back(op);
                op.ready_at = cycle + sta_delay_min + $urandom_range(sta_delay_span);
                sta_queue[op.ssn[0]].push_back(op);
                stores_in_flight++;
                if (stores_in_flight > stores_max)
                    stores_max = stores_in_flight;
                if (stores_in_flight > 128)
                    fail($sformatf("%0d stores in flight", stores_in_flight));
                prior++;
            end else begin
                op.own = free_list.pop_front();
                if (live[op.own] != 0)
                    fail($sformatf("rename handed out register %0d while %0d mappings remain", op.own, live[op.own]));
                live[op.own] = 1;
                if (op.own == trace_tag)
                    $display("trace %0d: %0d allocated to op %0d kind %0d", cycle, trace_tag, op.seq, op.kind);
                op.mapping = new_mapping(op.own);
                op.old_mapping = arch_map[op.arch];
                arch_map[op.arch] = op.mapping;
                if (op.kind == 3) begin
                    op.done = 1'b1;
                end else begin
                    op.ssn = base + prior[7:0];
                    rn_is_load[k] = 1'b1;
                    if (workload_mode) begin
                        slot = g.loads.size();
                        op.pc = workload_pc(slot);
                        d = workload_distance(slot);
                    end else begin
                        op.pc = pc_pool[spec_pc_index[k]];
                        d = pc_distance[spec_pc_index[k]];
                    end
                    rn_pc[k*32 +: 32] = op.pc;
                    target = null;
                    if (d >= 0)
                        target = youngest_store(op, op.ssn - 8'd1 - d[7:0]);
                    if (target != null)
                        op.addr = target.addr;
                    else if (workload_mode)
                        op.addr = 44'h800_0000 + op.seq * 8;
                    else
                        op.addr = spec_addr[k];
                    op.size = workload_mode ? 2'b11 : spec_size[k];
                    if (op.size != 2'b11)
                        narrow_loads++;
                    if (g.loads.size() < 4)
                        g.loads.push_back(op);
                end
            end
            rob.push_back(op);
        end
        if (g.loads.size() > 0)
            pending.push_back(g);
    endtask

    // FLUSH: squash from a random point of the youngest ops
    task automatic core_flush();
        int point;
        Op op;
        logic [7:0] restore;
        if (rob.size() < 2)
            return;
        point = rob.size() - 1 - $urandom_range(rob.size() > 24 ? 23 : rob.size() - 1);
        restore = next_ssn;
        for (int i = rob.size() - 1; i >= point; i--) begin
            op = rob[i];
            if (op.kind == 2) begin
                restore = op.ssn;
                stores_in_flight--;
            end
        end
        for (int i = rob.size() - 1; i >= point; i--) begin
            op = rob[i];
            op.squashed = 1'b1;
            if (op.kind != 2) begin
                arch_map[op.arch] = op.old_mapping;
                free_mapping(op.mapping);
            end
        end
        while (rob.size() > point)
            void'(rob.pop_back());
        for (int i = store_queue.size() - 1; i >= 0; i--)
            if (store_queue[i].squashed)
                store_queue.delete(i);
        for (int p = 0; p < 2; p++)
            for (int i = sta_queue[p].size() - 1; i >= 0; i--)
                if (sta_queue[p][i].squashed)
                    sta_queue[p].delete(i);
        for (int i = verify_queue.size() - 1; i >= 0; i--)
            if (verify_queue[i].squashed)
                verify_queue.delete(i);
        for (int i = train_queue.size() - 1; i >= 0; i--)
            if (train_queue[i].load.squashed)
                train_queue.delete(i);
        // groups still in P1 to P4 are discarded, so their surviving loads go unpredicted
        foreach (pending[i]) begin
            foreach (pending[i].loads[j])
                if (!pending[i].loads[j].squashed) begin
                    pending[i].loads[j].predicted = 1'b1;
                    pending[i].loads[j].ready_at = cycle + 1;
                    execute_queue.push_back(pending[i].loads[j]);
                end
        end
        pending.delete();
        next_ssn = restore;
        rn_flush = 1'b1;
        rn_ssn = restore;
        stat_flushes++;
    endtask

    // DRIVE: the load-store unit's ports and the frees
    task automatic core_drive();
        Op op;
        Message m;
        int used;
        int tag;
        if (!core_on)
            return;
        for (int p = 0; p < 2; p++) begin
            if (sta_queue[p].size() > 0 && sta_queue[p][0].ready_at <= cycle) begin
                op = sta_queue[p].pop_front();
                ls_sta_valid[p] = 1'b1;
                ls_sta_ssn[p*8 +: 8] = op.ssn;
                ls_sta_addr[p*44 +: 44] = op.addr;
                ls_sta_size[p*2 +: 2] = op.size;
                op.done = 1'b1;
            end
        end
        for (int k = 0; k < 3; k++) begin
            if (verify_queue.size() > 0 && verify_queue[0].ready_at <= cycle && verify_flight[k][cycle % 8] == null) begin
                op = verify_queue.pop_front();
                ls_vfy_valid[k] = 1'b1;
                ls_vfy_ssn[k*8 +: 8] = op.predicted_ssn;
                ls_vfy_addr[k*44 +: 44] = op.addr;
                ls_vfy_size[k*2 +: 2] = op.size;
                verify_flight[k][cycle % 8] = op;
                op.store_at_verify = youngest_store(op, op.predicted_ssn) != null;
                verify_sent_at[k][cycle % 8] = cycle;
            end
        end
        while (train_queue.size() > 0) begin
            m = train_queue.pop_front();
            // a message far behind the record counter or on an unknown record is left out
            if (model.record_unsure[m.rid[1:0]][m.rid[6:2]])
                continue;
            ls_trn_valid = 1'b1;
            ls_trn_rid = m.rid;
            ls_trn_found = m.found;
            ls_trn_ssn = m.ssn;
            stat_trainings++;
            break;
        end
        used = 0;
        while (free_queue.size() > 0 && used < 8) begin
            tag = free_queue.pop_front();
            rt_free_valid[used] = 1'b1;
            rt_free_tag[used*9 +: 9] = tag;
            free_sent.push_back(tag);
            used++;
            if (measuring)
                stat_frees++;
        end
    endtask

    // Count of each tracked register against the outstanding remaps
    task automatic check_counts();
        for (int e = 0; e < model.TRACKER_DEPTH; e++) begin
            if (model.tracker_valid[e] && model.tracker_count[e] != live[model.tracker_tag[e]] - 1)
                fail($sformatf("tracker count of %0d is %0d, rename holds %0d remaps", model.tracker_tag[e], model.tracker_count[e], live[model.tracker_tag[e]] - 1));
        end
    endtask

    // ONE CYCLE
    bit          bus_random;
    int          bus_beats_in;
    int          bus_beats_out;

    // The cycle's work runs in one process, so that its code exists once
    bit          step_go;
    bit          reset_seen_high;

    // A unit reset loses the predictions and answers in flight; the core waits it out
    task automatic core_unit_reset();
        foreach (pending[i])
            foreach (pending[i].loads[j]) begin
                pending[i].loads[j].predicted = 1'b1;
                pending[i].loads[j].ready_at = cycle + 1;
                execute_queue.push_back(pending[i].loads[j]);
            end
        pending.delete();
        for (int k = 0; k < 3; k++)
            for (int j = 0; j < 8; j++)
                if (verify_flight[k][j] != null) begin
                    verify_flight[k][j].done = 1'b1;
                    verify_flight[k][j] = null;
                    lost_verifies++;
                end
    endtask

    task automatic step();
        step_go = 1'b1;
        wait (step_go == 1'b0);
    endtask

    task automatic cycle_work();
        bit taken;
        if (core_on && !rst_n)
            core_unit_reset();
        if (core_on && rst_n) begin
            if (!rn_flush && rn_valid == 8'b0) begin
                if (!core_stop_groups && !workload_mode && overwrite_left == 0 && $urandom_range(999) < p_flush)
                    core_flush();
                else
                    core_rename();
            end
            core_drive();
        end
        if (bus_random && !ldb_in_valid && $urandom_range(3) == 0) begin
            ldb_in_valid = 1'b1;
            for (int w = 0; w < 9; w++)
                ldb_in_data[w*32 +: 32] = $urandom();
        end
        if (rsp_stall_percent > 0)
            cfg_rsp_ready = $urandom_range(99) >= rsp_stall_percent;
        #(0.05);
        if (debug && rst_n && !reset_seen_high)
            $display("debug: first cycle after reset %0d", cycle);
        reset_seen_high = rst_n;
        compare();
        if (ldb_in_valid && rst_n)
            bus_beats_in++;
        taken = cfg_req_valid && cfg_req_ready;
        if (cfg_rsp_valid && cfg_rsp_ready)
            responses.push_back(cfg_rsp_data);
        @(posedge clk);
        #(0.1);
        cycle++;
        if (cycle != model.cycle)
            fail("bench and model cycle counts differ");
        if (taken) begin
            cfg_req_valid = 1'b0;
            accepted_cycles.push_back(cycle - 1);
        end
        if (ldb_out_valid === 1'b1)
            bus_beats_out++;
        hist_valid[cycle % 256] = rn_pred_valid;
        hist_remap[cycle % 256] = rn_pred_remap;
        hist_tag[cycle % 256] = rn_pred_tag;
        hist_ssn[cycle % 256] = rn_pred_ssn;
        hist_rid[cycle % 256] = rn_pred_rid;
        hist_done[cycle % 256] = ls_vfy_done;
        hist_confirm[cycle % 256] = ls_vfy_confirm;
        hist_keep[cycle % 256] = rt_free_keep;
        if (measuring)
            stat_cycles++;
        clear_inputs();
        if (trace_tag >= 0 && model.tracker_count_of(trace_tag) != traced_count) begin
            traced_count = model.tracker_count_of(trace_tag);
            $display("trace %0d: model count of %0d now %0d, frees in F1 %b", cycle, trace_tag, traced_count, model.free_valid_q);
        end
        if (core_on && rst_n) begin
            if (cycle % 4 == 0)
                check_counts();
            core_observe();
        end
    endtask

    initial begin
        step_go = 1'b0;
        forever begin
            wait (step_go == 1'b1);
            cycle_work();
            step_go = 1'b0;
        end
    end

    task automatic steps(input int n);
        for (int i = 0; i < n; i++)
            step();
    endtask

    // CONFIGURATION ACCESS, waiting for the response
    task automatic cfg_access(input logic [31:0] request, output logic [31:0] response);
        int limit;
        responses.delete();
        cfg_req_valid = 1'b1;
        cfg_req_data = request;
        limit = 0;
        while (responses.size() == 0 && limit < 200) begin
            step();
            limit++;
        end
        if (responses.size() == 0) begin
            fail($sformatf("no response to request %08h", request));
            response = 'x;
        end else begin
            response = responses.pop_front();
        end
    endtask

    task automatic cfg_write(input logic [7:0] address, input logic [15:0] data);
        logic [31:0] response;
        cfg_access({1'b1, 7'b0, address, data}, response);
    endtask

    task automatic cfg_read(input logic [7:0] address, output logic [31:0] response);
        cfg_access({1'b0, 7'b0, address, 16'b0}, response);
    endtask

    // Polls STATUS until a bit is set; gives the cycles waited
    task automatic wait_status(input int bit_index, input int limit, output int waited, output bit seen);
        logic [31:0] response;
        longint start;
        start = cycle;
        seen = 1'b0;
        while (cycle - start < limit) begin
            cfg_read(8'h01, response);
            if (response[bit_index] === 1'b1) begin
                seen = 1'b1;
                break;
            end
        end
        waited = cycle - start;
    endtask

    task automatic wait_ready();
        int waited;
        bit seen;
        wait_status(1, 400, waited, seen);
        if (!seen)
            fail("STATUS.ready never rose after reset");
    endtask

    // RESET
    task automatic do_reset(input int length);
        rst_n = 1'b0;
        for (int i = 0; i < length; i++)
            step();
        rst_n = 1'b1;
        reset_end = cycle;
    endtask

    task automatic start_unit();
        clear_inputs();
        cfg_req_valid = 1'b0;
        cfg_req_data = '0;
        cfg_rsp_ready = 1'b1;
        do_reset(1);
        checking = 1'b1;
        do_reset(4);
        wait_ready();
    endtask

    // DIRECTED STIMULUS HELPERS
    int          slot_fill;

    task automatic load(input logic [31:0] pc);
        rn_valid[slot_fill] = 1'b1;
        rn_is_load[slot_fill] = 1'b1;
        rn_pc[slot_fill*32 +: 32] = pc;
        slot_fill++;
    endtask

    task automatic store(input int tag);
        rn_valid[slot_fill] = 1'b1;
        rn_is_store[slot_fill] = 1'b1;
        rn_store_tag[slot_fill*9 +: 9] = tag;
        slot_fill++;
    endtask

    task automatic other();
        rn_valid[slot_fill] = 1'b1;
        slot_fill++;
    endtask

    task automatic group_at(input logic [7:0] ssn);
        rn_ssn = ssn;
        slot_fill = 0;
        step();
    endtask

    task automatic free(input int slot, input int tag);
        rt_free_valid[slot] = 1'b1;
        rt_free_tag[slot*9 +: 9] = tag;
    endtask

    task automatic sta(input logic [7:0] ssn, input logic [43:0] addr, input logic [1:0] size);
        ls_sta_valid[ssn[0]] = 1'b1;
        ls_sta_ssn[ssn[0]*8 +: 8] = ssn;
        ls_sta_addr[ssn[0]*44 +: 44] = addr;
        ls_sta_size[ssn[0]*2 +: 2] = size;
    endtask

    task automatic sta_pipe(input int pipe, input logic [7:0] ssn, input logic [43:0] addr, input logic [1:0] size);
        ls_sta_valid[pipe] = 1'b1;
        ls_sta_ssn[pipe*8 +: 8] = ssn;
        ls_sta_addr[pipe*44 +: 44] = addr;
        ls_sta_size[pipe*2 +: 2] = size;
    endtask

    task automatic verify(input int pipe, input logic [7:0] ssn, input logic [43:0] addr, input logic [1:0] size);
        ls_vfy_valid[pipe] = 1'b1;
        ls_vfy_ssn[pipe*8 +: 8] = ssn;
        ls_vfy_addr[pipe*44 +: 44] = addr;
        ls_vfy_size[pipe*2 +: 2] = size;
    endtask

    task automatic train(input logic [9:0] rid, input bit found, input logic [7:0] ssn);
        ls_trn_valid = 1'b1;
        ls_trn_rid = rid;
        ls_trn_found = found;
        ls_trn_ssn = ssn;
    endtask

    // The answer of a verify presented in cycle t
    function automatic logic answer_confirm(input longint t, input int pipe);
        return hist_done[(t + 4) % 256][pipe] && hist_confirm[(t + 4) % 256][pipe];
    endfunction

    task automatic expect_true(input bit condition, input string text);
        if (!condition)
            fail(text);
    endtask

    int          case_marks [string];

    task automatic case_ok(input string name, input int errors_before);
        string ports;
        ports = "";
        foreach (port_mismatches[port])
            if (!case_marks.exists(port) || case_marks[port] != port_mismatches[port])
                ports = {ports, " ", port};
        foreach (port_mismatches[port])
            case_marks[port] = port_mismatches[port];
        if (errors - failures == errors_before - case_failures && failures == case_failures && errors == errors_before)
            $display("CASE %s ok", name);
        else
            $display("CASE %s FAILED (ports:%s; bench checks failed %0d)", name, ports, failures - case_failures);
        case_failures = failures;
    endtask

    // Trains a PC to distance d with confidence 2, using a store count base
    logic [7:0] teach_ssn;

    task automatic teach(input logic [31:0] pc, input int d, input int rounds);
        longint p0;
        logic [9:0] rid;
        for (int r = 0; r < rounds; r++) begin
            slot_fill = 0;
            load(pc);
            p0 = cycle;
            group_at(teach_ssn);
            steps(4);
            rid = lane_rid(p0, 0);
            train(rid, 1'b1, teach_ssn - 8'd1 - d[7:0]);
            steps(6);
        end
    endtask

    // DIRECTED CASES
    // DRAIN AND IDLE CHECK AT THE END OF A TEST
    task automatic drain_check(input string name);
        int limit;
        int waited;
        bit seen;
        core_stop_groups = 1'b1;
        limit = 0;
        while ((rob.size() > 0 || free_queue.size() > 0 || train_queue.size() > 0 || verify_queue.size() > 0) && limit < 3000) begin
            step();
            limit++;
        end
        overwrite_left = NARCH;
        limit = 0;
        while ((overwrite_left > 0 || rob.size() > 0 || free_queue.size() > 0 || free_sent.size() > 0 || keep_expected.size() > 0) && limit < 3000) begin
            step();
            limit++;
        end
        steps(8);
        wait_status(0, 400, waited, seen);
        if (!seen)
            fail($sformatf("%s: STATUS.idle did not rise after the drain", name));
        for (int r = 0; r < NPHYS; r++)
            if (live[r] > 1)
                fail($sformatf("%s: register %0d still has %0d mappings after the overwrite", name, r, live[r]));
        if (model.tracker_used() != 0)
            fail($sformatf("%s: tracker holds %0d entries after the drain", name, model.tracker_used()));
        core_stop_groups = 1'b0;
    endtask

    task automatic core_start();
        core_reset();
        core_on = 1'b1;
        core_stop_groups = 1'b0;
    endtask

    // Standard directed PCs: bank, row, entry, tag
    function automatic logic [31:0] pc_of(input int bank, input int row);
        return make_pc(bank, row, row % 4, 8'(8'h80 + row));
    endfunction

    // ring_sweep: every group, first stores at even and then at odd SSNs, reads, at distances 63 and 62, the two ring entries that its own
    // stores overwrite, so a write into any other entry in the 32 groups before shows
    task automatic ring_sweep();
        int prior;
        logic [31:0] far;
        logic [31:0] near;
        logic [7:0] base;
        logic [7:0] group_base [$];
        logic [7:0] seen_base;
        int checked;
        prior = errors;
        far = pc_of(2, 40);
        near = pc_of(3, 40);
        teach(far, 63, 2);
        teach(near, 62, 2);
        base = 8'd0;
        checked = 0;
        for (int n = 0; n < 300; n++) begin
            slot_fill = 0;
            // one group of a single store halfway turns the first stores' SSNs odd
            if (n < 290) begin
                load(far);
                load(near);
                store(256 + base % 128);
                if (n != 145)
                    store(256 + (base + 1) % 128);
                group_base.push_back(base);
            end
            group_at(base);
            if (n < 290)
                base += (n == 145) ? 1 : 2;

            // the group now at P5, and the frees of its remaps as rename frees the loads' mappings
            if (n >= 4 && group_base.size() > 0) begin
                seen_base = group_base.pop_front();
                if (n >= 36) begin
                    checked++;
                    expect_true(rn_pred_valid[1:0] == 2'b11 && rn_pred_remap[1:0] == 2'b11
                                && rn_pred_tag[8:0] == 9'(256 + (seen_base - 8'd64) % 128)
                                && rn_pred_tag[17:9] == 9'(256 + (seen_base - 8'd63) % 128),
                                $sformatf("ring_sweep group at SSN %0d did not remap onto stores %0d and %0d", seen_base, 8'(seen_base - 8'd64), 8'(seen_base - 8'd63)));
                end
            end
            for (int i = 0; i < 2; i++)
                if (rn_pred_valid[i] && rn_pred_remap[i])
                    free(i, rn_pred_tag[i*9 +: 9]);
        end
        step();
        steps(4);
        expect_true(checked == 258 && model.tracker_used() == 0, "ring_sweep did not check every group or left tracker entries");
        case_ok("ring_sweep", prior);
    endtask

    // tracker_churn: groups of four loads onto up to four tags, new and tracked, with frees
    // in every slot, while the tracker fills to all 48 entries and is opened again, so that
    // entries are allocated into holes across the whole table
    task automatic tracker_churn();
        int prior;
        logic [31:0] churn_pc [4];
        int holders [$];
        int recent [$];
        int order [8];
        int swap;
        int pick;
        int used_max;
        int tag;
        logic [7:0] base;
        prior = errors;
        for (int b = 0; b < 4; b++) begin
            churn_pc[b] = pc_of(4 + b, 60 + b);
            teach(churn_pc[b], (b < 2) ? b : b + 2, 2);
        end
        base = 8'd0;
        used_max = 0;
        for (int n = 0; n < 800; n++) begin
            // 40 cycles without frees fill the tracker, then 40 with frees open holes
            if ((n / 40) % 2 == 1 && model.tracker_used() > 24 + $urandom_range(16)) begin
                for (int j = 0; j < 8; j++)
                    if (holders.size() > 0 && $urandom_range(2) != 0) begin
                        pick = $urandom_range(holders.size() - 1);
                        free(j, holders[pick]);
                        holders.delete(pick);
                    end
            end
            // While filling, two groups of stores alone, then two groups whose loads at
            // distances 0, 1, 4 and 5 take both own stores and both of a store group, so
            // two groups in a row bring four new tags each. Otherwise groups in any order.
            slot_fill = 0;
            if ((n / 40) % 2 == 0) begin
                for (int j = 0; j < 2; j++) begin
                    do
                        tag = 320 + $urandom_range(127);
                    while (model.tracker_find(9'(tag)) >= 0 || tag inside {recent});
                    recent.push_back(tag);
                    if (recent.size() > 16)
                        void'(recent.pop_front());
                    store(tag);
                end
                pick = ($urandom_range(3) == 0) ? $urandom_range(1, 3) : 4;
                if (n % 4 >= 2)
                    for (int b = 0; b < pick; b++)
                        load(churn_pc[b]);
                group_at(base);
                base += 2;
            end else if ($urandom_range(9) < 8) begin
                order = '{1, 1, 2, 2, 2, 2, 3, 0};
                for (int k = 7; k > 0; k--) begin
                    pick = $urandom_range(k);
                    swap = order[k];
                    order[k] = order[pick];
                    order[pick] = swap;
                end
                for (int k = 0; k < 8; k++)
                    case (order[k])
                        1: store(320 + $urandom_range(127));
                        2: load(churn_pc[$urandom_range(3)]);
                        3: other();
                        default: slot_fill++;
                    endcase
                group_at(base);
                base += 2;
            end else begin
                step();
            end
            for (int i = 0; i < 4; i++)
                if (rn_pred_valid[i] && rn_pred_remap[i])
                    holders.push_back(rn_pred_tag[i*9 +: 9]);
            if (model.tracker_used() > used_max)
                used_max = model.tracker_used();
        end
        for (int n = 0; n < 6; n++) begin
            step();
            for (int i = 0; i < 4; i++)
                if (rn_pred_valid[i] && rn_pred_remap[i])
                    holders.push_back(rn_pred_tag[i*9 +: 9]);
        end
        while (holders.size() > 0) begin
            for (int j = 0; j < 8 && holders.size() > 0; j++)
                free(j, holders.pop_front());
            step();
        end
        steps(4);
        $display("note: tracker_churn held up to %0d of %0d entries", used_max, model.TRACKER_DEPTH);
        expect_true(used_max == 48 && model.tracker_used() == 0, "tracker_churn did not fill the tracker or left entries");
        case_ok("tracker_churn", prior);
    endtask

    // TRACKER CASES
    task automatic test_tracker();
        int prior;
        longint p0;
        longint t;
        logic [31:0] pa, pb, pc, pd;
        // two_loads_one_store: one store read by two loads of one group (DR-1)
        prior = errors;
        pa = pc_of(0, 1); pb = pc_of(1, 1); pc = pc_of(2, 1); pd = pc_of(3, 1);
        teach(pa, 0, 2); teach(pb, 0, 2); teach(pc, 0, 2); teach(pd, 0, 2);
        slot_fill = 0;
        store(37); load(pa); load(pb);
        p0 = cycle;
        group_at(8'd50);
        steps(6);
        expect_true(lane_remap(p0, 0) && lane_remap(p0, 1) && lane_tag(p0, 0) == 37 && lane_tag(p0, 1) == 37, "two loads not remapped onto 37");
        expect_true(model.tracker_count_of(9'd37) == 2, "count of 37 is not 2");
        case_ok("two_loads_one_store", prior);

        // frees_spread: base and two remaps freed over three cycles
        prior = errors;
        free(0, 37); t = cycle; step();
        steps(3);
        free(0, 37); step();
        steps(3);
        free(0, 37); step();
        steps(3);
        expect_true(hist_keep[(t + 2) % 256][0] == 1'b1 && hist_keep[(t + 6) % 256][0] == 1'b1 && hist_keep[(t + 10) % 256][0] == 1'b0, "spread frees of 37 not kept, kept, returned");
        case_ok("frees_spread", prior);

        // four_loads_one_store and several frees of one tag in one cycle
        prior = errors;
        slot_fill = 0;
        store(38); load(pa); load(pb); load(pc); load(pd);
        p0 = cycle;
        group_at(8'd60);
        steps(6);
        expect_true(lane_remap(p0, 0) && lane_remap(p0, 1) && lane_remap(p0, 2) && lane_remap(p0, 3), "four loads not remapped");
        expect_true(model.tracker_count_of(9'd38) == 4, "count of 38 is not 4");
        case_ok("four_loads_one_store", prior);
        prior = errors;
        for (int j = 0; j < 5; j++)
            free(j, 38);
        t = cycle;
        step();
        steps(3);
        expect_true(hist_keep[(t + 2) % 256][4:0] == 5'b01111, "five frees of 38 in one cycle not kept 4 times");
        case_ok("frees_one_cycle", prior);

        // two_stores_one_register: lanes on both stores of one register
        prior = errors;
        teach(pc_of(4, 2), 1, 2);
        slot_fill = 0;
        store(39); store(39); load(pc_of(4, 2)); load(pa);
        p0 = cycle;
        group_at(8'd70);
        steps(6);
        expect_true(lane_remap(p0, 0) && lane_remap(p0, 1) && model.tracker_count_of(9'd39) == 2, "two stores of 39 not counted twice");
        free(0, 39); free(1, 39); free(2, 39);
        step(); steps(3);
        case_ok("two_stores_one_register", prior);

        // free_after_p4: a free in F1 in the P4 cycle, and in each of the two cycles after
        prior = errors;
        for (int offset = 0; offset < 3; offset++) begin
            slot_fill = 0;
            store(41 + offset); load(pa);
            p0 = cycle;
            group_at(8'd80 + offset);
            steps(2 + offset);
            free(0, 41 + offset);
            step();
            steps(6);
            if (offset == 0)
                expect_true(!lane_remap(p0, 0), "free in the P4 cycle did not stop the remap");
            else
                expect_true(lane_remap(p0, 0) && hist_keep[(p0 + 5 + offset) % 256][0] == 1'b1, "free after P4 not kept");
            if (offset != 0) begin
                free(0, 41 + offset); step(); steps(3);
            end
        end
        case_ok("free_after_p4", prior);

        // bank_conflict: a later lane on a taken bank has hit 0 and still gets a record
        prior = errors;
        teach(pc_of(0, 3), 0, 2);
        slot_fill = 0;
        store(45); load(pa); load(pc_of(0, 3));
        p0 = cycle;
        group_at(8'd90);
        steps(6);
        expect_true(lane_remap(p0, 0) && lane_valid(p0, 1) && !lane_remap(p0, 1) && lane_ssn(p0, 1) == 0 && lane_tag(p0, 1) == 0, "later lane on a taken bank");
        free(0, 45); free(1, 45); step(); steps(3);
        case_ok("bank_conflict", prior);

        // invalidated_store: a free while the store is in P2 leaves its ring entry invalid
        prior = errors;
        teach(pc_of(5, 4), 0, 2);
        slot_fill = 0;
        store(46);
        p0 = cycle;
        group_at(8'd100);
        free(0, 46);
        slot_fill = 0;
        load(pc_of(5, 4));
        group_at(8'd101);
        steps(6);
        expect_true(!lane_remap(p0 + 1, 0), "load remapped onto an invalidated store");
        slot_fill = 0;
        store(47);
        p0 = cycle;
        group_at(8'd102);
        slot_fill = 0;
        load(pc_of(5, 4));
        group_at(8'd103);
        steps(6);
        expect_true(lane_remap(p0 + 1, 0) && lane_tag(p0 + 1, 0) == 47, "ring read of a live store not remapped");
        free(0, 47); step(); steps(3);
        case_ok("invalidated_store", prior);

        // free_then_store: the pipeline model's counterexample edge, driven legally. The
        // register's last free is at F0 in t, keep 0 arrives in t+2 and rename allocates it
        // again there, and its store comes in t+3 with a load bypassed onto it and a load
        // predicted onto the register's older store, whose ring entry the free invalidated.
        prior = errors;
        named[260] = 1;
        slot_fill = 0;
        store(260);
        rename_rule_store(260);
        group_at(8'd110);
        steps(6);
        free(0, 260);
        named[260]--;
        t = cycle;
        step();
        step();
        expect_true(hist_keep[(t + 2) % 256][0] == 1'b0, "last free of 260 kept");
        named[260]++;
        slot_fill = 0;
        other();
        group_at(8'd111);
        slot_fill = 0;
        store(260);
        rename_rule_store(260);
        load(pa);
        load(pc_of(4, 2));
        p0 = cycle;
        group_at(8'd111);
        steps(6);
        expect_true(p0 == t + 3, "store not presented in the cycle after the allocation");
        expect_true(lane_remap(p0, 0) && lane_tag(p0, 0) == 260 && lane_ssn(p0, 0) == 8'd111, "load not bypassed onto the store of the reallocated register");
        expect_true(lane_valid(p0, 1) && !lane_remap(p0, 1) && lane_ssn(p0, 1) == 8'd110 && lane_tag(p0, 1) == 0, "load remapped onto the freed register's older store");
        expect_true(model.tracker_count_of(9'd260) == 1, "count of 260 is not 1");
        named[260]++;
        // frees of the load's mapping, then of the allocation: kept once, then returned
        free(0, 260);
        free(1, 260);
        named[260] -= 2;
        t = cycle;
        step();
        steps(3);
        expect_true(hist_keep[(t + 2) % 256][1:0] == 2'b01, "frees of 260 not kept, then returned");
        expect_true(model.tracker_used() == 0, "tracker not empty after free_then_store");
        case_ok("free_then_store", prior);

        // room_8 and room_7: fill the tracker to 40 of its 48 entries with groups of two tags
        prior = errors;
        teach(pc_of(6, 5), 1, 2);
        teach(pc_of(7, 5), 1, 2);
        for (int n = 0; n < 20; n++) begin
            slot_fill = 0;
            store(100 + 2 * n); store(101 + 2 * n); load(pa); load(pb); load(pc_of(6, 5)); load(pc_of(7, 5));
            group_at(8'(2 * n));
            steps(3);
        end
        steps(4);
        expect_true(model.tracker_used() == 40, $sformatf("tracker holds %0d entries, not 40", model.tracker_used()));
        slot_fill = 0;
        store(140); store(141); load(pa); load(pb); load(pc_of(6, 5)); load(pc_of(7, 5));
        p0 = cycle;
        group_at(8'd40);
        steps(7);
        expect_true(lane_remap(p0, 0) && model.tracker_used() == 42, "group with 8 free entries not remapped");
        // release one entry (two references and nothing else), leaving 7 free
        free(0, 100); free(1, 100); step(); steps(3);
        slot_fill = 0;
        store(142); store(143); load(pa); load(pb);
        p0 = cycle;
        group_at(8'd42);
        steps(7);
        expect_true(model.tracker_used() == 41 && !lane_remap(p0, 0) && !lane_remap(p0, 1), "group with 7 free entries remapped");
        case_ok("room_7", prior);
        free(0, 101); free(1, 101); step(); steps(3);
        slot_fill = 0;
        store(144); store(145); load(pa); load(pb);
        p0 = cycle;
        group_at(8'd44);
        steps(7);
        expect_true(lane_remap(p0, 0) && lane_remap(p0, 1), "group with 8 free entries after release not remapped");
        case_ok("room_8", prior);
        for (int n = 0; n < 46; n++) begin
            for (int j = 0; j < 8; j++)
                free(j, 100 + n);
            step();
        end
        steps(4);

        // tracker_reuse: the same tags again, while every entry still holds its old tag
        prior = errors;
        for (int n = 0; n < 20; n++) begin
            slot_fill = 0;
            store(100 + 2 * n); store(101 + 2 * n); load(pa); load(pb); load(pc_of(6, 5)); load(pc_of(7, 5));
            group_at(8'(2 * n));
        end
        steps(6);
        expect_true(model.tracker_used() == 40, $sformatf("reused tags hold %0d entries, not 40", model.tracker_used()));
        for (int n = 0; n < 40; n++) begin
            free(0, 100 + n);
            free(1, 100 + n);
            free(2, 100 + n);
            t = cycle;
            step();
            steps(2);
            expect_true(hist_keep[(t + 2) % 256][2:0] == 3'b011, $sformatf("reused tag %0d not kept twice", 100 + n));
        end
        steps(4);
        case_ok("tracker_reuse", prior);
        expect_true(model.tracker_used() == 0, "tracker not empty after the room cases");

        ring_sweep();
        tracker_churn();

        // remapped_load_register with the core model: stores read registers of remapped loads
        prior = errors;
        core_start();
        p_group = 90; p_flush = 0; p_narrow = 0;
        steps(600);
        drain_check("remapped_load_register");
        case_ok("remapped_load_register", prior);
        core_on = 1'b0;
    endtask

    // VERIFY CASES
    task automatic test_verify();
        int prior;
        longint t;
        longint p0;
        logic [43:0] a;
        a = 44'h0AB_CDE0;

        // ordering_replay (DR-2): stores 40 and 41 to A, load trained at distance 1
        prior = errors;
        teach(pc_of(1, 6), 1, 2);
        slot_fill = 0;
        store(80); store(81); load(pc_of(1, 6));
        p0 = cycle;
        group_at(8'd40);
        sta(8'd40, a, 2'b11);
        step();
        sta(8'd41, a, 2'b11);
        step();
        steps(3);
        expect_true(lane_remap(p0, 0) && lane_ssn(p0, 0) == 8'd40 && lane_tag(p0, 0) == 80, "load not remapped onto store 40");
        verify(0, 8'd40, a, 2'b11);
        t = cycle;
        step();
        steps(4);
        expect_true(answer_confirm(t, 0), "unit did not confirm store 40");
        // the load-store model's ordering check: store 41 lies between and overlaps, so replay
        begin
            bit between;
            between = (8'd41 > 8'd40) && (8'd41 < 8'd42);
            expect_true(between, "ordering check missed store 41");
            train(lane_rid(p0, 0), 1'b1, 8'd41);
            step();
            steps(5);
        end
        slot_fill = 0;
        load(pc_of(1, 6));
        p0 = cycle;
        group_at(8'd42);
        steps(6);
        expect_true(lane_ssn(p0, 0) == 8'd41 && !lane_remap(p0, 0), "retrained load does not predict store 41 at confidence 0");
        free(0, 80); free(1, 81); step(); steps(3);
        case_ok("ordering_replay", prior);

        // epoch_128 and epoch_192 (DR-3): stores s+64, s+128, s+192 at the same address
        prior = errors;
        sta(8'd10, a, 2'b11);
        step();
        verify(0, 8'd10, a, 2'b11); t = cycle; step(); steps(4);
        expect_true(answer_confirm(t, 0), "verify of 10 after its write did not confirm");
        for (int s = 11; s <= 10 + 192; s += 2) begin
            sta(8'(s), (s == 138 || s == 202 || s == 74) ? a : 44'h5000 + s * 8, 2'b11);
            sta(8'(s + 1), (s + 1 == 138 || s + 1 == 202 || s + 1 == 74) ? a : 44'h5000 + (s + 1) * 8, 2'b11);
            step();
            if (s + 1 == 74 || s == 73) begin
                verify(1, 8'd10, a, 2'b11); t = cycle; step(); steps(4);
                expect_true(!answer_confirm(t, 1), "verify of 10 confirmed after store 74");
            end
            if (s + 1 == 138 || s == 137) begin
                verify(1, 8'd10, a, 2'b11); t = cycle; step(); steps(4);
                expect_true(!answer_confirm(t, 1), "verify of 10 confirmed after store 138");
                verify(2, 8'd138, a, 2'b11); t = cycle; step(); steps(4);
                expect_true(answer_confirm(t, 2), "verify of 138 did not confirm");
            end
        end
        verify(2, 8'd10, a, 2'b11); t = cycle; step(); steps(4);
        expect_true(!answer_confirm(t, 2), "verify of 10 confirmed after store 202");
        case_ok("epoch_128", prior);
        case_ok("epoch_192", prior);

        // narrow_replay (SR-1): byte, half and word confirm never, doubleword confirms
        prior = errors;
        for (int z = 0; z < 4; z++) begin
            sta(8'd20, a + z * 64, 2'(z));
            step();
            verify(z % 3, 8'd20, a + z * 64, 2'(z)); t = cycle; step(); steps(4);
            expect_true(answer_confirm(t, z % 3) == (z == 3), $sformatf("size %0d confirm %0b", z, answer_confirm(t, z % 3)));
        end
        case_ok("narrow_replay", prior);

        // drained_store (SR-2): the unit confirms, the load-store model replays and trains found 0
        prior = errors;
        sta(8'd30, a, 2'b11);
        step();
        verify(0, 8'd30, a, 2'b11); t = cycle; step(); steps(4);
        expect_true(answer_confirm(t, 0), "verify of a drained store not confirmed by the unit");
        begin
            Op gone;
            Op ld;
            gone = new();
            ld = new();
            gone.seq = 5; gone.ssn = 8'd30; gone.addr = a; gone.size = 2'b11;
            ld.seq = 6; ld.addr = a; ld.size = 2'b11; ld.predicted_ssn = 8'd30; ld.has_rid = 1'b1; ld.rid = 10'd1;
            train_queue.delete();
            store_queue.delete();
            lsu_decide(ld, 1'b1, 1'b0);
            expect_true(train_queue.size() == 1 && train_queue[0].found == 1'b0, "drained store confirm accepted by the load-store model");
            train_queue.delete();
        end
        case_ok("drained_store", prior);

        // verify and store-address write of one entry in one cycle
        prior = errors;
        sta(8'd22, a, 2'b11);
        step();
        sta(8'd22, a + 8, 2'b11);
        verify(0, 8'd22, a, 2'b11);
        verify(1, 8'd22, a + 8, 2'b11);
        t = cycle;
        step();
        verify(2, 8'd22, a + 8, 2'b11);
        step();
        steps(4);
        expect_true(answer_confirm(t, 0) && !answer_confirm(t, 1) && answer_confirm(t + 1, 2), "verify in the write cycle did not see the old entry");
        case_ok("verify_write_same_cycle", prior);

        // store-address writes of the wrong parity are dropped
        prior = errors;
        sta(8'd24, a, 2'b11);
        step();
        sta_pipe(1, 8'd24, a + 16, 2'b11);
        sta_pipe(0, 8'd25, a + 16, 2'b11);
        step();
        verify(0, 8'd24, a, 2'b11);
        verify(1, 8'd25, a + 16, 2'b11);
        t = cycle;
        step();
        steps(4);
        expect_true(answer_confirm(t, 0) && !answer_confirm(t, 1), "wrong parity write changed the table");
        case_ok("wrong_parity", prior);

        // two writes of one SSN: the later wins
        prior = errors;
        sta(8'd26, a, 2'b11); step();
        sta(8'd26, a + 24, 2'b11); step();
        verify(0, 8'd26, a + 24, 2'b11); verify(1, 8'd26, a, 2'b11); t = cycle; step(); steps(4);
        expect_true(answer_confirm(t, 0) && !answer_confirm(t, 1), "later write did not win");
        case_ok("two_writes_one_ssn", prior);
    endtask

    // TRAINING CASES
    task automatic test_train();
        int prior;
        int written;
        longint p0;
        longint t;
        logic [9:0] rid;
        logic [31:0] pe;

        // stale_33 and stale_129 (DR-5)
        prior = errors;
        pe = pc_of(2, 7);
        teach(pe, 5, 2);
        slot_fill = 0;
        load(pe);
        p0 = cycle;
        group_at(8'd120);
        steps(5);
        rid = lane_rid(p0, 0);
        for (int n = 0; n < 33; n++) begin
            slot_fill = 0;
            for (int i = 0; i < 4; i++)
                load(make_pc(i + 4, n, 0, 8'h33));
            group_at(8'd120);
        end
        steps(4);
        written = model.trainings_written;
        train(rid, 1'b1, 8'd120 - 8'd1 - 8'd9);
        step();
        steps(6);
        expect_true(model.trainings_written == written, "training 33 cycles late wrote the predictor");
        case_ok("stale_33", prior);
        prior = errors;
        slot_fill = 0;
        load(pe);
        p0 = cycle;
        group_at(8'd120);
        steps(5);
        rid = lane_rid(p0, 0);
        for (int n = 0; n < 129; n++) begin
            slot_fill = 0;
            load(make_pc(4, n, 1, 8'h34));
            group_at(8'd120);
        end
        steps(4);
        written = model.trainings_written;
        train(rid, 1'b1, 8'd120 - 8'd1 - 8'd9);
        step();
        steps(6);
        expect_true(model.trainings_written == written, "training 129 cycles late wrote the predictor");
        case_ok("stale_129", prior);

        // three_replays: three trainings in consecutive cycles, in order
        prior = errors;
        slot_fill = 0;
        load(pc_of(0, 8)); load(pc_of(1, 8)); load(pc_of(2, 8));
        p0 = cycle;
        group_at(8'd60);
        steps(5);
        written = model.trainings_written;
        for (int i = 0; i < 3; i++) begin
            train(lane_rid(p0, i), 1'b1, 8'd60 - 8'd1 - 8'(3 + i));
            step();
        end
        steps(6);
        expect_true(model.trainings_written == written + 3, "three replays did not give three trainings");
        slot_fill = 0;
        load(pc_of(0, 8)); load(pc_of(1, 8)); load(pc_of(2, 8));
        p0 = cycle;
        group_at(8'd60);
        steps(6);
        expect_true(lane_ssn(p0, 0) == 8'd56 && lane_ssn(p0, 1) == 8'd55 && lane_ssn(p0, 2) == 8'd54, "trained distances not seen");
        case_ok("three_replays", prior);

        // two messages for one entry: the later wins
        prior = errors;
        slot_fill = 0;
        load(pc_of(3, 9));
        p0 = cycle;
        group_at(8'd70);
        steps(5);
        train(lane_rid(p0, 0), 1'b1, 8'd70 - 8'd1 - 8'd4);
        step();
        train(lane_rid(p0, 0), 1'b1, 8'd70 - 8'd1 - 8'd7);
        step();
        steps(5);
        slot_fill = 0;
        load(pc_of(3, 9));
        p0 = cycle;
        group_at(8'd70);
        steps(6);
        expect_true(lane_ssn(p0, 0) == 8'd62, "later of two messages did not win");
        case_ok("two_messages_one_entry", prior);

        // distance over 63 and stale generation are dropped
        prior = errors;
        slot_fill = 0;
        load(pc_of(4, 10));
        p0 = cycle;
        group_at(8'd200);
        steps(5);
        written = model.trainings_written;
        train(lane_rid(p0, 0), 1'b1, 8'd200 - 8'd1 - 8'd64);
        step();
        train(lane_rid(p0, 0) ^ 10'h080, 1'b1, 8'd200 - 8'd1 - 8'd3);
        step();
        steps(6);
        expect_true(model.trainings_written == written, "distance 64 or stale generation wrote the predictor");
        case_ok("distance_over_63", prior);
        case_ok("stale_generation", prior);

        // training write (T4) and a group's bank read (P1) of one row in one cycle
        prior = errors;
        slot_fill = 0;
        load(pc_of(5, 11));
        p0 = cycle;
        group_at(8'd30);
        steps(5);
        train(lane_rid(p0, 0), 1'b1, 8'd30 - 8'd1 - 8'd6);
        t = cycle;
        step();
        steps(2);
        slot_fill = 0;
        load(pc_of(5, 11));
        group_at(8'd30);
        slot_fill = 0;
        load(pc_of(5, 11));
        group_at(8'd30);
        steps(6);
        expect_true(lane_ssn(t + 3, 0) == 8'd0 && lane_ssn(t + 4, 0) == 8'd23, "P1 read in the T4 cycle did not see the old row");
        case_ok("train_write_read_same_row", prior);

        // record write (P3) and training read (T1) of one row in one cycle
        prior = errors;
        slot_fill = 0;
        load(pc_of(6, 12));
        p0 = cycle;
        group_at(8'd40);
        steps(5);
        rid = lane_rid(p0, 0);
        // advance the counter so that the next group's lane 0 takes rid + 128
        while (model.rid_counter != rid + 10'd128) begin
            slot_fill = 0;
            for (int i = 0; i < 4 && model.rid_counter + i != rid + 10'd128; i++)
                load(make_pc(7, i, 2, 8'h35));
            group_at(8'd40);
        end
        written = model.trainings_written;
        slot_fill = 0;
        load(make_pc(7, 20, 2, 8'h36));
        group_at(8'd40);
        step();
        train(rid, 1'b1, 8'd40 - 8'd1 - 8'd2);
        step();
        steps(6);
        expect_true(model.trainings_written == written + 1, "message in the record write cycle did not read the old record");
        case_ok("record_write_read_same_row", prior);

        // train_enable changed with messages in flight
        prior = errors;
        slot_fill = 0;
        load(pc_of(0, 13)); load(pc_of(1, 13)); load(pc_of(2, 13)); load(pc_of(3, 13));
        p0 = cycle;
        group_at(8'd90);
        steps(5);
        cfg_req_valid = 1'b1;
        cfg_req_data = {1'b1, 7'b0, 8'h00, 16'h0001};
        for (int i = 0; i < 4; i++) begin
            train(lane_rid(p0, i), 1'b1, 8'd80);
            step();
        end
        steps(8);
        cfg_write(8'h00, 16'h0003);
        case_ok("train_enable_in_flight", prior);
        steps(6);
    endtask

    // FLUSH CASES
    task automatic test_flush();
        int prior;
        longint p0;
        longint t;
        logic [31:0] pf;
        logic [43:0] a;
        a = 44'h0CC_0000;

        // flush in each cycle after a group's P0: P1 to P5, and one later
        prior = errors;
        pf = pc_of(0, 14);
        teach(pf, 0, 2);
        for (int offset = 1; offset <= 6; offset++) begin
            slot_fill = 0;
            store(200 + offset); load(pf);
            p0 = cycle;
            group_at(8'd10);
            steps(offset - 1);
            rn_flush = 1'b1;
            rn_ssn = 8'd10;
            step();
            steps(7);
            if (offset <= 4)
                expect_true(!lane_valid(p0, 0) && model.tracker_count_of(9'(200 + offset)) == 0, $sformatf("flush %0d cycles after P0 did not discard", offset));
            else
                expect_true(lane_remap(p0, 0) && model.tracker_count_of(9'(200 + offset)) == 1, $sformatf("flush %0d cycles after P0 lost the prediction", offset));
            // squash frees of the load's mapping and of the store's register
            free(0, 200 + offset);
            free(1, 200 + offset);
            step();
            steps(3);
        end
        expect_true(model.tracker_used() == 0, "tracker not empty after the flush cases");
        case_ok("flush_after_remap", prior);
        case_ok("flush_each_stage", prior);

        // squashed_address (DR-9): squashed writes from 3 cycles before the flush to the flush cycle
        prior = errors;
        for (int i = 0; i < 4; i++) begin
            sta(8'(150 + i), a + i * 8, 2'b11);
            step();
        end
        rn_flush = 1'b1;
        rn_ssn = 8'd150;
        sta(8'd154, a + 32, 2'b11);
        step();
        step();
        for (int i = 0; i < 3; i++)
            verify(i, 8'(150 + i), a + i * 8, 2'b11);
        t = cycle;
        step();
        verify(0, 8'd153, a + 24, 2'b11);
        verify(1, 8'd154, a + 32, 2'b11);
        step();
        steps(5);
        for (int i = 0; i < 3; i++)
            expect_true(!answer_confirm(t, i), $sformatf("squashed address of %0d confirmed", 150 + i));
        expect_true(!answer_confirm(t + 1, 0) && !answer_confirm(t + 1, 1), "squashed address confirmed");
        case_ok("squashed_address", prior);

        // a write after the flush cycle with a squashed SSN is written (the rule forbids it)
        prior = errors;
        rn_flush = 1'b1;
        rn_ssn = 8'd160;
        step();
        sta(8'd160, a, 2'b11);
        step();
        step();
        verify(0, 8'd160, a, 2'b11);
        t = cycle;
        step();
        steps(4);
        expect_true(answer_confirm(t, 0), "write after the flush cycle was dropped");
        case_ok("write_after_flush_cycle", prior);

        // ring_after_flush (SR-5): the reused SSN's store is in a discarded group
        prior = errors;
        teach(pc_of(1, 15), 0, 2);
        slot_fill = 0;
        store(210);
        group_at(8'd170);
        steps(6);
        rn_flush = 1'b1;
        rn_ssn = 8'd170;
        step();
        slot_fill = 0;
        store(211);
        group_at(8'd170);
        step();
        rn_flush = 1'b1;
        rn_ssn = 8'd171;
        step();
        slot_fill = 0;
        load(pc_of(1, 15));
        p0 = cycle;
        group_at(8'd171);
        steps(6);
        expect_true(lane_valid(p0, 0) && !lane_remap(p0, 0), "load remapped onto a squashed store's ring entry");
        free(0, 210); free(1, 211); step(); steps(3);
        case_ok("ring_after_flush", prior);

        // two flushes in consecutive cycles, each with its own restore point
        prior = errors;
        sta(8'd180, a, 2'b11); step();
        sta(8'd181, a + 8, 2'b11); step();
        sta(8'd190, a + 16, 2'b11); step();
        rn_flush = 1'b1; rn_ssn = 8'd190; step();
        rn_flush = 1'b1; rn_ssn = 8'd181; step();
        step();
        verify(0, 8'd180, a, 2'b11);
        verify(1, 8'd181, a + 8, 2'b11);
        verify(2, 8'd190, a + 16, 2'b11);
        t = cycle;
        step();
        steps(4);
        expect_true(answer_confirm(t, 0) && !answer_confirm(t, 1) && !answer_confirm(t, 2), "two flushes");
        case_ok("two_flushes", prior);

        // window_128 (SR-4): 128 stores written, flush at the oldest
        prior = errors;
        sta(8'd99, a, 2'b11); step();
        for (int s = 100; s < 228; s += 2) begin
            sta(8'(s), a + s * 8, 2'b11);
            sta(8'(s + 1), a + (s + 1) * 8, 2'b11);
            step();
        end
        verify(0, 8'd227, a + 227 * 8, 2'b11);
        t = cycle;
        step();
        steps(4);
        expect_true(answer_confirm(t, 0), "store 227 not confirmed before the flush");
        rn_flush = 1'b1;
        rn_ssn = 8'd100;
        step();
        step();
        verify(0, 8'd200, a + 200 * 8, 2'b11);
        verify(1, 8'd164, a + 164 * 8, 2'b11);
        verify(2, 8'd227, a + 227 * 8, 2'b11);
        t = cycle;
        step();
        steps(4);
        expect_true(!answer_confirm(t, 0) && !answer_confirm(t, 1) && !answer_confirm(t, 2), "window of 128");
        case_ok("window_128", prior);

        // random traffic with flushes, drained at the end
        prior = errors;
        core_start();
        p_group = 85; p_flush = 40; p_narrow = 10;
        steps(1500);
        drain_check("flush_random");
        core_on = 1'b0;
        case_ok("flush_random_drained", prior);
    endtask

    // BUS CASES
    task automatic test_bus();
        int prior;
        int out_before;
        prior = errors;
        steps(4);
        out_before = bus_beats_out;
        ldb_in_valid = 1'b1;
        ldb_in_data = {9{32'hA5A5_0001}};
        step();
        steps(6);
        expect_true(bus_beats_out == out_before + 1, "single beat gave other than one output cycle");
        case_ok("single_beat", prior);
        prior = errors;
        for (int i = 0; i < 20; i++) begin
            ldb_in_valid = (i % 3) != 1;
            for (int w = 0; w < 9; w++)
                ldb_in_data[w*32 +: 32] = $urandom();
            step();
        end
        steps(4);
        case_ok("beats_mixed", prior);
        prior = errors;
        ldb_in_valid = 1'b1;
        ldb_in_data = {9{32'h0BAD_0BAD}};
        step();
        rst_n = 1'b0;
        for (int i = 0; i < 4; i++) begin
            ldb_in_valid = 1'b1;
            ldb_in_data = {9{32'h1234_0000 + i}};
            step();
        end
        rst_n = 1'b1;
        ldb_in_valid = 1'b1;
        ldb_in_data = {9{32'h5555_AAAA}};
        step();
        steps(4);
        case_ok("beats_in_reset", prior);
        wait_ready();
        prior = errors;
        bus_random = 1'b1;
        steps(300);
        bus_random = 1'b0;
        steps(4);
        case_ok("beats_random", prior);
    endtask

    // RESET CASES

    task automatic test_reset();
        int prior;
        int waited;
        bit seen;
        longint t;
        logic [31:0] response;
        int flight;
        int shared;
        int used;
        int written;
        longint p0;

        // sweep_length: STATUS read executed in cycles 127 to 131 after reset, ready from 129
        prior = errors;
        for (int executed = 127; executed <= 131; executed++) begin
            rst_n = 1'b0;
            steps(4);
            rst_n = 1'b1;
            t = cycle;
            steps(executed - 2);
            cfg_read(8'h01, response);
            expect_true(accepted_cycles[accepted_cycles.size() - 1] == t + executed - 2, "STATUS read not accepted at once");
            expect_true(response[1] === (executed >= 129), $sformatf("STATUS read executed in cycle %0d after reset shows ready %0b", executed, response[1]));
        end
        case_ok("sweep_length", prior);

        // sweep_training: messages whose T3 falls in the last sweep cycle (128) and in the first after it
        prior = errors;
        rst_n = 1'b0;
        steps(4);
        rst_n = 1'b1;
        t = cycle;
        steps(89);
        slot_fill = 0;
        load(pc_of(2, 30));
        load(pc_of(3, 30));
        p0 = cycle;
        group_at(8'd50);
        steps(34);
        expect_true(cycle == t + 124, "sweep_training lost its count");
        written = model.trainings_written;
        train(lane_rid(p0, 0), 1'b1, 8'd45);
        step();
        train(lane_rid(p0, 1), 1'b1, 8'd45);
        step();
        steps(10);
        expect_true(model.trainings_written == written + 1, "training at the sweep's end not dropped then taken");
        slot_fill = 0;
        load(pc_of(2, 30));
        load(pc_of(3, 30));
        p0 = cycle;
        group_at(8'd50);
        steps(6);
        expect_true(lane_ssn(p0, 0) == 8'd0 && lane_ssn(p0, 1) == 8'd45 && !lane_remap(p0, 1), "message with T3 in sweep cycle 128 trained, or the one in 129 did not");
        case_ok("sweep_training", prior);

        // first_cycle_access: every port in the first cycle after reset
        prior = errors;
        rst_n = 1'b0;
        steps(4);
        rst_n = 1'b1;
        slot_fill = 0;
        store(20); load(pc_of(0, 1)); load(pc_of(1, 1));
        rn_ssn = 8'd5;
        sta(8'd4, 44'h100, 2'b11);
        verify(0, 8'd4, 44'h100, 2'b11);
        train(10'd0, 1'b1, 8'd2);
        free(0, 20);
        ldb_in_valid = 1'b1;
        ldb_in_data = {9{32'hFEED_0001}};
        cfg_req_valid = 1'b1;
        cfg_req_data = {1'b0, 7'b0, 8'h00, 16'h0};
        #(0.01);
        expect_true(cfg_req_ready === 1'b1, "cfg_req_ready not 1 in the first cycle after reset");
        t = cycle;
        step();
        steps(6);
        expect_true(lane_valid(t, 0) && lane_valid(t, 1) && !lane_remap(t, 0), "first-cycle group");
        expect_true(hist_done[(t + 4) % 256][0] == 1'b1 && hist_keep[(t + 2) % 256][0] == 1'b0, "first-cycle verify or free");
        expect_true(accepted_cycles.size() > 0 && accepted_cycles[accepted_cycles.size() - 1] == t, "first-cycle request not accepted");
        wait_ready();
        case_ok("first_cycle_access", prior);

        // reset at its minimum length in mid-traffic, with the core reset too
        prior = errors;
        core_start();
        p_group = 90; p_flush = 10; p_narrow = 5;
        steps(400);
        rst_n = 1'b0;
        steps(4);
        rst_n = 1'b1;
        core_reset();
        core_on = 1'b0;
        wait_ready();
        core_start();
        steps(300);
        drain_check("reset_minimum");
        case_ok("reset_minimum_length", prior);

        // idle_needs_overwrite (SR-6): without the overwrite the idle wait never ends
        prior = errors;
        steps(400);
        cfg_write(8'h00, 16'h0002);
        core_stop_groups = 1'b1;
        steps(100);
        wait_status(0, 300, waited, seen);
        expect_true(!seen || model.tracker_used() == 0, "STATUS.idle rose with remapped mappings left");
        if (model.tracker_used() == 0)
            $display("note: idle_needs_overwrite found no remapped mapping left to hold the tracker");
        case_ok("idle_needs_overwrite", prior);

        // alone_drained: clear predict_enable, overwrite, wait for idle, reset the unit alone
        prior = errors;
        drain_check("alone_drained");
        rst_n = 1'b0;
        steps(4);
        rst_n = 1'b1;
        keep_expected.delete();
        free_sent.delete();
        wait_ready();
        steps(300);
        drain_check("alone_drained_after");
        case_ok("alone_drained", prior);

        // alone_mid_traffic: the stated losses, pending verifies and shared references
        prior = errors;
        steps(300);
        flight = 0;
        for (int k = 0; k < 3; k++)
            for (int j = 0; j < 8; j++)
                if (verify_flight[k][j] != null)
                    flight++;
        shared = -1;
        for (int r = 0; r < NPHYS; r++)
            if (live[r] > 1 && shared < 0)
                shared = r;
        used = model.tracker_used();
        t = cycle;
        rst_n = 1'b0;
        steps(4);
        rst_n = 1'b1;
        expect_true(ls_vfy_done === 3'b0, "verify answered after the unit reset");
        if (shared >= 0) begin
            core_on = 1'b0;
            free(0, shared);
            t = cycle;
            step();
            steps(2);
            expect_true(hist_keep[(t + 2) % 256][0] == 1'b0, "free of a shared tag after the unit reset was kept");
            $display("note: alone_mid_traffic freed shared register %0d after the reset, keep %0b", shared, hist_keep[(t + 2) % 256][0]);
        end else begin
            fail("alone_mid_traffic found no shared register to free");
        end
        $display("note: alone_mid_traffic lost %0d pending verifies and %0d tracker entries", flight, used);
        // the core is reset too before going on, since its shared registers are no longer counted
        core_on = 1'b0;
        rst_n = 1'b0;
        steps(4);
        rst_n = 1'b1;
        wait_ready();
        core_start();
        steps(200);
        drain_check("alone_mid_traffic");
        core_on = 1'b0;
        case_ok("alone_mid_traffic", prior);
    endtask

    // Reset in each cycle of a packet transfer, with the request waiting through it
    task automatic reset_in_transfer(input int offset, input int length);
        longint start;
        cfg_req_valid = 1'b1;
        cfg_req_data = {1'b1, 7'b0, 8'h00, 16'h0001};
        cfg_rsp_ready = 1'b0;
        start = cycle;
        for (int i = 0; i < 12; i++) begin
            if (i == offset)
                rst_n = 1'b0;
            if (i == offset + length)
                rst_n = 1'b1;
            cfg_rsp_ready = (i >= 3);
            step();
        end
        rst_n = 1'b1;
        cfg_rsp_ready = 1'b1;
        cfg_req_valid = 1'b0;
        steps(4);
    endtask

    task automatic test_reset_random();
        int prior;
        logic [31:0] response;
        prior = errors;
        for (int offset = 0; offset < 6; offset++)
            reset_in_transfer(offset, 4);
        wait_ready();
        case_ok("reset_in_transfer", prior);

        // reset_in_execute: a request whose execute cycle is the first reset cycle gives no
        // response, and the data keeps showing the last response
        prior = errors;
        cfg_write(8'h00, 16'h0003);
        cfg_req_valid = 1'b1;
        cfg_req_data = {1'b0, 7'b0, 8'h05, 16'h0};
        step();
        rst_n = 1'b0;
        for (int i = 0; i < 4; i++) begin
            step();
            expect_true(cfg_rsp_valid === 1'b0 && cfg_rsp_data === 32'h3, $sformatf("reset cycle %0d after a request: response valid %b data %h, last response 3", i + 2, cfg_rsp_valid, cfg_rsp_data));
        end
        rst_n = 1'b1;
        steps(2);
        expect_true(cfg_rsp_valid === 1'b0 && cfg_rsp_data === 32'h3, "response data changed by a request that reset cut off");
        wait_ready();
        case_ok("reset_in_execute", prior);
        prior = errors;
        for (int n = 0; n < 3; n++) begin
            core_start();
            p_group = 90; p_flush = 20; p_narrow = 10;
            bus_random = 1'b1;
            steps(150 + $urandom_range(100));
            rst_n = 1'b0;
            steps(4);
            rst_n = 1'b1;
            core_on = 1'b0;
            bus_random = 1'b0;
            wait_ready();
        end
        core_start();
        steps(200);
        drain_check("reset_random");
        core_on = 1'b0;
        case_ok("reset_minimum_random", prior);
    endtask

    // CONFIGURATION CASES
    task automatic run_bist(input bit traffic, output int cycles, output logic [31:0] fail_bits);
        logic [31:0] response;
        longint start;
        int limit;
        cfg_write(8'h02, 16'h0001);
        start = accepted_cycles[accepted_cycles.size() - 1];
        $display("note: BIST start accepted in cycle %0d, executed in %0d", start, start + 1);
        limit = 0;
        do begin
            cfg_read(8'h03, response);
            limit++;
            // traffic pauses only for the reads that see the end
        end while (response[1] !== 1'b1 && limit < 2000);
        cycles = cycle - 1 - start;
        if (response[1] !== 1'b1)
            fail("BIST_STATUS.done never rose");
        cfg_read(8'h04, fail_bits);
    endtask

    task automatic test_config();
        int prior;
        logic [31:0] response;
        logic [31:0] fail_bits;
        int cycles;
        longint t;
        prior = errors;
        cfg_read(8'h00, response);
        expect_true(response == 32'h3, "CTRL reset value");
        cfg_write(8'h00, 16'hFFFC);
        cfg_read(8'h00, response);
        expect_true(response == 32'h0, "CTRL unlisted bits");
        cfg_write(8'h00, 16'h0003);
        cfg_access({1'b1, 7'h7F, 8'h00, 16'h0001}, response);
        expect_true(response == 32'h1, "reserved bits not ignored");
        cfg_write(8'h00, 16'h0003);
        cfg_read(8'h01, response);
        expect_true(response[1] == 1'b1, "STATUS.ready");
        cfg_access({1'b1, 7'b0, 8'h01, 16'hFFFF}, response);
        cfg_access({1'b1, 7'b0, 8'h04, 16'hFFFF}, response);
        expect_true(response == 32'h0, "write to BIST_FAIL");
        cfg_read(8'h02, response);
        expect_true(response == 32'h0, "BIST_CMD reads 0");
        cfg_read(8'h05, response);
        expect_true(response == 32'h8000_0000, "unknown address 5");
        cfg_read(8'hFF, response);
        expect_true(response == 32'h8000_0000, "unknown address FF");
        case_ok("registers", prior);

        // back-to-back requests with the response side stalled
        prior = errors;
        cfg_rsp_ready = 1'b0;
        cfg_req_valid = 1'b1;
        cfg_req_data = {1'b0, 7'b0, 8'h00, 16'h0};
        responses.delete();
        steps(3);
        cfg_req_valid = 1'b1;
        cfg_req_data = {1'b0, 7'b0, 8'h03, 16'h0};
        steps(10);
        expect_true(cfg_req_ready === 1'b0 && cfg_rsp_valid === 1'b1, "second request not held back");
        cfg_rsp_ready = 1'b1;
        steps(6);
        expect_true(responses.size() == 2 && responses[0] == 32'h3 && responses[1] == 32'h0, "stalled responses lost or reordered");
        rsp_stall_percent = 60;
        for (int i = 0; i < 20; i++)
            cfg_read(8'(i % 6), response);
        rsp_stall_percent = 0;
        cfg_rsp_ready = 1'b1;
        case_ok("back_to_back_stalled", prior);

        // enables changed with traffic in flight
        prior = errors;
        core_start();
        p_group = 90; p_flush = 5; p_narrow = 5;
        steps(300);
        for (int i = 0; i < 8; i++) begin
            cfg_write(8'h00, 16'(i % 4));
            steps(7 + i);
        end
        cfg_write(8'h00, 16'h0003);
        steps(100);
        case_ok("enables_in_flight", prior);

        // clean MBIST started in mid-traffic, traffic through its end
        prior = errors;
        run_bist(1'b1, cycles, fail_bits);
        expect_true(fail_bits[17:0] == 18'b0, $sformatf("clean BIST fail bits %05h", fail_bits));
        $display("FIGURE mbist_clean_cycles %0d", cycles);
        cfg_read(8'h03, response);
        expect_true(response[2:0] == 3'b010, "BIST_STATUS after a clean run");
        steps(200);
        case_ok("bist_mid_traffic", prior);

        // a start while busy is ignored
        prior = errors;
        cfg_write(8'h02, 16'h0001);
        steps(20);
        cfg_write(8'h02, 16'h0001);
        cfg_read(8'h03, response);
        expect_true(response[0] == 1'b1, "BIST not busy");
        steps(1400);
        cfg_read(8'h03, response);
        expect_true(response[1:0] == 2'b10, "second start not ignored");
        case_ok("bist_start_while_busy", prior);
        drain_check("config");
        core_on = 1'b0;
    endtask

    task automatic test_mbist();
        int prior;
        int cycles;
        logic [31:0] fail_bits;
        logic [31:0] response;
        prior = errors;
        run_bist(1'b0, cycles, fail_bits);
        $display("FIGURE mbist_cycles %0d", cycles);
        expect_true(fail_bits[17:0] == 18'h10000, $sformatf("BIST_FAIL %05h, expected record bank 2 only", fail_bits[17:0]));
        cfg_read(8'h03, response);
        expect_true(response[2:0] == 3'b110, "BIST_STATUS with a fault");
        case_ok("mbist_record_bank_2", prior);
        prior = errors;
        core_start();
        p_group = 90; p_flush = 5; p_narrow = 5;
        steps(300);
        drain_check("mbist_traffic");
        core_on = 1'b0;
        case_ok("traffic_with_fault", prior);
    endtask

    // WORKLOAD
    task automatic test_workload();
        int prior;
        int phases;
        int phase_k [39];
        int phase_select [39];
        longint latency_start;
        int predict_latency;
        int verify_latency;
        longint t;
        prior = errors;
        measuring = 1'b0;
        // phases of distance 1, 2, 5, 9 and 17, then every distance from 30 to 63 (DR-4)
        phases = 39;
        phase_k[0] = 0; phase_select[0] = 0;
        phase_k[1] = 1; phase_select[1] = 1;
        phase_k[2] = 2; phase_select[2] = 0;
        phase_k[3] = 4; phase_select[3] = 0;
        phase_k[4] = 8; phase_select[4] = 0;
        for (int d = 30; d <= 63; d++) begin
            phase_k[d - 25] = d / 2;
            phase_select[d - 25] = 1 - d % 2;
        end
        core_start();
        workload_mode = 1'b1;
        retire_delay = 8;
        verify_delay = 4;
        drain_delay = 44;
        sta_delay_min = 8;
        sta_delay_span = 0;
        train_queue_max = 16;
        // warm-up of every phase's entries at a low rate, so that trainings land between groups
        workload_gap = 12;
        drain_delay = 480;
        for (int i = 0; i < phases; i++) begin
            workload_k = phase_k[i];
            workload_select = phase_select[i];
            steps(48);
        end
        // measured pass at full rate
        workload_gap = 1;
        drain_delay = 44;
        foreach (store_queue[i])
            if (store_queue[i].retired && store_queue[i].drain_at > cycle + 44)
                store_queue[i].drain_at = cycle + 44;
        // the change of rate runs on a short distance, whose stores stay in the queue
        workload_k = phase_k[0];
        workload_select = phase_select[0];
        steps(60);
        stat_cycles = 0; stat_predictions = 0; stat_remaps = 0; stat_verifies = 0; stat_confirms = 0;
        stat_replays = 0; stat_frees = 0; stat_trainings = 0; correct_replays = 0; aliased_replays = 0;
        for (int d = 0; d < 256; d++) begin
            replays_by_distance[d] = 0;
            remaps_by_distance[d] = 0;
        end
        measuring = 1'b1;
        for (int i = 0; i < phases; i++) begin
            workload_k = phase_k[i];
            workload_select = phase_select[i];
            steps(30);
        end
        measuring = 1'b0;
        workload_mode = 1'b0;
        $display("FIGURE predictions_per_cycle %0.2f", real'(stat_predictions) / real'(stat_cycles));
        $display("FIGURE verifies_per_cycle %0.2f", real'(stat_verifies) / real'(stat_cycles));
        $display("workload: %0d cycles, %0d predictions, %0d remaps, %0d verifies, %0d confirms, %0d replays, %0d frees, %0d trainings",
                 stat_cycles, stat_predictions, stat_remaps, stat_verifies, stat_confirms, stat_replays, stat_frees, stat_trainings);
        for (int i = 0; i < phases; i++) begin
            workload_k = phase_k[i];
            workload_select = phase_select[i];
            $display("workload: distance %0d remaps %0d replays %0d", workload_distance(0), remaps_by_distance[workload_distance(0)], replays_by_distance[workload_distance(0)]);
        end
        for (int d = 30; d <= 63; d++)
            expect_true(remaps_by_distance[d] > 0, $sformatf("workload has no remapped prediction at distance %0d", d));
        $display("workload: %0d replays of correct predictions after store s+64 took the entry", aliased_replays);
        expect_true(correct_replays == 0, $sformatf("%0d correct predictions replayed", correct_replays));
        drain_check("workload");
        core_on = 1'b0;
        // latency, measured on one load and one verify
        teach(pc_of(3, 20), 0, 2);
        slot_fill = 0;
        store(300); load(pc_of(3, 20));
        latency_start = cycle;
        group_at(8'd9);
        predict_latency = 0;
        for (int i = 1; i < 10 && predict_latency == 0; i++) begin
            if (rn_pred_valid[0] === 1'b1)
                predict_latency = cycle - latency_start;
            else
                step();
        end
        sta(8'd9, 44'h300, 2'b11);
        step();
        verify(0, 8'd9, 44'h300, 2'b11);
        latency_start = cycle;
        step();
        verify_latency = 0;
        for (int i = 1; i < 10 && verify_latency == 0; i++) begin
            if (ls_vfy_done[0] === 1'b1)
                verify_latency = cycle - latency_start;
            else
                step();
        end
        free(0, 300); free(1, 300); step(); steps(3);
        $display("FIGURE predict_latency_cycles %0d", predict_latency);
        $display("FIGURE verify_latency_cycles %0d", verify_latency);
        expect_true(predict_latency == 5 && verify_latency == 4, "latencies");
        case_ok("workload", prior);
    endtask

    task automatic test_random();
        int prior;
        logic [31:0] response;
        prior = errors;
        core_start();
        p_group = 70 + $urandom_range(25);
        p_flush = 5 + $urandom_range(30);
        p_narrow = $urandom_range(15);
        // odd seeds retire and drain fast, even seeds keep many stores in flight
        if (seed % 2 == 1) begin
            retire_delay = 4;
            drain_delay = 0;
            verify_delay = 6;
        end else begin
            retire_delay = 70;
            drain_delay = 10;
            p_group = 95;
        end
        bus_random = 1'b1;
        rsp_stall_percent = 30;
        for (int n = 0; n < 24; n++) begin
            steps(100 + $urandom_range(100));
            if (n == 10) begin
                cfg_write(8'h02, 16'h0001);
                $display("note: BIST start accepted in cycle %0d", accepted_cycles[accepted_cycles.size() - 1]);
                continue;
            end
            case ($urandom_range(3))
                0: cfg_write(8'h00, 16'($urandom_range(3)));
                1: cfg_read(8'h01, response);
                2: cfg_read(8'($urandom_range(5)), response);
                default: cfg_write(8'h00, 16'h0003);
            endcase
        end
        cfg_write(8'h00, 16'h0003);
        rsp_stall_percent = 0;
        cfg_rsp_ready = 1'b1;
        bus_random = 1'b0;
        drain_check("random");
        core_on = 1'b0;
        $display("random: %0d remaps, %0d verifies, %0d confirms, %0d replays, %0d flushes, %0d trainings, %0d ordering replays, %0d drained replays, %0d narrow loads, most stores in flight %0d",
                 stat_remaps, stat_verifies, stat_confirms, stat_replays, stat_flushes, stat_trainings, lsu_ordering_replays, lsu_drained_replays, narrow_loads, stores_max);
        case_ok("random", prior);
    endtask

    task automatic run_test();
        retire_delay = 10;
        verify_delay = 2;
        drain_delay = 20;
        sta_delay_min = 1;
        sta_delay_span = 6;
        p_group = 80;
        p_flush = 10;
        p_narrow = 5;
        start_unit();
        measuring = 1'b1;
        case (test_name)
            "workload": test_workload();
            "mbist": test_mbist();
            "tracker": test_tracker();
            "verify": test_verify();
            "train": test_train();
            "flush": test_flush();
            "reset": test_reset();
            "reset_random": test_reset_random();
            "config": test_config();
            "bus": test_bus();
            "random": test_random();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        steps(10);
    endtask

    // MAIN
    initial begin
        int prior;
        logic [31:0] response;
        errors = 0;
        mismatches = 0;
        checking = 1'b0;
        cycle = 0;
        core_on = 1'b0;
        workload_mode = 1'b0;
        measuring = 1'b0;
        workload_gap = 1;
        bus_random = 1'b0;
        rsp_stall_percent = 0;
        scan_en = 1'b0;
        scan_in = '0;
        rst_n = 1'b0;
        stores_max = 0;
        train_queue_max = 32;
        next_seq = 1;
        store_serial = 0;
        teach_ssn = 8'd100;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "random";
        debug = $test$plusargs("debug");
        if (!$value$plusargs("trace_tag=%d", trace_tag))
            trace_tag = -1;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        for (int i = 0; i < 32; i++) begin
            pc_pool[i] = make_pc(i % 8, (i * 37) % 128, i % 4, 8'(i + 1));
            case (i % 8)
                0: pc_distance[i] = 0;
                1: pc_distance[i] = 1;
                2: pc_distance[i] = 2;
                3: pc_distance[i] = 5;
                4: pc_distance[i] = 13;
                5: pc_distance[i] = 40;
                6: pc_distance[i] = 63;
                default: pc_distance[i] = -1;
            endcase
        end
        for (int i = 0; i < 16; i++)
            address_pool[i] = 44'h2000 + i * 8;
        for (int i = 0; i < 256; i++)
            replays_by_distance[i] = 0;
        clear_inputs();
        cfg_req_valid = 1'b0;
        cfg_req_data = '0;
        cfg_rsp_ready = 1'b1;
        core_reset();
        run_test();
        if (stores_max > 128)
            fail($sformatf("the models had %0d stores in flight", stores_max));
        foreach (port_mismatches[name])
            $display("mismatches on %s: %0d", name, port_mismatches[name]);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors, %0d port mismatches", errors, mismatches);
        $finish;
    end

    // WATCHDOG
    initial begin
        #(200000.0);
        $display("BENCH FAIL watchdog at cycle %0d", cycle);
        $finish;
    end

endmodule
