// Verify of predicted stores against three copies of the store address table.
module mrn_verify (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // STORE-ADDRESS PIPES
    input  wire [1:0]   ls_sta_valid,
    input  wire [15:0]  ls_sta_ssn,
    input  wire [87:0]  ls_sta_addr,
    input  wire [3:0]   ls_sta_size,

    // LOAD PIPES
    input  wire [2:0]   ls_vfy_valid,
    input  wire [23:0]  ls_vfy_ssn,
    input  wire [131:0] ls_vfy_addr,
    input  wire [5:0]   ls_vfy_size,
    output wire [2:0]   ls_vfy_done,
    output wire [2:0]   ls_vfy_confirm,

    // FLUSH
    input  wire         rn_flush,
    input  wire [7:0]   rn_ssn,

    // BIST
    input  wire         bist_busy,
    input  wire         bist_clear,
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
    output wire [5:0]   bist_error,

    output reg          verify_busy
);

    // FLUSH REGISTERS
    reg       flush_pending;
    reg [7:0] flush_ssn;
    wire      flush_clk;

    always @(posedge clk) begin
        if (!rst_n)
            flush_pending <= 1'b0;
        else
            flush_pending <= rn_flush;
    end

    mrn_clock_gate u_flush_gate (
        .clk         (clk),
        .enable      (rn_flush),
        .test_enable (scan_en),
        .gated_clk   (flush_clk)
    );

    always @(posedge flush_clk) begin
        flush_ssn <= rn_ssn;
    end

    // STORE-ADDRESS WRITES
    wire        write_even;
    wire [4:0]  write_even_row;
    wire [1:0]  write_even_epoch;
    wire [45:0] write_even_data;
    wire        write_odd;
    wire [4:0]  write_odd_row;
    wire [1:0]  write_odd_epoch;
    wire [45:0] write_odd_data;

    mrn_verify_write #(
        .PARITY (1'b0)
    ) u_write_0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .store_valid   (ls_sta_valid[0]),
        .store_ssn     (ls_sta_ssn[7:0]),
        .store_addr    (ls_sta_addr[43:0]),
        .store_size    (ls_sta_size[1:0]),
        .flush_pending (flush_pending),
        .flush_ssn     (flush_ssn),
        .bist_busy     (bist_busy),
        .write_en      (write_even),
        .write_row     (write_even_row),
        .write_epoch   (write_even_epoch),
        .write_data    (write_even_data)
    );

    mrn_verify_write #(
        .PARITY (1'b1)
    ) u_write_1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .store_valid   (ls_sta_valid[1]),
        .store_ssn     (ls_sta_ssn[15:8]),
        .store_addr    (ls_sta_addr[87:44]),
        .store_size    (ls_sta_size[3:2]),
        .flush_pending (flush_pending),
        .flush_ssn     (flush_ssn),
        .bist_busy     (bist_busy),
        .write_en      (write_odd),
        .write_row     (write_odd_row),
        .write_epoch   (write_odd_epoch),
        .write_data    (write_odd_data)
    );

    // ENTRY VALID AND EPOCH
    wire [63:0]  entry_valid;
    wire [127:0] entry_epoch;

    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_entry
            localparam [5:0] INDEX = entry;

            reg       valid;
            reg [1:0] epoch;

            wire       written = INDEX[0] ? write_odd & (write_odd_row == INDEX[5:1]) : write_even & (write_even_row == INDEX[5:1]);
            wire [1:0] written_epoch = INDEX[0] ? write_odd_epoch : write_even_epoch;
            wire       squashed = flush_pending & (({epoch, INDEX} - flush_ssn) < 8'd128);

            // A write takes the entry from any squashed store, and the BIST start clears every entry.
            always @(posedge clk) begin
                if (!rst_n)
                    valid <= 1'b0;
                else if (bist_clear)
                    valid <= 1'b0;
                else if (written)
                    valid <= 1'b1;
                else if (squashed)
                    valid <= 1'b0;
            end

            always @(posedge clk) begin
                if (written)
                    epoch <= written_epoch;
            end

            assign entry_valid[entry] = valid;
            assign entry_epoch[entry*2 +: 2] = epoch;
        end
    endgenerate

    // PIPE 0 TABLE COPY
    wire        read_p0_even;
    wire        read_p0_odd;
    wire [4:0]  read_p0_row;
    wire [45:0] row_p0_even;
    wire [45:0] row_p0_odd;
    wire        busy_next_p0;

    mrn_bank #(
        .WIDTH  (46),
        .ADDR_W (5)
    ) u_bank_p0_even (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rd_en       (read_p0_even),
        .rd_addr     (read_p0_row),
        .wr_en       (write_even),
        .wr_addr     (write_even_row),
        .wr_data     (write_even_data),
        .wr_mask     ({46{1'b1}}),
        .row         (row_p0_even),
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
    ) u_bank_p0_odd (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rd_en       (read_p0_odd),
        .rd_addr     (read_p0_row),
        .wr_en       (write_odd),
        .wr_addr     (write_odd_row),
        .wr_data     (write_odd_data),
        .wr_mask     ({46{1'b1}}),
        .row         (row_p0_odd),
        .bist_active (bist_active),
        .bist_addr   (bist_addr[4:0]),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_rd     (bist_rd_low),
        .bist_wr     (bist_wr_low),
        .bist_cmp    (bist_cmp_low),
        .bist_error  (bist_error[1])
    );

    mrn_verify_pipe u_pipe_0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .request_valid (ls_vfy_valid[0]),
        .request_ssn   (ls_vfy_ssn[7:0]),
        .request_addr  (ls_vfy_addr[43:0]),
        .request_size  (ls_vfy_size[1:0]),
        .entry_valid   (entry_valid),
        .entry_epoch   (entry_epoch),
        .read_even     (read_p0_even),
        .read_odd      (read_p0_odd),
        .read_row      (read_p0_row),
        .row_even      (row_p0_even),
        .row_odd       (row_p0_odd),
        .bist_busy     (bist_busy),
        .done          (ls_vfy_done[0]),
        .confirm       (ls_vfy_confirm[0]),
        .busy_next     (busy_next_p0)
    );

    // PIPE 1 TABLE COPY
    wire        read_p1_even;
    wire        read_p1_odd;
    wire [4:0]  read_p1_row;
    wire [45:0] row_p1_even;
    wire [45:0] row_p1_odd;
    wire        busy_next_p1;

    mrn_bank #(
        .WIDTH  (46),
        .ADDR_W (5)
    ) u_bank_p1_even (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rd_en       (read_p1_even),
        .rd_addr     (read_p1_row),
        .wr_en       (write_even),
        .wr_addr     (write_even_row),
        .wr_data     (write_even_data),
        .wr_mask     ({46{1'b1}}),
        .row         (row_p1_even),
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
    ) u_bank_p1_odd (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rd_en       (read_p1_odd),
        .rd_addr     (read_p1_row),
        .wr_en       (write_odd),
        .wr_addr     (write_odd_row),
        .wr_data     (write_odd_data),
        .wr_mask     ({46{1'b1}}),
        .row         (row_p1_odd),
        .bist_active (bist_active),
        .bist_addr   (bist_addr[4:0]),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_rd     (bist_rd_low),
        .bist_wr     (bist_wr_low),
        .bist_cmp    (bist_cmp_low),
        .bist_error  (bist_error[3])
    );

    mrn_verify_pipe u_pipe_1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .request_valid (ls_vfy_valid[1]),
        .request_ssn   (ls_vfy_ssn[15:8]),
        .request_addr  (ls_vfy_addr[87:44]),
        .request_size  (ls_vfy_size[3:2]),
        .entry_valid   (entry_valid),
        .entry_epoch   (entry_epoch),
        .read_even     (read_p1_even),
        .read_odd      (read_p1_odd),
        .read_row      (read_p1_row),
        .row_even      (row_p1_even),
        .row_odd       (row_p1_odd),
        .bist_busy     (bist_busy),
        .done          (ls_vfy_done[1]),
        .confirm       (ls_vfy_confirm[1]),
        .busy_next     (busy_next_p1)
    );

    // PIPE 2 TABLE COPY
    wire        read_p2_even;
    wire        read_p2_odd;
    wire [4:0]  read_p2_row;
    wire [45:0] row_p2_even;
    wire [45:0] row_p2_odd;
    wire        busy_next_p2;

    mrn_bank #(
        .WIDTH  (46),
        .ADDR_W (5)
    ) u_bank_p2_even (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rd_en       (read_p2_even),
        .rd_addr     (read_p2_row),
        .wr_en       (write_even),
        .wr_addr     (write_even_row),
        .wr_data     (write_even_data),
        .wr_mask     ({46{1'b1}}),
        .row         (row_p2_even),
        .bist_active (bist_active),
        .bist_addr   (bist_addr[4:0]),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_rd     (bist_rd_low),
        .bist_wr     (bist_wr_low),
        .bist_cmp    (bist_cmp_low),
        .bist_error  (bist_error[4])
    );

    mrn_bank #(
        .WIDTH  (46),
        .ADDR_W (5)
    ) u_bank_p2_odd (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rd_en       (read_p2_odd),
        .rd_addr     (read_p2_row),
        .wr_en       (write_odd),
        .wr_addr     (write_odd_row),
        .wr_data     (write_odd_data),
        .wr_mask     ({46{1'b1}}),
        .row         (row_p2_odd),
        .bist_active (bist_active),
        .bist_addr   (bist_addr[4:0]),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_rd     (bist_rd_low),
        .bist_wr     (bist_wr_low),
        .bist_cmp    (bist_cmp_low),
        .bist_error  (bist_error[5])
    );

    mrn_verify_pipe u_pipe_2 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .request_valid (ls_vfy_valid[2]),
        .request_ssn   (ls_vfy_ssn[23:16]),
        .request_addr  (ls_vfy_addr[131:88]),
        .request_size  (ls_vfy_size[5:4]),
        .entry_valid   (entry_valid),
        .entry_epoch   (entry_epoch),
        .read_even     (read_p2_even),
        .read_odd      (read_p2_odd),
        .read_row      (read_p2_row),
        .row_even      (row_p2_even),
        .row_odd       (row_p2_odd),
        .bist_busy     (bist_busy),
        .done          (ls_vfy_done[2]),
        .confirm       (ls_vfy_confirm[2]),
        .busy_next     (busy_next_p2)
    );

    // BUSY
    always @(posedge clk) begin
        if (!rst_n)
            verify_busy <= 1'b0;
        else
            verify_busy <= busy_next_p0 | busy_next_p1 | busy_next_p2;
    end

endmodule
