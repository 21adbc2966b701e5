// One store-address pipe into the verify table copies.
module mrn_verify_write #(
    parameter [0:0] PARITY = 1'b0         // SSN bit 0 that this pipe carries
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // store address at W0
    input  wire        store_valid,
    input  wire [7:0]  store_ssn,
    input  wire [43:0] store_addr,
    input  wire [1:0]  store_size,

    input  wire        flush_pending,
    input  wire [7:0]  flush_ssn,
    input  wire        bist_busy,

    // write at W1
    output wire        write_en,
    output wire [4:0]  write_row,
    output wire [1:0]  write_epoch,
    output reg  [45:0] write_data
);

    // W0 REGISTERS
    reg        write_valid;
    reg  [7:0] write_ssn;
    wire       write_clk;

    always @(posedge clk) begin
        if (!rst_n)
            write_valid <= 1'b0;
        else
            write_valid <= store_valid;
    end

    mrn_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (store_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        write_ssn <= store_ssn;
        write_data <= {store_size, store_addr};
    end

    // W1 DROPS
    wire squashed = flush_pending & ((write_ssn - flush_ssn) < 8'd128);
    wire parity_match = write_ssn[0] == PARITY;

    assign write_en = write_valid & parity_match & ~squashed & ~bist_busy;
    assign write_row = write_ssn[5:1];
    assign write_epoch = write_ssn[7:6];

endmodule
