// Rename group intake: PC hash, load lanes, bank arbitration and record ids.
module mrn_pred_lanes (
    input  wire         clk,
    input  wire         rst_n,

    // rename group at P0
    input  wire [7:0]   rn_valid,
    input  wire [7:0]   rn_is_load,
    input  wire [7:0]   rn_is_store,
    // PC bits 1:0 are not hashed.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [255:0] rn_pc,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [71:0]  rn_store_tag,
    input  wire [7:0]   rn_ssn,
    input  wire         rn_flush,

    input  wire         sweep_busy,
    input  wire         bist_busy,

    // registered flush and group SSN at P1
    output reg          flush,
    output reg  [7:0]   group_ssn,

    // stores at P1
    output reg  [1:0]   store_valid,
    output reg  [17:0]  store_tag,

    // bank reads at P1
    output wire [7:0]   bank_rd_en,
    output wire [55:0]  bank_rd_row,

    // lanes at P2
    output reg  [3:0]   lane_valid,
    output reg  [3:0]   lane_won,
    output reg  [31:0]  lane_bank,          // one-hot bank per lane
    output reg  [11:0]  lane_slot,
    output reg  [47:0]  lane_index,
    output reg  [31:0]  lane_ptag,
    output reg  [7:0]   lane_before,        // stores of the group ahead of the load
    output reg  [31:0]  lane_count,         // group SSN plus stores ahead
    output reg  [31:0]  lane_count_less,    // lane_count minus 1
    output reg  [39:0]  lane_rid,
    output reg  [1:0]   lane_base,          // record bank of lane 0

    output wire         busy
);

    integer k;

    function [3:0] count_ones;
        input [7:0] bits;
        integer n;
        begin
            count_ones = 4'd0;
            for (n = 0; n < 8; n = n + 1)
                count_ones = count_ones + {3'd0, bits[n]};
        end
    endfunction

    // P0 SLOT DECODE
    wire [7:0] slot_load  = rn_valid & rn_is_load & {8{~rn_flush}};
    wire [7:0] slot_store = rn_valid & rn_is_store & {8{~rn_flush}};

    wire [7:0]  slot_take;
    wire [15:0] slot_lane;
    wire [15:0] slot_before;
    wire [7:0]  slot_store_take;
    wire [7:0]  slot_store_second;
    wire [95:0] slot_index;
    wire [63:0] slot_ptag;
    wire [63:0] slot_want;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
            wire [7:0]  below        = (8'd1 << slot) - 8'd1;
            wire [3:0]  loads_below  = count_ones(slot_load & below);
            wire [3:0]  stores_below = count_ones(slot_store & below);
            wire [31:2] pc           = rn_pc[slot*32+2 +: 30];
            wire [11:0] index        = pc[13:2] ^ pc[25:14] ^ {6'd0, pc[31:26]};
            wire [7:0]  ptag         = pc[21:14] ^ pc[29:22] ^ {6'd0, pc[31:30]};

            // The unit takes the first four loads and the first two stores.
            assign slot_take[slot]               = slot_load[slot] & (loads_below < 4'd4);
            assign slot_lane[slot*2 +: 2]        = loads_below[1:0];
            assign slot_before[slot*2 +: 2]      = (stores_below > 4'd2) ? 2'd2 : stores_below[1:0];
            assign slot_store_take[slot]         = slot_store[slot] & (stores_below < 4'd2);
            assign slot_store_second[slot]       = stores_below[0];
            assign slot_index[slot*12 +: 12]     = index;
            assign slot_ptag[slot*8 +: 8]        = ptag;
            assign slot_want[slot*8 +: 8]        = {8{slot_take[slot]}} & (8'd1 << index[11:9]);
        end
    endgenerate

    // P0 STORE COMPACTION
    reg [1:0]  store_valid_next;
    reg [17:0] store_tag_next;

    always @(*) begin
        store_valid_next = 2'b00;
        store_tag_next   = 18'd0;
        for (k = 0; k < 8; k = k + 1) begin
            if (slot_store_take[k] & ~slot_store_second[k]) begin
                store_valid_next[0] = 1'b1;
                store_tag_next[8:0] = store_tag_next[8:0] | rn_store_tag[k*9 +: 9];
            end
            if (slot_store_take[k] & slot_store_second[k]) begin
                store_valid_next[1]  = 1'b1;
                store_tag_next[17:9] = store_tag_next[17:9] | rn_store_tag[k*9 +: 9];
            end
        end
    end

    // P0 REGISTERS
    reg [7:0]  take;
    reg [63:0] want;
    reg [15:0] lane_of_slot;
    reg [15:0] stores_ahead;
    reg [95:0] index;
    reg [63:0] ptag;

    always @(posedge clk) begin
        if (!rst_n) begin
            flush       <= 1'b0;
            take        <= 8'd0;
            want        <= 64'd0;
            store_valid <= 2'b00;
        end else begin
            flush       <= rn_flush;
            take        <= slot_take;
            want        <= slot_want;
            store_valid <= store_valid_next;
        end
    end

    always @(posedge clk) begin
        group_ssn    <= rn_ssn;
        store_tag    <= store_tag_next;
        lane_of_slot <= slot_lane;
        stores_ahead       <= slot_before;
        index        <= slot_index;
        ptag         <= slot_ptag;
    end

    // P1 BANK ARBITRATION
    // Lanes are in slot order, so the first slot that wants a bank is its first lane.
    reg [63:0] grant;
    reg [7:0]  wanted_below;
    reg [7:0]  read_enable;
    reg [55:0] read_row;
    reg [7:0]  slot_won;

    always @(*) begin
        wanted_below = 8'd0;
        for (k = 0; k < 8; k = k + 1) begin
            grant[k*8 +: 8] = want[k*8 +: 8] & ~wanted_below;
            wanted_below    = wanted_below | want[k*8 +: 8];
        end
    end

    always @(*) begin
        read_enable = wanted_below & {8{~sweep_busy}};
        read_row    = 56'd0;
        slot_won    = 8'd0;
        for (k = 0; k < 64; k = k + 1)
            read_row[(k%8)*7 +: 7] = read_row[(k%8)*7 +: 7] | ({7{grant[k]}} & index[(k/8)*12+2 +: 7]);
        for (k = 0; k < 8; k = k + 1)
            slot_won[k] = |grant[k*8 +: 8];
    end

    assign bank_rd_en  = read_enable;
    assign bank_rd_row = read_row;

    // P1 LANE COMPACTION
    // A read blocked by the sweep or by BIST counts as a lost bank, so its lane is not a hit.
    reg [31:0] select;
    reg [3:0]  valid_next;
    reg [3:0]  won_next;
    reg [31:0] bank_next;
    reg [11:0] slot_next;
    reg [47:0] index_next;
    reg [31:0] ptag_next;
    reg [7:0]  before_next;

    always @(*) begin
        for (k = 0; k < 32; k = k + 1)
            select[k] = take[k%8] & (lane_of_slot[(k%8)*2 +: 2] == k[4:3]);
    end

    always @(*) begin
        valid_next  = 4'd0;
        won_next    = 4'd0;
        bank_next   = 32'd0;
        slot_next   = 12'd0;
        index_next  = 48'd0;
        ptag_next   = 32'd0;
        before_next = 8'd0;
        for (k = 0; k < 32; k = k + 1) begin
            valid_next[k/8]            = valid_next[k/8] | select[k];
            won_next[k/8]              = won_next[k/8] | (select[k] & slot_won[k%8]);
            bank_next[(k/8)*8 +: 8]    = bank_next[(k/8)*8 +: 8] | ({8{select[k]}} & want[(k%8)*8 +: 8]);
            slot_next[(k/8)*3 +: 3]    = slot_next[(k/8)*3 +: 3] | ({3{select[k]}} & k[2:0]);
            index_next[(k/8)*12 +: 12] = index_next[(k/8)*12 +: 12] | ({12{select[k]}} & index[(k%8)*12 +: 12]);
            ptag_next[(k/8)*8 +: 8]    = ptag_next[(k/8)*8 +: 8] | ({8{select[k]}} & ptag[(k%8)*8 +: 8]);
            before_next[(k/8)*2 +: 2]  = before_next[(k/8)*2 +: 2] | ({2{select[k]}} & stores_ahead[(k%8)*2 +: 2]);
        end
        won_next = won_next & {4{~sweep_busy & ~bist_busy}};
    end

    // P1 LOAD STORE COUNTS
    wire [7:0] ssn_less = group_ssn - 8'd1;
    wire [7:0] ssn_more = group_ssn + 8'd1;
    wire [7:0] ssn_two  = group_ssn + 8'd2;

    reg [31:0] count_next;
    reg [31:0] count_less_next;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            case (before_next[k*2 +: 2])
                2'd0: begin
                    count_next[k*8 +: 8]      = group_ssn;
                    count_less_next[k*8 +: 8] = ssn_less;
                end
                2'd1: begin
                    count_next[k*8 +: 8]      = ssn_more;
                    count_less_next[k*8 +: 8] = group_ssn;
                end
                default: begin
                    count_next[k*8 +: 8]      = ssn_two;
                    count_less_next[k*8 +: 8] = ssn_more;
                end
            endcase
        end
    end

    // P1 RECORD IDS
    reg [9:0] record_counter;

    always @(posedge clk) begin
        if (!rst_n)
            record_counter <= 10'd0;
        else
            record_counter <= record_counter + {6'd0, count_ones(take)};
    end

    // P2 REGISTERS
    always @(posedge clk) begin
        if (!rst_n)
            lane_valid <= 4'd0;
        else
            lane_valid <= valid_next & {4{~flush}};
    end

    always @(posedge clk) begin
        lane_won        <= won_next;
        lane_bank       <= bank_next;
        lane_slot       <= slot_next;
        lane_index      <= index_next;
        lane_ptag       <= ptag_next;
        lane_before     <= before_next;
        lane_count      <= count_next;
        lane_count_less <= count_less_next;
        lane_rid        <= {record_counter + 10'd3, record_counter + 10'd2, record_counter + 10'd1, record_counter};
        lane_base       <= record_counter[1:0];
    end

    assign busy = |take | |store_valid | |lane_valid;

endmodule
