module mrn_ref #(
    parameter TRACKER_DEPTH = 48
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [7:0]   rn_valid,
    input  logic [7:0]   rn_is_load,
    input  logic [7:0]   rn_is_store,
    input  logic [255:0] rn_pc,
    input  logic [71:0]  rn_store_tag,
    input  logic [7:0]   rn_ssn,
    input  logic         rn_flush,
    output logic [3:0]   rn_pred_valid,
    output logic [3:0]   rn_pred_remap,
    output logic [11:0]  rn_pred_slot,
    output logic [35:0]  rn_pred_tag,
    output logic [31:0]  rn_pred_ssn,
    output logic [39:0]  rn_pred_rid,

    input  logic [1:0]   ls_sta_valid,
    input  logic [15:0]  ls_sta_ssn,
    input  logic [87:0]  ls_sta_addr,
    input  logic [3:0]   ls_sta_size,
    input  logic [2:0]   ls_vfy_valid,
    input  logic [23:0]  ls_vfy_ssn,
    input  logic [131:0] ls_vfy_addr,
    input  logic [5:0]   ls_vfy_size,
    output logic [2:0]   ls_vfy_done,
    output logic [2:0]   ls_vfy_confirm,
    input  logic         ls_trn_valid,
    input  logic [9:0]   ls_trn_rid,
    input  logic         ls_trn_found,
    input  logic [7:0]   ls_trn_ssn,

    input  logic [7:0]   rt_free_valid,
    input  logic [71:0]  rt_free_tag,
    output logic [7:0]   rt_free_keep,

    input  logic         cfg_req_valid,
    output logic         cfg_req_ready,
    input  logic [31:0]  cfg_req_data,
    output logic         cfg_rsp_valid,
    input  logic         cfg_rsp_ready,
    output logic [31:0]  cfg_rsp_data,
    output logic [31:0]  cfg_rsp_mask,
    output logic         cfg_rsp_known,

    input  logic         ldb_in_valid,
    input  logic [287:0] ldb_in_data,
    output logic         ldb_out_valid,
    output logic [287:0] ldb_out_data,
    output logic         ldb_out_known,
    output logic         pred_known
);

    localparam BIST_BUSY_CYCLES = 1283;
    localparam SWEEP_CYCLES = 128;

    // MEMORIES
    logic [63:0] predictor [0:7][0:127];
    logic [45:0] record [0:3][0:31];
    logic        record_unsure [0:3][0:31];
    logic [45:0] table_data [0:2][0:63];
    logic        table_valid [0:63];
    logic [1:0]  table_epoch [0:63];

    // Read data bit 0 stuck at 1, as the macro models do for +sram_stuck
    logic [7:0]  stuck_predict;
    logic [5:0]  stuck_table;
    logic [3:0]  stuck_record;

    // RING
    logic        ring_valid [0:63];
    logic [1:0]  ring_epoch [0:63];
    logic [8:0]  ring_tag [0:63];

    // TRACKER
    logic        tracker_valid [0:TRACKER_DEPTH-1];
    logic [8:0]  tracker_tag [0:TRACKER_DEPTH-1];
    int          tracker_count [0:TRACKER_DEPTH-1];

    // PREDICTION PIPELINE, stages 1 to 4
    logic        group_valid [1:4];
    logic        group_memory [1:4];
    int          group_loads [1:4];
    int          group_stores [1:4];
    logic [7:0]  group_ssn [1:4];
    logic [2:0]  lane_slot [1:4][0:3];
    logic [11:0] lane_index [1:4][0:3];
    logic [7:0]  lane_ptag [1:4][0:3];
    logic        lane_won [1:4][0:3];
    logic        lane_lost [1:4][0:3];
    logic [9:0]  lane_rid [1:4][0:3];
    int          lane_before [1:4][0:3];
    logic [63:0] lane_row [1:4][0:3];
    logic        lane_hit [1:4][0:3];
    logic        lane_confident [1:4][0:3];
    logic [7:0]  lane_target [1:4][0:3];
    logic [8:0]  store_tag [1:4][0:1];
    logic        store_invalid [1:4][0:1];
    logic [9:0]  rid_counter;

    // FREES AT F0
    logic [7:0]  free_valid_q;
    logic [8:0]  free_tag_q [0:7];

    // FLUSH
    logic        flush_q;
    logic [7:0]  flush_point_q;

    // VERIFY PIPELINE, stages 1 to 3
    logic        verify_valid [1:3][0:2];
    logic [7:0]  verify_ssn [1:3][0:2];
    logic [45:0] verify_request [1:3][0:2];
    logic [45:0] verify_read [1:3][0:2];
    logic        verify_entry_valid [1:3][0:2];
    logic [1:0]  verify_entry_epoch [1:3][0:2];

    // STORE-ADDRESS W0
    logic [1:0]  sta_valid_q;
    logic [7:0]  sta_ssn_q [0:1];
    logic [45:0] sta_data_q [0:1];

    // TRAINING PIPELINE, stages 1 to 4
    logic        train_valid [1:4];
    logic [9:0]  train_rid [1:4];
    logic        train_found [1:4];
    logic [7:0]  train_ssn [1:4];
    logic [45:0] train_record [1:4];
    logic        train_unsure [1:4];
    logic        train_write_q;
    logic [2:0]  train_write_bank_q;
    logic [6:0]  train_write_row_q;
    logic [1:0]  train_write_entry_q;
    logic [15:0] train_write_word_q;

    // CONFIGURATION
    logic [1:0]  control;
    logic        ready_q;
    logic        held_q;
    logic [31:0] held_request_q;

    // BIST AND SWEEP
    longint      cycle;
    longint      sweep_start;
    logic        bist_ran;
    longint      bist_start;
    logic [17:0] bist_expect_fail;

    // BUS
    logic        bus_valid_1;
    logic [287:0] bus_data_1;
    logic        bus_known_1;

    // The second reset cycle may show the first one's lane fields
    logic        reset_before;

    // COUNTERS FOR THE BENCH
    int          unpredictable;
    int          trainings_written;
    int          trainings_dropped;

    assign cfg_req_ready = ready_q & rst_n;

    // FAULT INJECTION PLUSARG
    function automatic string letters_and_digits(input string text);
        string kept;
        kept = "";
        for (int i = 0; i < text.len(); i++) begin
            if ((text[i] >= "a" && text[i] <= "z") || (text[i] >= "A" && text[i] <= "Z") || (text[i] >= "0" && text[i] <= "9"))
                kept = {kept, text.substr(i, i)};
        end
        return kept;
    endfunction

    function automatic bit name_holds(input string name, input string wanted);
        string here;
        here = letters_and_digits(name);
        for (int i = 0; i + wanted.len() <= here.len(); i++) begin
            if (here.substr(i, i + wanted.len() - 1) == wanted)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    initial begin
        string wanted;
        stuck_predict = '0;
        stuck_table = '0;
        stuck_record = '0;
        if ($value$plusargs("sram_stuck=%s", wanted)) begin
            wanted = letters_and_digits(wanted);
            for (int b = 0; b < 8; b++)
                stuck_predict[b] = name_holds($sformatf("mrn_tb.dut.u_predict.u_bank_%0d.u_sram.u_macro", b), wanted);
            for (int p = 0; p < 3; p++) begin
                stuck_table[2*p] = name_holds($sformatf("mrn_tb.dut.u_verify.u_bank_p%0d_even.u_sram.u_macro", p), wanted);
                stuck_table[2*p+1] = name_holds($sformatf("mrn_tb.dut.u_verify.u_bank_p%0d_odd.u_sram.u_macro", p), wanted);
            end
            for (int b = 0; b < 4; b++)
                stuck_record[b] = name_holds($sformatf("mrn_tb.dut.u_train.u_bank_%0d.u_sram.u_macro", b), wanted);
        end
        cycle = 0;
        sweep_start = 0;
        ldb_out_known = 1'b0;
        cfg_rsp_known = 1'b0;
        pred_known = 1'b0;
        reset_before = 1'b0;
        bus_known_1 = 1'b0;
        bist_ran = 1'b0;
        unpredictable = 0;
        trainings_written = 0;
        trainings_dropped = 0;
        for (int b = 0; b < 4; b++)
            for (int r = 0; r < 32; r++)
                record_unsure[b][r] = 1'b1;
    end

    // HELPERS
    function automatic logic [11:0] hash_index(input logic [31:0] pc);
        return pc[13:2] ^ pc[25:14] ^ {6'b0, pc[31:26]};
    endfunction

    function automatic logic [7:0] hash_ptag(input logic [31:0] pc);
        return pc[21:14] ^ pc[29:22] ^ {6'b0, pc[31:30]};
    endfunction

    function automatic bit bist_busy_at(input longint t);
        return bist_ran && t > bist_start && t <= bist_start + BIST_BUSY_CYCLES;
    endfunction

    function automatic bit sweep_busy_at(input longint t);
        return t < sweep_start + SWEEP_CYCLES;
    endfunction

    function automatic bit in_window(input logic [7:0] ssn, input logic [7:0] point);
        logic [7:0] offset;
        offset = ssn - point;
        return offset < 8'd128;
    endfunction

    function automatic int tracker_used();
        int used;
        used = 0;
        for (int e = 0; e < TRACKER_DEPTH; e++)
            if (tracker_valid[e])
                used++;
        return used;
    endfunction

    function automatic int tracker_find(input logic [8:0] tag);
        for (int e = 0; e < TRACKER_DEPTH; e++)
            if (tracker_valid[e] && tracker_tag[e] == tag)
                return e;
        return -1;
    endfunction

    // Count of a tag for the bench's checks
    function automatic int tracker_count_of(input logic [8:0] tag);
        int e;
        e = tracker_find(tag);
        if (e < 0)
            return 0;
        return tracker_count[e];
    endfunction

    function automatic bit training_pending();
        for (int s = 1; s <= 4; s++)
            if (train_valid[s])
                return 1'b1;
        return train_write_q;
    endfunction

    // Idle as the STATUS register shows it in the current cycle. Two readings
    // of the stage lists differ only at the pipeline ends, so both are given.
    function automatic logic [1:0] idle_now();
        bit strict;
        bit loose;
        bit common;
        common = tracker_used() == 0 && !bus_valid_1 && !ldb_out_valid && !bist_busy_at(cycle);
        for (int k = 0; k < 3; k++)
            for (int s = 1; s <= 3; s++)
                if (verify_valid[s][k])
                    common = 1'b0;
        for (int s = 1; s <= 3; s++)
            if (train_valid[s])
                common = 1'b0;
        for (int s = 1; s <= 4; s++)
            if (group_memory[s])
                common = 1'b0;
        strict = common && ls_vfy_done == 3'b0 && rn_pred_valid == 4'b0 && !train_valid[4] && !train_write_q;
        for (int s = 1; s <= 4; s++)
            if (group_valid[s])
                strict = 1'b0;
        loose = common && !train_write_q;
        return {strict, loose};
    endfunction

    // ONE CYCLE
    always @(posedge clk) begin : step
        bit          reset;
        bit          room;
        bit          busy;
        bit          sweeping;
        logic [7:0]  f1_valid;
        logic [8:0]  f1_tag [0:7];
        logic [3:0]  next_valid;
        logic [3:0]  next_remap;
        logic [11:0] next_slot;
        logic [35:0] next_tag;
        logic [31:0] next_ssn;
        logic [39:0] next_rid;
        logic [7:0]  next_keep;
        logic [2:0]  next_done;
        logic [2:0]  next_confirm;
        logic [7:0]  relative;
        logic [8:0]  candidate;
        bit          live;
        bit          freed;
        bit          presented;
        bit          ring_written [0:63];
        logic [15:0] word;
        logic [45:0] row46;
        logic [7:0]  distance;
        logic [7:0]  count;
        int          entry;
        int          bank;
        int          row;
        bit          table_written [0:63];
        bit          accept;
        logic [17:0] value;
        bit          error;
        logic [31:0] mask;
        logic [1:0]  idle;
        bit          write_now;
        logic [2:0]  write_bank;
        logic [6:0]  write_row;
        logic [1:0]  write_entry;
        logic [15:0] write_word;
        bit          start_bist;
        bit          taken [0:7];

        reset = !rst_n;
        room = (TRACKER_DEPTH - tracker_used()) >= 8;
        busy = bist_busy_at(cycle);
        sweeping = sweep_busy_at(cycle);
        f1_valid = free_valid_q;
        for (int j = 0; j < 8; j++)
            f1_tag[j] = free_tag_q[j];
        start_bist = 1'b0;
        idle = idle_now();

        // P4 DECISION AND OUTPUT REGISTERS
        next_valid = '0;
        next_remap = '0;
        next_slot = '0;
        next_tag = '0;
        next_ssn = '0;
        next_rid = '0;
        presented = group_valid[4] && !rn_flush && !flush_q && !reset;
        if (presented) begin
            for (int i = 0; i < group_loads[4]; i++) begin
                relative = lane_target[4][i] - group_ssn[4];
                if (relative < lane_before[4][i]) begin
                    candidate = store_tag[4][relative];
                    live = !store_invalid[4][relative];
                end else begin
                    candidate = ring_tag[lane_target[4][i][5:0]];
                    live = ring_valid[lane_target[4][i][5:0]] && ring_epoch[lane_target[4][i][5:0]] == lane_target[4][i][7:6];
                end
                freed = 1'b0;
                for (int j = 0; j < 8; j++)
                    if (f1_valid[j] && f1_tag[j] == candidate)
                        freed = 1'b1;
                next_valid[i] = 1'b1;
                next_slot[i*3 +: 3] = lane_slot[4][i];
                next_rid[i*10 +: 10] = lane_rid[4][i];
                next_ssn[i*8 +: 8] = lane_hit[4][i] ? lane_target[4][i] : 8'd0;
                if (lane_confident[4][i] && live && control[0] && !busy && !sweeping && room && !freed) begin
                    next_remap[i] = 1'b1;
                    next_tag[i*9 +: 9] = candidate;
                end
            end
        end

        // P5 REFERENCES, THEN F1 FREES IN SLOT ORDER
        next_keep = '0;
        if (!reset) begin
            for (int i = 0; i < 4; i++) begin
                if (rn_pred_valid[i] && rn_pred_remap[i]) begin
                    entry = tracker_find(rn_pred_tag[i*9 +: 9]);
                    if (entry < 0) begin
                        for (int e = 0; e < TRACKER_DEPTH && entry < 0; e++)
                            if (!tracker_valid[e])
                                entry = e;
                        if (entry < 0) begin
                            $display("MODEL: tracker overflow at cycle %0d", cycle);
                            unpredictable++;
                        end else begin
                            tracker_valid[entry] = 1'b1;
                            tracker_tag[entry] = rn_pred_tag[i*9 +: 9];
                            tracker_count[entry] = 0;
                        end
                    end
                    if (entry >= 0)
                        tracker_count[entry]++;
                end
            end
            for (int j = 0; j < 8; j++) begin
                if (f1_valid[j]) begin
                    entry = tracker_find(f1_tag[j]);
                    if (entry >= 0 && tracker_count[entry] > 0) begin
                        next_keep[j] = 1'b1;
                        tracker_count[entry]--;
                    end
                end
            end
            for (int e = 0; e < TRACKER_DEPTH; e++)
                if (tracker_valid[e] && tracker_count[e] == 0)
                    tracker_valid[e] = 1'b0;
        end

        // RING: FREE INVALIDATION, FLUSH WINDOW, THEN THE P4 STORES
        for (int x = 0; x < 64; x++) begin
            ring_written[x] = 1'b0;
            for (int j = 0; j < 8; j++)
                if (f1_valid[j] && ring_tag[x] == f1_tag[j])
                    ring_valid[x] = 1'b0;
            if (flush_q && in_window({ring_epoch[x], x[5:0]}, flush_point_q))
                ring_valid[x] = 1'b0;
        end
        if (group_valid[4] && !flush_q && !reset) begin
            for (int j = 0; j < group_stores[4]; j++) begin
                relative = group_ssn[4] + j;
                freed = 1'b0;
                for (int k = 0; k < 8; k++)
                    if (f1_valid[k] && f1_tag[k] == store_tag[4][j])
                        freed = 1'b1;
                ring_valid[relative[5:0]] = !store_invalid[4][j] && !freed && !rn_flush;
                ring_epoch[relative[5:0]] = relative[7:6];
                ring_tag[relative[5:0]] = store_tag[4][j];
            end
        end

        // STORES IN P1 TO P3 MEET THE FREES
        for (int s = 1; s <= 3; s++)
            for (int j = 0; j < 2; j++)
                for (int k = 0; k < 8; k++)
                    if (f1_valid[k] && f1_tag[k] == store_tag[s][j])
                        store_invalid[s][j] = 1'b1;

        // T1 RECORD READ, before this cycle's record writes
        if (train_valid[1]) begin
            bank = train_rid[1][1:0];
            row = train_rid[1][6:2];
            train_record[1] = record[bank][row] | {45'b0, stuck_record[bank]};
            train_unsure[1] = record_unsure[bank][row];
        end

        // P3 ENTRY SELECT AND RECORD WRITE
        if (group_valid[3]) begin
            for (int i = 0; i < group_loads[3]; i++) begin
                word = lane_row[3][i][lane_index[3][i][1:0]*16 +: 16];
                lane_hit[3][i] = lane_won[3][i] && word[15:8] == lane_ptag[3][i] && !lane_lost[3][i];
                lane_confident[3][i] = lane_hit[3][i] && word[1:0] >= 2'd2;
                count = group_ssn[3] + lane_before[3][i];
                lane_target[3][i] = count - 8'd1 - {2'b0, word[7:2]};
                row46 = {6'b0, lane_rid[3][i][9:7], count, lane_hit[3][i], word[1:0], word[7:2], lane_ptag[3][i], lane_index[3][i]};
                bank = lane_rid[3][i][1:0];
                row = lane_rid[3][i][6:2];
                if (reset) begin
                    record_unsure[bank][row] = 1'b1;
                end else if (!flush_q && !busy) begin
                    record[bank][row] = row46;
                    record_unsure[bank][row] = 1'b0;
                end
            end
        end

        // TRAINING T4 WRITE AND T3 DECISION
        write_now = train_write_q && !reset && !busy;
        write_bank = train_write_bank_q;
        write_row = train_write_row_q;
        write_entry = train_write_entry_q;
        write_word = train_write_word_q;

        train_write_q = 1'b0;
        if (train_valid[3] && !reset) begin
            row46 = train_record[3];
            distance = row46[36:29] - 8'd1 - train_ssn[3];
            if (!control[1] || busy || sweeping || row46[39:37] != train_rid[3][9:7]) begin
                trainings_dropped++;
            end else if (train_unsure[3]) begin
                $display("MODEL: training of rid %0d at cycle %0d reads a record of unknown content", train_rid[3], cycle);
                unpredictable++;
            end else begin
                train_write_bank_q = row46[11:9];
                train_write_row_q = row46[8:2];
                train_write_entry_q = row46[1:0];
                if (train_found[3] && distance > 8'd63) begin
                    trainings_dropped++;
                end else if (train_found[3] && row46[28] && distance[5:0] == row46[25:20]) begin
                    train_write_q = 1'b1;
                    train_write_word_q = {row46[19:12], row46[25:20], (row46[27:26] == 2'd3) ? 2'd3 : row46[27:26] + 2'd1};
                end else if (train_found[3] && row46[28]) begin
                    train_write_q = 1'b1;
                    train_write_word_q = {row46[19:12], distance[5:0], 2'd0};
                end else if (train_found[3]) begin
                    train_write_q = 1'b1;
                    train_write_word_q = {row46[19:12], distance[5:0], 2'd1};
                end else if (row46[28]) begin
                    train_write_q = 1'b1;
                    train_write_word_q = {row46[19:12], row46[25:20], 2'd0};
                end else begin
                    trainings_dropped++;
                end
            end
        end

        for (int s = 4; s >= 2; s--) begin
            train_valid[s] = train_valid[s-1] && !reset;
            train_rid[s] = train_rid[s-1];
            train_found[s] = train_found[s-1];
            train_ssn[s] = train_ssn[s-1];
            train_record[s] = train_record[s-1];
            train_unsure[s] = train_unsure[s-1];
        end
        train_valid[1] = ls_trn_valid && !reset;
        train_rid[1] = ls_trn_rid;
        train_found[1] = ls_trn_found;
        train_ssn[1] = ls_trn_ssn;

        // P1 BANK READ, before this cycle's training write
        for (int s = 4; s >= 2; s--) begin
            group_valid[s] = group_valid[s-1] && !flush_q && !reset;
            group_memory[s] = group_memory[s-1] && !flush_q && !reset;
            group_loads[s] = group_loads[s-1];
            group_stores[s] = group_stores[s-1];
            group_ssn[s] = group_ssn[s-1];
            for (int i = 0; i < 4; i++) begin
                lane_slot[s][i] = lane_slot[s-1][i];
                lane_index[s][i] = lane_index[s-1][i];
                lane_ptag[s][i] = lane_ptag[s-1][i];
                lane_won[s][i] = lane_won[s-1][i];
                lane_lost[s][i] = lane_lost[s-1][i];
                lane_rid[s][i] = lane_rid[s-1][i];
                lane_before[s][i] = lane_before[s-1][i];
                lane_row[s][i] = lane_row[s-1][i];
                lane_hit[s][i] = lane_hit[s-1][i];
                lane_confident[s][i] = lane_confident[s-1][i];
                lane_target[s][i] = lane_target[s-1][i];
            end
            for (int j = 0; j < 2; j++) begin
                store_tag[s][j] = store_tag[s-1][j];
                store_invalid[s][j] = store_invalid[s-1][j];
            end
        end
        // the group now in stage 2 was in P1 this cycle
        if (group_valid[2]) begin
            for (int i = 0; i < group_loads[2]; i++) begin
                bank = lane_index[2][i][11:9];
                row = lane_index[2][i][8:2];
                lane_row[2][i] = predictor[bank][row] | {63'b0, stuck_predict[bank]};
                lane_lost[2][i] = sweeping || busy;
            end
        end

        // P0 CAPTURE
        group_valid[1] = 1'b0;
        group_memory[1] = 1'b0;
        group_loads[1] = 0;
        group_stores[1] = 0;
        group_ssn[1] = rn_ssn;
        if (!reset && !rn_flush && rn_valid != 8'b0) begin
            for (int b = 0; b < 8; b++)
                taken[b] = 1'b0;
            group_valid[1] = 1'b1;
            for (int k = 0; k < 8; k++) begin
                if (rn_valid[k] && rn_is_load[k] && group_loads[1] < 4) begin
                    lane_slot[1][group_loads[1]] = k[2:0];
                    lane_index[1][group_loads[1]] = hash_index(rn_pc[k*32 +: 32]);
                    lane_ptag[1][group_loads[1]] = hash_ptag(rn_pc[k*32 +: 32]);
                    lane_won[1][group_loads[1]] = !taken[hash_index(rn_pc[k*32 +: 32]) >> 9];
                    taken[hash_index(rn_pc[k*32 +: 32]) >> 9] = 1'b1;
                    lane_rid[1][group_loads[1]] = rid_counter + group_loads[1][9:0];
                    lane_before[1][group_loads[1]] = group_stores[1];
                    group_loads[1]++;
                    group_memory[1] = 1'b1;
                end else if (rn_valid[k] && rn_is_store[k] && !rn_is_load[k] && group_stores[1] < 2) begin
                    store_tag[1][group_stores[1]] = rn_store_tag[k*9 +: 9];
                    store_invalid[1][group_stores[1]] = 1'b0;
                    group_stores[1]++;
                    group_memory[1] = 1'b1;
                end
            end
            rid_counter = rid_counter + group_loads[1][9:0];
        end

        // PREDICTOR WRITE AT T4 AND THE SWEEP
        if (write_now) begin
            predictor[write_bank][write_row][write_entry*16 +: 16] = write_word;
            trainings_written++;
        end

        // VERIFY: V3 COMPARE, V1 READ, V0 CAPTURE
        next_done = '0;
        next_confirm = '0;
        for (int k = 0; k < 3; k++) begin
            if (verify_valid[3][k] && !reset) begin
                next_done[k] = 1'b1;
                next_confirm[k] = verify_entry_valid[3][k] && verify_entry_epoch[3][k] == verify_ssn[3][k][7:6]
                                  && verify_read[3][k] == verify_request[3][k] && verify_request[3][k][45:44] == 2'b11 && !busy;
            end
        end
        for (int k = 0; k < 3; k++) begin
            for (int s = 3; s >= 2; s--) begin
                verify_valid[s][k] = verify_valid[s-1][k] && !reset;
                verify_ssn[s][k] = verify_ssn[s-1][k];
                verify_request[s][k] = verify_request[s-1][k];
                verify_read[s][k] = verify_read[s-1][k];
                verify_entry_valid[s][k] = verify_entry_valid[s-1][k];
                verify_entry_epoch[s][k] = verify_entry_epoch[s-1][k];
            end
            if (verify_valid[2][k]) begin
                verify_read[2][k] = table_data[k][verify_ssn[2][k][5:0]] | {45'b0, stuck_table[2*k + verify_ssn[2][k][0]]};
                verify_entry_valid[2][k] = table_valid[verify_ssn[2][k][5:0]];
                verify_entry_epoch[2][k] = table_epoch[verify_ssn[2][k][5:0]];
            end
            verify_valid[1][k] = ls_vfy_valid[k] && !reset;
            verify_ssn[1][k] = ls_vfy_ssn[k*8 +: 8];
            verify_request[1][k] = {ls_vfy_size[k*2 +: 2], ls_vfy_addr[k*44 +: 44]};
        end

        // STORE-ADDRESS W1, AFTER THE FLUSH WINDOW CLEAR
        for (int x = 0; x < 64; x++) begin
            table_written[x] = 1'b0;
            if (flush_q && in_window({table_epoch[x], x[5:0]}, flush_point_q))
                table_valid[x] = 1'b0;
        end
        for (int p = 0; p < 2; p++) begin
            if (sta_valid_q[p] && !reset && !busy && sta_ssn_q[p][0] == p[0]
                && !(flush_q && in_window(sta_ssn_q[p], flush_point_q))) begin
                for (int k = 0; k < 3; k++)
                    table_data[k][sta_ssn_q[p][5:0]] = sta_data_q[p];
                table_valid[sta_ssn_q[p][5:0]] = 1'b1;
                table_epoch[sta_ssn_q[p][5:0]] = sta_ssn_q[p][7:6];
            end
        end
        for (int p = 0; p < 2; p++) begin
            sta_valid_q[p] = ls_sta_valid[p] && !reset;
            sta_ssn_q[p] = ls_sta_ssn[p*8 +: 8];
            sta_data_q[p] = {ls_sta_size[p*2 +: 2], ls_sta_addr[p*44 +: 44]};
        end

        // CONFIGURATION
        accept = cfg_req_valid && ready_q && !reset;
        if (held_q && !reset) begin
            value = '0;
            error = 1'b0;
            mask = 32'hffff_ffff;
            case (held_request_q[23:16])
                8'h00: begin
                    if (held_request_q[31])
                        control = held_request_q[1:0];
                    value = {16'b0, control};
                end
                8'h01: begin
                    value = {16'b0, !sweeping, idle[0]};
                    if (idle[0] != idle[1])
                        mask[0] = 1'b0;
                end
                8'h02: begin
                    if (held_request_q[31] && held_request_q[0] && !busy && !sweeping)
                        start_bist = 1'b1;
                end
                8'h03: begin
                    value[0] = busy;
                    value[1] = bist_ran && !busy;
                    value[2] = bist_ran && cycle > bist_start + 133 && bist_expect_fail != 18'b0;
                    if (bist_ran && bist_expect_fail != 18'b0 && cycle > bist_start + 128 && cycle <= bist_start + 136)
                        mask[2] = 1'b0;
                end
                8'h04: begin
                    if (bist_ran && cycle > bist_start + 133)
                        value = bist_expect_fail;
                    if (bist_ran && bist_expect_fail != 18'b0 && cycle > bist_start + 128 && cycle <= bist_start + 136)
                        mask[17:0] = ~bist_expect_fail;
                end
                default: error = 1'b1;
            endcase
            cfg_rsp_data = {error, 13'b0, value};
            cfg_rsp_mask = mask;
            cfg_rsp_known = 1'b1;
        end
        // The data holds the last response while valid is 0, through reset too
        if (reset) begin
            cfg_rsp_valid = 1'b0;
            ready_q = 1'b1;
            held_q = 1'b0;
        end else begin
            ready_q = !accept && !held_q && !(cfg_rsp_valid && !cfg_rsp_ready);
            cfg_rsp_valid = held_q || (cfg_rsp_valid && !cfg_rsp_ready);
            held_q = accept;
            held_request_q = cfg_req_data;
        end

        // BIST START: the table valid flops clear, every macro ends at zero
        if (start_bist) begin
            bist_ran = 1'b1;
            bist_start = cycle;
            bist_expect_fail = {stuck_record, stuck_table, stuck_predict};
            for (int x = 0; x < 64; x++)
                table_valid[x] = 1'b0;
            for (int b = 0; b < 8; b++)
                for (int r = 0; r < 128; r++)
                    predictor[b][r] = '0;
            for (int b = 0; b < 4; b++)
                for (int r = 0; r < 32; r++) begin
                    record[b][r] = '0;
                    record_unsure[b][r] = 1'b0;
                end
            for (int k = 0; k < 3; k++)
                for (int x = 0; x < 64; x++)
                    table_data[k][x] = '0;
        end

        // BUS
        if (bus_valid_1) begin
            ldb_out_data = bus_data_1;
            ldb_out_known = bus_known_1 && !reset;
        end
        ldb_out_valid = bus_valid_1 && !reset;
        bus_valid_1 = ldb_in_valid && !reset;
        if (ldb_in_valid) begin
            bus_data_1 = ldb_in_data;
            bus_known_1 = !reset;
        end

        // FLUSH AND FREE REGISTERS
        flush_q = rn_flush && !reset;
        flush_point_q = rn_ssn;
        for (int j = 0; j < 8; j++) begin
            free_valid_q[j] = rt_free_valid[j] && !reset;
            free_tag_q[j] = rt_free_tag[j*9 +: 9];
        end

        // OUTPUT REGISTERS
        rn_pred_valid = next_valid;
        rn_pred_remap = next_remap;
        rn_pred_slot = next_slot;
        rn_pred_tag = next_tag;
        rn_pred_ssn = next_ssn;
        rn_pred_rid = next_rid;
        rt_free_keep = next_keep;
        ls_vfy_done = next_done;
        ls_vfy_confirm = next_confirm;
        pred_known = !(reset && !reset_before);
        reset_before = reset;

        // RESET
        if (reset) begin
            rn_pred_valid = '0;
            rn_pred_remap = '0;
            rn_pred_slot = '0;
            rn_pred_tag = '0;
            rn_pred_ssn = '0;
            rn_pred_rid = '0;
            rt_free_keep = '0;
            ls_vfy_done = '0;
            ls_vfy_confirm = '0;
            for (int x = 0; x < 64; x++) begin
                ring_valid[x] = 1'b0;
                table_valid[x] = 1'b0;
            end
            for (int e = 0; e < TRACKER_DEPTH; e++) begin
                tracker_valid[e] = 1'b0;
                tracker_count[e] = 0;
            end
            for (int s = 1; s <= 4; s++) begin
                group_valid[s] = 1'b0;
                group_memory[s] = 1'b0;
                train_valid[s] = 1'b0;
            end
            for (int s = 1; s <= 3; s++)
                for (int k = 0; k < 3; k++)
                    verify_valid[s][k] = 1'b0;
            train_write_q = 1'b0;
            rid_counter = '0;
            control = 2'b11;
            // A BIST cut short leaves the macros in an unknown state
            if (bist_busy_at(cycle) || bist_busy_at(cycle + 1))
                for (int b = 0; b < 4; b++)
                    for (int r = 0; r < 32; r++)
                        record_unsure[b][r] = 1'b1;
            bist_ran = 1'b0;
            sweep_start = cycle + 1;
            // The sweep leaves the predictor at zero before any group can see it
            for (int b = 0; b < 8; b++)
                for (int r = 0; r < 128; r++)
                    predictor[b][r] = '0;
        end

        cycle = cycle + 1;
    end

endmodule
