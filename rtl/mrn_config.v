// Configuration packet channel and its registers.
module mrn_config (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_req_valid,
    output wire        cfg_req_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] cfg_req_data,    // reserved bits and write data above bit 1 unused
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         cfg_rsp_valid,
    input  wire        cfg_rsp_ready,
    output wire [31:0] cfg_rsp_data,
    output wire        predict_enable,
    output wire        train_enable,
    output wire        bist_start,
    input  wire        idle,
    input  wire        sweep_busy,
    input  wire        bist_busy,
    input  wire        bist_done,
    input  wire [17:0] bist_fail
);

    localparam [7:0] ADDRESS_CTRL        = 8'h00;
    localparam [7:0] ADDRESS_STATUS      = 8'h01;
    localparam [7:0] ADDRESS_BIST_CMD    = 8'h02;
    localparam [7:0] ADDRESS_BIST_STATUS = 8'h03;
    localparam [7:0] ADDRESS_BIST_FAIL   = 8'h04;

    // REQUEST
    reg       ready;                // no request held and no response waiting
    reg       request_valid;
    reg       request_write;
    reg [7:0] request_address;
    reg [1:0] request_data;         // only write data bits 1:0 are used

    // The reset term keeps the first reset cycle from accepting a request.
    assign cfg_req_ready = ready & rst_n;

    wire accept = cfg_req_valid & cfg_req_ready;
    wire response_taken = cfg_rsp_valid & cfg_rsp_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b1;
            request_valid <= 1'b0;
        end else begin
            request_valid <= accept;
            if (accept)
                ready <= 1'b0;
            else if (response_taken)
                ready <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            request_write <= cfg_req_data[31];
            request_address <= cfg_req_data[23:16];
            request_data <= cfg_req_data[1:0];
        end
    end

    // REGISTERS
    reg [1:0] control;

    wire control_write = request_valid & request_write & (request_address == ADDRESS_CTRL);
    wire start_write = request_valid & request_write & (request_address == ADDRESS_BIST_CMD) & request_data[0];

    always @(posedge clk) begin
        if (!rst_n)
            control <= 2'b11;
        else if (control_write)
            control <= request_data;
    end

    assign predict_enable = control[0];
    assign train_enable = control[1];

    // A start is dropped while the test runs or before the predictor sweep has finished.
    assign bist_start = start_write & ~bist_busy & ~sweep_busy;

    // READ VALUE
    reg [17:0] value;

    wire error = request_address > ADDRESS_BIST_FAIL;

    always @(*) begin
        case (request_address)
            ADDRESS_CTRL:
                value = {16'b0, request_write ? request_data : control};
            ADDRESS_STATUS:
                value = {16'b0, ~sweep_busy, idle};
            ADDRESS_BIST_STATUS:
                value = {15'b0, |bist_fail, bist_done, bist_busy};
            ADDRESS_BIST_FAIL:
                value = bist_fail;
            default:
                value = 18'b0;      // BIST_CMD and unknown addresses
        endcase
    end

    // RESPONSE
    reg [17:0] response_value;
    reg        response_error;

    always @(posedge clk) begin
        if (!rst_n)
            cfg_rsp_valid <= 1'b0;
        else if (request_valid)
            cfg_rsp_valid <= 1'b1;
        else if (cfg_rsp_ready)
            cfg_rsp_valid <= 1'b0;
    end

    // The response word keeps its last value through reset, as no response comes from a
    // request whose execute cycle falls in reset.
    always @(posedge clk) begin
        if (rst_n & request_valid) begin
            response_value <= value;
            response_error <= error;
        end
    end

    assign cfg_rsp_data = {response_error, 13'b0, response_value};

endmodule
