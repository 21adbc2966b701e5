// One load pipe of the verify, from its request to confirm or replay.
module mrn_verify_pipe (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // request at V0
    input  wire         request_valid,
    input  wire [7:0]   request_ssn,
    input  wire [43:0]  request_addr,
    input  wire [1:0]   request_size,

    // table of this pipe's copy
    input  wire [63:0]  entry_valid,
    input  wire [127:0] entry_epoch,
    output wire         read_even,
    output wire         read_odd,
    output wire [4:0]   read_row,
    input  wire [45:0]  row_even,
    input  wire [45:0]  row_odd,

    input  wire         bist_busy,

    // answer at V4
    output reg          done,
    output reg          confirm,
    output wire         busy_next             // a verify in V1 to V4 next cycle
);

    // V0 REGISTERS
    reg         read_valid;
    reg  [7:0]  read_ssn;
    reg  [43:0] read_addr;
    reg  [1:0]  read_size;
    wire        read_clk;

    always @(posedge clk) begin
        if (!rst_n)
            read_valid <= 1'b0;
        else
            read_valid <= request_valid;
    end

    mrn_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (request_valid),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_ssn <= request_ssn;
        read_addr <= request_addr;
        read_size <= request_size;
    end

    // V1 READ ADDRESS AND ENTRY SAMPLE
    assign read_even = read_valid & ~read_ssn[0];
    assign read_odd = read_valid & read_ssn[0];
    assign read_row = read_ssn[5:1];

    wire       sample_valid = entry_valid[read_ssn[5:0]];
    wire [1:0] sample_epoch = entry_epoch[{read_ssn[5:0], 1'b0} +: 2];

    reg         access_valid;
    reg  [1:0]  access_epoch;
    reg         access_odd;
    reg  [43:0] access_addr;
    reg  [1:0]  access_size;
    reg         access_entry_valid;
    reg  [1:0]  access_entry_epoch;
    wire        access_clk;

    always @(posedge clk) begin
        if (!rst_n)
            access_valid <= 1'b0;
        else
            access_valid <= read_valid;
    end

    mrn_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always @(posedge access_clk) begin
        access_epoch <= read_ssn[7:6];
        access_odd <= read_ssn[0];
        access_addr <= read_addr;
        access_size <= read_size;
        access_entry_valid <= sample_valid;
        access_entry_epoch <= sample_epoch;
    end

    // V2 MACRO ACCESS
    reg         compare_valid;
    reg  [1:0]  compare_epoch;
    reg         compare_odd;
    reg  [43:0] compare_addr;
    reg  [1:0]  compare_size;
    reg         compare_entry_valid;
    reg  [1:0]  compare_entry_epoch;
    wire        compare_clk;

    always @(posedge clk) begin
        if (!rst_n)
            compare_valid <= 1'b0;
        else
            compare_valid <= access_valid;
    end

    mrn_clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (access_valid),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    always @(posedge compare_clk) begin
        compare_epoch <= access_epoch;
        compare_odd <= access_odd;
        compare_addr <= access_addr;
        compare_size <= access_size;
        compare_entry_valid <= access_entry_valid;
        compare_entry_epoch <= access_entry_epoch;
    end

    // V3 COMPARE
    wire [45:0] row = compare_odd ? row_odd : row_even;

    // Only a full-width load may confirm, because a narrow load's extended result differs from the store's register.
    wire full_width = compare_size == 2'b11;
    wire match = compare_entry_valid & (compare_entry_epoch == compare_epoch) & (row == {compare_size, compare_addr}) & full_width & ~bist_busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
            confirm <= 1'b0;
        end else begin
            done <= compare_valid;
            confirm <= compare_valid & match;
        end
    end

    // BUSY
    assign busy_next = request_valid | read_valid | access_valid | compare_valid;

endmodule
