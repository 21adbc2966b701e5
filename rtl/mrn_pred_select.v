// Entry select, hit check, predicted SSN and record write of each load lane.
module mrn_pred_select (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         flush,              // registered flush discards P1..P4

    // lanes at P2
    input  wire [3:0]   p2_valid,
    input  wire [3:0]   p2_won,
    input  wire [31:0]  p2_bank,
    input  wire [11:0]  p2_slot,
    input  wire [47:0]  p2_index,
    input  wire [31:0]  p2_ptag,
    input  wire [7:0]   p2_before,
    input  wire [31:0]  p2_count,
    input  wire [31:0]  p2_count_less,
    input  wire [39:0]  p2_rid,
    input  wire [1:0]   p2_base,

    // bank row registers at P3
    input  wire [511:0] row,

    // record writes at P3, per record bank
    output reg  [3:0]   rec_wr_en,
    output reg  [19:0]  rec_wr_row,
    output reg  [183:0] rec_wr_data,

    // lanes at P4
    output reg  [3:0]   p4_valid,
    output reg  [3:0]   p4_hit,
    output reg  [3:0]   p4_confident,
    output reg  [31:0]  p4_ssn,             // predicted store
    output reg  [7:0]   p4_bypass,          // per lane: store 1, store 0 of the group
    output reg  [11:0]  p4_slot,
    output reg  [39:0]  p4_rid,

    output wire         busy
);

    integer k;

    // P2 ENTRY SELECT DECODE
    // One-hot over {bank, entry}, so that P3 starts with a flat 32:1 AND-OR.
    reg [127:0] word_select_next;
    reg [15:0]  record_lane_next;           // per record bank, one-hot lane
    reg [1:0]   record_bank;

    always @(*) begin
        for (k = 0; k < 128; k = k + 1)
            word_select_next[k] = p2_won[k/32] & p2_bank[(k/32)*8 + (k%32)/4] & (p2_index[(k/32)*12 +: 2] == k[1:0]);
        for (k = 0; k < 16; k = k + 1) begin
            record_bank         = p2_base + k[1:0];
            record_lane_next[k] = (record_bank == k[3:2]);
        end
    end

    // P3 REGISTERS
    reg [3:0]   p3_valid;
    reg [3:0]   p3_won;
    reg [127:0] word_select;
    reg [15:0]  record_lane;
    reg [11:0]  p3_slot;
    reg [47:0]  p3_index;
    reg [31:0]  p3_ptag;
    reg [7:0]   p3_before;
    reg [31:0]  p3_count;
    reg [31:0]  p3_count_less;
    reg [39:0]  p3_rid;

    always @(posedge clk) begin
        if (!rst_n)
            p3_valid <= 4'd0;
        else
            p3_valid <= p2_valid & {4{~flush}};
    end

    always @(posedge clk) begin
        p3_won        <= p2_won;
        word_select   <= word_select_next;
        record_lane   <= record_lane_next;
        p3_slot       <= p2_slot;
        p3_index      <= p2_index;
        p3_ptag       <= p2_ptag;
        p3_before     <= p2_before;
        p3_count      <= p2_count;
        p3_count_less <= p2_count_less;
        p3_rid        <= p2_rid;
    end

    // P3 ENTRY WORD
    // Entry bits: 15:8 tag, 7:2 distance, 1:0 confidence.
    reg [63:0] word;

    always @(*) begin
        word = 64'd0;
        for (k = 0; k < 128; k = k + 1)
            word[(k/32)*16 +: 16] = word[(k/32)*16 +: 16] | ({16{word_select[k]}} & row[(k%32)*16 +: 16]);
    end

    // P3 HIT AND PREDICTED SSN
    reg [3:0]   hit;
    reg [3:0]   confident;
    reg [31:0]  predicted;
    reg [7:0]   bypass;
    reg [5:0]   distance;
    reg [1:0]   ahead;
    reg [183:0] record;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            distance                = word[k*16+2 +: 6];
            ahead                   = p3_before[k*2 +: 2];
            hit[k]                  = p3_won[k] & (word[k*16+8 +: 8] == p3_ptag[k*8 +: 8]);
            confident[k]            = hit[k] & word[k*16+1];
            predicted[k*8 +: 8]     = p3_count_less[k*8 +: 8] - {2'd0, distance};
            // Distance below the stores ahead points at store (ahead - 1 - distance) of the group.
            bypass[k*2]             = ((ahead == 2'd1) & (distance == 6'd0)) | ((ahead == 2'd2) & (distance == 6'd1));
            bypass[k*2+1]           = (ahead == 2'd2) & (distance == 6'd0);
            record[k*46 +: 46]      = {6'd0, p3_rid[k*10+7 +: 3], p3_count[k*8 +: 8], hit[k], word[k*16 +: 2], distance, p3_ptag[k*8 +: 8], p3_index[k*12 +: 12]};
        end
    end

    // P3 RECORD WRITE
    // Lane i has record id base + i, so the four lanes always meet four different banks.
    always @(*) begin
        rec_wr_en   = 4'd0;
        rec_wr_row  = 20'd0;
        rec_wr_data = 184'd0;
        for (k = 0; k < 16; k = k + 1) begin
            rec_wr_en[k/4]            = rec_wr_en[k/4] | (record_lane[k] & p3_valid[k%4]);
            rec_wr_row[(k/4)*5 +: 5]  = rec_wr_row[(k/4)*5 +: 5] | ({5{record_lane[k]}} & p3_rid[(k%4)*10+2 +: 5]);
            rec_wr_data[(k/4)*46 +: 46] = rec_wr_data[(k/4)*46 +: 46] | ({46{record_lane[k]}} & record[(k%4)*46 +: 46]);
        end
    end

    // P4 REGISTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            p4_valid     <= 4'd0;
            p4_hit       <= 4'd0;
            p4_confident <= 4'd0;
        end else begin
            p4_valid     <= p3_valid & {4{~flush}};
            p4_hit       <= hit & p3_valid;
            p4_confident <= confident & p3_valid;
        end
    end

    always @(posedge clk) begin
        p4_ssn    <= predicted;
        p4_bypass <= bypass;
        p4_slot   <= p3_slot;
        p4_rid    <= p3_rid;
    end

    assign busy = |p3_valid | |p4_valid;

endmodule
