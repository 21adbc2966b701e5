// Two register stages of the load-data bus.
module mrn_ldb (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         ldb_in_valid,
    input  wire [287:0] ldb_in_data,
    output reg          ldb_out_valid,
    output reg  [287:0] ldb_out_data,
    output wire         ldb_busy
);

    reg         stage1_valid;
    reg [287:0] stage1_data;
    wire        stage1_clk;
    wire        stage2_clk;

    // VALID BITS
    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            ldb_out_valid <= 1'b0;
        end else begin
            stage1_valid <= ldb_in_valid;
            ldb_out_valid <= stage1_valid;
        end
    end

    assign ldb_busy = stage1_valid | ldb_out_valid;

    // STAGE 1 DATA
    mrn_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (ldb_in_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    always @(posedge stage1_clk) begin
        stage1_data <= ldb_in_data;
    end

    // STAGE 2 DATA
    mrn_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always @(posedge stage2_clk) begin
        ldb_out_data <= stage1_data;
    end

endmodule
