// Store ring with the P4 read, group bypass, remap decision and prediction outputs.
module mrn_ring (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         rn_flush,           // port flush, gates the P4 group unregistered
    input  wire         flush,              // registered flush
    input  wire [7:0]   flush_ssn,          // restore point of the registered flush

    input  wire         predict_enable,
    input  wire         bist_busy,
    input  wire         sweep_busy,
    input  wire         tracker_room,

    // frees in F1
    input  wire [7:0]   free_valid,
    input  wire [71:0]  free_tag,

    // lanes at P4
    input  wire [3:0]   lane_valid,
    input  wire [3:0]   lane_hit,
    input  wire [3:0]   lane_confident,
    input  wire [31:0]  lane_ssn,
    input  wire [7:0]   lane_bypass,
    input  wire [11:0]  lane_slot,
    input  wire [39:0]  lane_rid,

    // stores at P4
    input  wire [1:0]   store_valid,
    input  wire [17:0]  store_tag,
    input  wire [15:0]  store_ssn,
    input  wire [1:0]   store_live,

    // predictions at P5
    output reg  [3:0]   rn_pred_valid,
    output reg  [3:0]   rn_pred_remap,
    output reg  [11:0]  rn_pred_slot,
    output reg  [35:0]  rn_pred_tag,
    output reg  [31:0]  rn_pred_ssn,
    output reg  [39:0]  rn_pred_rid
);

    integer k;

    // RING WRITE
    wire [1:0] store_write = store_valid & {2{~flush}};
    wire [1:0] store_kept  = store_live & {2{~rn_flush}};

    // RING ENTRIES
    // An entry is usable when valid and not freed in this cycle, so a free in F1 and a
    // P4 read of the same tag never remap.
    wire [63:0]  entry_usable;
    wire [127:0] entry_epoch;
    wire [575:0] entry_tag;

    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_entry
            localparam [5:0] INDEX = entry;
            integer    n;
            reg        valid;
            reg [1:0]  epoch;
            reg [8:0]  tag;
            reg        freed;
            wire       write_first  = store_write[0] & (store_ssn[5:0] == INDEX);
            wire       write_second = store_write[1] & (store_ssn[13:8] == INDEX);
            wire [7:0] from_restore = {epoch, INDEX} - flush_ssn;
            wire       cleared      = flush & (from_restore < 8'd128);
            wire       payload_clk;

            always @(*) begin
                freed = 1'b0;
                for (n = 0; n < 8; n = n + 1)
                    freed = freed | (free_valid[n] & (free_tag[n*9 +: 9] == tag));
            end

            always @(posedge clk) begin
                if (!rst_n)
                    valid <= 1'b0;
                else if (write_first)
                    valid <= store_kept[0];
                else if (write_second)
                    valid <= store_kept[1];
                else
                    valid <= valid & ~freed & ~cleared;
            end

            mrn_clock_gate u_payload_gate (
                .clk         (clk),
                .enable      (write_first | write_second),
                .test_enable (scan_en),
                .gated_clk   (payload_clk)
            );

            always @(posedge payload_clk) begin
                epoch <= write_first ? store_ssn[7:6] : store_ssn[15:14];
                tag   <= write_first ? store_tag[8:0] : store_tag[17:9];
            end

            assign entry_usable[entry]       = valid & ~freed;
            assign entry_epoch[entry*2 +: 2] = epoch;
            assign entry_tag[entry*9 +: 9]   = tag;
        end
    endgenerate

    // P4 RING READ
    reg [255:0] read_select;
    reg [3:0]   read_usable;
    reg [7:0]   read_epoch;
    reg [35:0]  read_tag;

    always @(*) begin
        for (k = 0; k < 256; k = k + 1)
            read_select[k] = (lane_ssn[(k/64)*8 +: 6] == k[5:0]);
    end

    always @(*) begin
        read_usable = 4'd0;
        read_epoch  = 8'd0;
        read_tag    = 36'd0;
        for (k = 0; k < 256; k = k + 1) begin
            read_usable[k/64]          = read_usable[k/64] | (read_select[k] & entry_usable[k%64]);
            read_epoch[(k/64)*2 +: 2]  = read_epoch[(k/64)*2 +: 2] | ({2{read_select[k]}} & entry_epoch[(k%64)*2 +: 2]);
            read_tag[(k/64)*9 +: 9]    = read_tag[(k/64)*9 +: 9] | ({9{read_select[k]}} & entry_tag[(k%64)*9 +: 9]);
        end
    end

    // P4 BYPASS AND REMAP
    wire       enable   = predict_enable & ~bist_busy & ~sweep_busy & tracker_room;
    wire [3:0] presented = lane_valid & {4{~flush & ~rn_flush}};

    reg [3:0]  live;
    reg [35:0] candidate;
    reg [3:0]  remap;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (lane_bypass[k*2]) begin
                live[k]             = store_live[0];
                candidate[k*9 +: 9] = store_tag[8:0];
            end else if (lane_bypass[k*2+1]) begin
                live[k]             = store_live[1];
                candidate[k*9 +: 9] = store_tag[17:9];
            end else begin
                live[k]             = read_usable[k] & (read_epoch[k*2 +: 2] == lane_ssn[k*8+6 +: 2]);
                candidate[k*9 +: 9] = read_tag[k*9 +: 9];
            end
            remap[k] = presented[k] & lane_confident[k] & enable & live[k];
        end
    end

    // P5 OUTPUT REGISTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            rn_pred_valid <= 4'd0;
            rn_pred_remap <= 4'd0;
        end else begin
            rn_pred_valid <= presented;
            rn_pred_remap <= remap;
        end
    end

    always @(posedge clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            rn_pred_slot[k*3 +: 3] <= {3{presented[k]}} & lane_slot[k*3 +: 3];
            rn_pred_tag[k*9 +: 9]  <= {9{remap[k]}} & candidate[k*9 +: 9];
            rn_pred_ssn[k*8 +: 8]  <= {8{presented[k] & lane_hit[k]}} & lane_ssn[k*8 +: 8];
            rn_pred_rid[k*10 +: 10] <= {10{presented[k]}} & lane_rid[k*10 +: 10];
        end
    end

endmodule
