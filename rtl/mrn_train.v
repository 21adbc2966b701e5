// Training of the predictor from the load-store unit's forwarding store.
module mrn_train (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // TRAINING MESSAGE
    input  wire         ls_trn_valid,
    input  wire [9:0]   ls_trn_rid,
    input  wire         ls_trn_found,
    input  wire [7:0]   ls_trn_ssn,

    input  wire         train_enable,
    input  wire         bist_busy,
    input  wire         sweep_busy,

    // RECORD WRITES FROM P3
    input  wire [3:0]   rec_wr_en,
    input  wire [19:0]  rec_wr_row,
    input  wire [183:0] rec_wr_data,

    // PREDICTOR WRITE AT T4
    output reg          pred_wr_en,
    output reg  [2:0]   pred_wr_bank,
    output reg  [6:0]   pred_wr_row,
    output reg  [1:0]   pred_wr_entry,
    output reg  [15:0]  pred_wr_word,

    // BIST
    input  wire         bist_active,
    // The 32-row banks take address bits 4:0 only.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [6:0]   bist_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         bist_data,
    input  wire         bist_expect,
    input  wire         bist_rd_low,
    input  wire         bist_wr_low,
    input  wire         bist_cmp_low,
    output wire [3:0]   bist_error,

    output reg          train_busy
);

    // T0 REGISTERS
    reg        read_valid;
    reg  [9:0] read_rid;
    reg        read_found;
    reg  [7:0] read_ssn;
    wire       read_clk;

    always @(posedge clk) begin
        if (!rst_n)
            read_valid <= 1'b0;
        else
            read_valid <= ls_trn_valid;
    end

    mrn_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (ls_trn_valid),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_rid <= ls_trn_rid;
        read_found <= ls_trn_found;
        read_ssn <= ls_trn_ssn;
    end

    // T1 RECORD READ
    wire [3:0] read_bank;
    wire [4:0] read_row = read_rid[6:2];

    assign read_bank[0] = read_valid & (read_rid[1:0] == 2'd0);
    assign read_bank[1] = read_valid & (read_rid[1:0] == 2'd1);
    assign read_bank[2] = read_valid & (read_rid[1:0] == 2'd2);
    assign read_bank[3] = read_valid & (read_rid[1:0] == 2'd3);

    // A record read while the BIST owns the macros returns no record, so the message is dropped here.
    wire       access_valid_next = read_valid & ~bist_busy;

    reg        access_valid;
    reg  [2:0] access_generation;
    reg  [1:0] access_bank;
    reg        access_found;
    reg  [7:0] access_ssn;
    wire       access_clk;

    always @(posedge clk) begin
        if (!rst_n)
            access_valid <= 1'b0;
        else
            access_valid <= access_valid_next;
    end

    mrn_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always @(posedge access_clk) begin
        access_generation <= read_rid[9:7];
        access_bank <= read_rid[1:0];
        access_found <= read_found;
        access_ssn <= read_ssn;
    end

    // T2 ROW REGISTER
    reg        decide_valid;
    reg  [2:0] decide_generation;
    reg  [1:0] decide_bank;
    reg        decide_found;
    reg  [7:0] decide_ssn;
    wire       decide_clk;

    always @(posedge clk) begin
        if (!rst_n)
            decide_valid <= 1'b0;
        else
            decide_valid <= access_valid;
    end

    mrn_clock_gate u_decide_gate (
        .clk         (clk),
        .enable      (access_valid),
        .test_enable (scan_en),
        .gated_clk   (decide_clk)
    );

    always @(posedge decide_clk) begin
        decide_generation <= access_generation;
        decide_bank <= access_bank;
        decide_found <= access_found;
        decide_ssn <= access_ssn;
    end

    // RECORD BANKS
    // Record bits 45:40 are written as zero and never read back.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [45:0] record_row_0;
    wire [45:0] record_row_1;
    wire [45:0] record_row_2;
    wire [45:0] record_row_3;
    /* verilator lint_on UNUSEDSIGNAL */

    mrn_bank #(
        .WIDTH  (46),
        .ADDR_W (5)
    ) u_bank_0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rd_en       (read_bank[0]),
        .rd_addr     (read_row),
        .wr_en       (rec_wr_en[0]),
        .wr_addr     (rec_wr_row[4:0]),
        .wr_data     (rec_wr_data[45:0]),
        .wr_mask     ({46{1'b1}}),
        .row         (record_row_0),
        .bist_active (bist_active),
        .bist_addr   (bist_addr[4:0]),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_rd     (bist_rd_low),
        .bist_wr     (bist_wr_low),
        .bist_cmp    (bist_cmp_low),
        .bist_error  (bist_error[0])
    );

    mrn_bank #(
        .WIDTH  (46),
        .ADDR_W (5)
    ) u_bank_1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rd_en       (read_bank[1]),
        .rd_addr     (read_row),
        .wr_en       (rec_wr_en[1]),
        .wr_addr     (rec_wr_row[9:5]),
        .wr_data     (rec_wr_data[91:46]),
        .wr_mask     ({46{1'b1}}),
        .row         (record_row_1),
        .bist_active (bist_active),
        .bist_addr   (bist_addr[4:0]),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_rd     (bist_rd_low),
        .bist_wr     (bist_wr_low),
        .bist_cmp    (bist_cmp_low),
        .bist_error  (bist_error[1])
    );

    mrn_bank #(
        .WIDTH  (46),
        .ADDR_W (5)
    ) u_bank_2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rd_en       (read_bank[2]),
        .rd_addr     (read_row),
        .wr_en       (rec_wr_en[2]),
        .wr_addr     (rec_wr_row[14:10]),
        .wr_data     (rec_wr_data[137:92]),
        .wr_mask     ({46{1'b1}}),
        .row         (record_row_2),
        .bist_active (bist_active),
        .bist_addr   (bist_addr[4:0]),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_rd     (bist_rd_low),
        .bist_wr     (bist_wr_low),
        .bist_cmp    (bist_cmp_low),
        .bist_error  (bist_error[2])
    );

    mrn_bank #(
        .WIDTH  (46),
        .ADDR_W (5)
    ) u_bank_3 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rd_en       (read_bank[3]),
        .rd_addr     (read_row),
        .wr_en       (rec_wr_en[3]),
        .wr_addr     (rec_wr_row[19:15]),
        .wr_data     (rec_wr_data[183:138]),
        .wr_mask     ({46{1'b1}}),
        .row         (record_row_3),
        .bist_active (bist_active),
        .bist_addr   (bist_addr[4:0]),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_rd     (bist_rd_low),
        .bist_wr     (bist_wr_low),
        .bist_cmp    (bist_cmp_low),
        .bist_error  (bist_error[3])
    );

    // T3 DECISION
    wire [39:0] record = decide_bank[1] ? (decide_bank[0] ? record_row_3[39:0] : record_row_2[39:0]) : (decide_bank[0] ? record_row_1[39:0] : record_row_0[39:0]);

    wire [11:0] record_index = record[11:0];
    wire [7:0]  record_tag = record[19:12];
    wire [5:0]  record_distance = record[25:20];
    wire [1:0]  record_confidence = record[27:26];
    wire        record_hit = record[28];
    wire [7:0]  record_count = record[36:29];
    wire [2:0]  record_generation = record[39:37];

    // Adding the complement of the store's SSN gives count - 1 - SSN modulo 256.
    wire [7:0]  actual_distance = record_count + ~decide_ssn;
    wire        in_range = actual_distance[7:6] == 2'b00;
    wire        same_distance = actual_distance[5:0] == record_distance;
    wire        same_generation = record_generation == decide_generation;

    wire        useful = decide_found ? in_range : record_hit;
    wire        allowed = train_enable & ~bist_busy & ~sweep_busy;
    wire        write_next = decide_valid & same_generation & useful & allowed;

    wire [1:0]  stronger = (record_confidence == 2'd3) ? 2'd3 : record_confidence + 2'd1;
    wire [5:0]  new_distance = decide_found ? actual_distance[5:0] : record_distance;
    wire [1:0]  new_confidence = ~decide_found ? 2'd0 : ~record_hit ? 2'd1 : same_distance ? stronger : 2'd0;

    // T4 PREDICTOR WRITE
    wire        write_clk;

    always @(posedge clk) begin
        if (!rst_n)
            pred_wr_en <= 1'b0;
        else
            pred_wr_en <= write_next;
    end

    mrn_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (decide_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        pred_wr_bank <= record_index[11:9];
        pred_wr_row <= record_index[8:2];
        pred_wr_entry <= record_index[1:0];
        pred_wr_word <= {record_tag, new_distance, new_confidence};
    end

    // BUSY
    always @(posedge clk) begin
        if (!rst_n)
            train_busy <= 1'b0;
        else
            train_busy <= ls_trn_valid | access_valid_next | access_valid | write_next;
    end

endmodule
