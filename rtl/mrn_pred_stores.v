// Stores of the groups in P1 to P4, invalidated by frees on their way to the ring.
module mrn_pred_stores (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        flush,                // registered flush discards P1..P4

    // stores at P1
    input  wire [1:0]  p1_valid,
    input  wire [17:0] p1_tag,
    input  wire [7:0]  p1_ssn,              // group SSN, store j has SSN + j

    // frees in F1
    input  wire [7:0]  free_valid,
    input  wire [71:0] free_tag,

    // stores at P4
    output reg  [1:0]  p4_valid,
    output reg  [17:0] p4_tag,
    output reg  [15:0] p4_ssn,
    output wire [1:0]  p4_live,             // not invalidated and not freed in this cycle

    output wire        busy
);

    function freed;
        input [8:0]  tag;
        input [7:0]  valid;
        input [71:0] tags;
        integer n;
        begin
            freed = 1'b0;
            for (n = 0; n < 8; n = n + 1)
                freed = freed | (valid[n] & (tags[n*9 +: 9] == tag));
        end
    endfunction

    // FREE MATCH PER STAGE
    reg  [1:0]  p2_valid;
    reg  [17:0] p2_tag;
    reg  [7:0]  p2_ssn;
    reg  [1:0]  p2_invalid;
    reg  [1:0]  p3_valid;
    reg  [17:0] p3_tag;
    reg  [7:0]  p3_ssn;
    reg  [1:0]  p3_invalid;
    reg  [1:0]  p4_invalid;

    wire [1:0] p1_freed = {freed(p1_tag[17:9], free_valid, free_tag), freed(p1_tag[8:0], free_valid, free_tag)};
    wire [1:0] p2_freed = {freed(p2_tag[17:9], free_valid, free_tag), freed(p2_tag[8:0], free_valid, free_tag)};
    wire [1:0] p3_freed = {freed(p3_tag[17:9], free_valid, free_tag), freed(p3_tag[8:0], free_valid, free_tag)};
    wire [1:0] p4_freed = {freed(p4_tag[17:9], free_valid, free_tag), freed(p4_tag[8:0], free_valid, free_tag)};

    assign p4_live = ~p4_invalid & ~p4_freed;

    // STAGE VALIDS
    always @(posedge clk) begin
        if (!rst_n) begin
            p2_valid <= 2'b00;
            p3_valid <= 2'b00;
            p4_valid <= 2'b00;
        end else begin
            p2_valid <= p1_valid & {2{~flush}};
            p3_valid <= p2_valid & {2{~flush}};
            p4_valid <= p3_valid & {2{~flush}};
        end
    end

    // STAGE PAYLOAD
    always @(posedge clk) begin
        p2_tag     <= p1_tag;
        p2_ssn     <= p1_ssn;
        p2_invalid <= p1_freed;
        p3_tag     <= p2_tag;
        p3_ssn     <= p2_ssn;
        p3_invalid <= p2_invalid | p2_freed;
        p4_tag     <= p3_tag;
        p4_ssn     <= {p3_ssn + 8'd1, p3_ssn};
        p4_invalid <= p3_invalid | p3_freed;
    end

    assign busy = |p1_valid | |p2_valid | |p3_valid | |p4_valid;

endmodule
