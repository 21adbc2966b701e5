// March C- controller shared by all eighteen memory banks.
module mrn_bist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    output reg         busy,
    output reg         done,
    output reg  [17:0] fail,
    output reg         bist_active,
    output reg  [6:0]  bist_addr,
    output reg         bist_data,
    output reg         bist_expect,
    output reg         bist_rd_all,
    output reg         bist_wr_all,
    output reg         bist_cmp_all,
    output reg         bist_rd_low,
    output reg         bist_wr_low,
    output reg         bist_cmp_low,
    output reg         bist_clear,
    input  wire [17:0] error
);

    // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0).
    // phase, slot and bist_addr describe the operation issued in the current cycle.
    reg  [2:0] phase;
    reg        slot;                // second operation of a two-operation element
    reg        run;                 // an operation is issued this cycle

    // ELEMENT DECODE
    wire single = (phase == 3'd0) | (phase == 3'd5);
    wire descending = (phase == 3'd3) | (phase == 3'd4);
    wire address_last = descending ? (bist_addr == 7'd0) : (bist_addr == 7'd127);
    wire address_step = single | slot;
    wire last = (phase == 3'd5) & address_last;

    // NEXT OPERATION
    reg  [2:0] next_phase;
    reg  [6:0] next_address;
    reg        next_slot;

    always @(*) begin
        next_phase = phase;
        next_address = bist_addr;
        next_slot = 1'b1;
        if (start) begin
            next_phase = 3'd0;
            next_address = 7'd0;
            next_slot = 1'b0;
        end else if (address_step & address_last) begin
            next_phase = phase + 3'd1;
            next_address = ((phase == 3'd2) | (phase == 3'd3)) ? 7'd127 : 7'd0;
            next_slot = 1'b0;
        end else if (address_step) begin
            next_address = descending ? bist_addr - 7'd1 : bist_addr + 7'd1;
            next_slot = 1'b0;
        end
    end

    wire next_valid = start | (run & ~last);
    wire next_read = next_valid & (next_phase != 3'd0) & ~next_slot;
    wire next_write = next_valid & ((next_phase == 3'd0) | next_slot);
    wire next_low = next_address[6:5] == 2'b00;

    // SEQUENCE DATAPATH
    wire sequence_clk;

    mrn_clock_gate u_sequence_gate (
        .clk         (clk),
        .enable      (next_valid),
        .test_enable (scan_en),
        .gated_clk   (sequence_clk)
    );

    always @(posedge sequence_clk) begin
        phase <= next_phase;
        slot <= next_slot;
        bist_addr <= next_address;
        bist_data <= (next_phase == 3'd1) | (next_phase == 3'd3);
    end

    // STROBES
    reg read_all_delay;
    reg read_low_delay;

    always @(posedge clk) begin
        if (!rst_n) begin
            run <= 1'b0;
            bist_rd_all <= 1'b0;
            bist_wr_all <= 1'b0;
            bist_rd_low <= 1'b0;
            bist_wr_low <= 1'b0;
            read_all_delay <= 1'b0;
            read_low_delay <= 1'b0;
            bist_cmp_all <= 1'b0;
            bist_cmp_low <= 1'b0;
        end else begin
            run <= next_valid;
            bist_rd_all <= next_read;
            bist_wr_all <= next_write;
            bist_rd_low <= next_read & next_low;
            bist_wr_low <= next_write & next_low;
            read_all_delay <= bist_rd_all;
            read_low_delay <= bist_rd_low;
            bist_cmp_all <= read_all_delay;
            bist_cmp_low <= read_low_delay;
        end
    end

    // EXPECTED BACKGROUND
    // A read lands in the row registers one cycle after it is issued and is compared in the next.
    reg expect_delay;

    always @(posedge clk) begin
        expect_delay <= (phase == 3'd2) | (phase == 3'd4);
        bist_expect <= expect_delay;
    end

    // BUSY AND DONE
    // Busy holds until the error of the last compare has been folded into the fail bits.
    // bist_active is a copy of busy that drives only the collar muxes of the eighteen banks.
    wire pending = run | read_all_delay | bist_cmp_all;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            bist_active <= 1'b0;
            done <= 1'b0;
            bist_clear <= 1'b0;
        end else begin
            bist_clear <= start;
            if (start) begin
                busy <= 1'b1;
                bist_active <= 1'b1;
                done <= 1'b0;
            end else if (busy & ~pending) begin
                busy <= 1'b0;
                bist_active <= 1'b0;
                done <= 1'b1;
            end
        end
    end

    // FAIL BITS
    always @(posedge clk) begin
        if (!rst_n)
            fail <= 18'b0;
        else if (start)
            fail <= 18'b0;
        else if (busy)
            fail <= fail | error;
    end

endmodule
