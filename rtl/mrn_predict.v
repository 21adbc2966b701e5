// Store-distance predictor: P0 to P4 with the eight predictor banks and the store ring.
module mrn_predict (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // RENAME
    input  wire [7:0]   rn_valid,
    input  wire [7:0]   rn_is_load,
    input  wire [7:0]   rn_is_store,
    input  wire [255:0] rn_pc,
    input  wire [71:0]  rn_store_tag,
    input  wire [7:0]   rn_ssn,
    input  wire         rn_flush,
    output wire [3:0]   rn_pred_valid,
    output wire [3:0]   rn_pred_remap,
    output wire [11:0]  rn_pred_slot,
    output wire [35:0]  rn_pred_tag,
    output wire [31:0]  rn_pred_ssn,
    output wire [39:0]  rn_pred_rid,

    // CONTROL
    input  wire         predict_enable,
    input  wire         bist_busy,

    // TRACKER
    input  wire [7:0]   free_valid,         // frees in F1
    input  wire [71:0]  free_tag,
    input  wire         tracker_room,

    // TRAINING
    input  wire         pred_wr_en,
    input  wire [2:0]   pred_wr_bank,
    input  wire [6:0]   pred_wr_row,
    input  wire [1:0]   pred_wr_entry,
    input  wire [15:0]  pred_wr_word,
    output wire [3:0]   rec_wr_en,
    output wire [19:0]  rec_wr_row,
    output wire [183:0] rec_wr_data,

    // STATUS
    output wire         sweep_busy,
    output wire         pred_busy,

    // BIST
    input  wire         bist_active,
    input  wire [6:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_expect,
    input  wire         bist_rd_all,
    input  wire         bist_wr_all,
    input  wire         bist_cmp_all,
    output wire [7:0]   bist_error
);

    // P0 AND P1
    wire        flush;
    wire [7:0]  group_ssn;
    wire [1:0]  p1_store_valid;
    wire [17:0] p1_store_tag;
    wire [7:0]  bank_rd_en;
    wire [55:0] bank_rd_row;
    wire [3:0]  p2_valid;
    wire [3:0]  p2_won;
    wire [31:0] p2_bank;
    wire [11:0] p2_slot;
    wire [47:0] p2_index;
    wire [31:0] p2_ptag;
    wire [7:0]  p2_before;
    wire [31:0] p2_count;
    wire [31:0] p2_count_less;
    wire [39:0] p2_rid;
    wire [1:0]  p2_base;
    wire        lanes_busy;

    mrn_pred_lanes u_lanes (
        .clk             (clk),
        .rst_n           (rst_n),
        .rn_valid        (rn_valid),
        .rn_is_load      (rn_is_load),
        .rn_is_store     (rn_is_store),
        .rn_pc           (rn_pc),
        .rn_store_tag    (rn_store_tag),
        .rn_ssn          (rn_ssn),
        .rn_flush        (rn_flush),
        .sweep_busy      (sweep_busy),
        .bist_busy       (bist_busy),
        .flush           (flush),
        .group_ssn       (group_ssn),
        .store_valid     (p1_store_valid),
        .store_tag       (p1_store_tag),
        .bank_rd_en      (bank_rd_en),
        .bank_rd_row     (bank_rd_row),
        .lane_valid      (p2_valid),
        .lane_won        (p2_won),
        .lane_bank       (p2_bank),
        .lane_slot       (p2_slot),
        .lane_index      (p2_index),
        .lane_ptag       (p2_ptag),
        .lane_before     (p2_before),
        .lane_count      (p2_count),
        .lane_count_less (p2_count_less),
        .lane_rid        (p2_rid),
        .lane_base       (p2_base),
        .busy            (lanes_busy)
    );

    // STORES IN FLIGHT
    wire [1:0]  p4_store_valid;
    wire [17:0] p4_store_tag;
    wire [15:0] p4_store_ssn;
    wire [1:0]  p4_store_live;
    wire        stores_busy;

    mrn_pred_stores u_stores (
        .clk        (clk),
        .rst_n      (rst_n),
        .flush      (flush),
        .p1_valid   (p1_store_valid),
        .p1_tag     (p1_store_tag),
        .p1_ssn     (group_ssn),
        .free_valid (free_valid),
        .free_tag   (free_tag),
        .p4_valid   (p4_store_valid),
        .p4_tag     (p4_store_tag),
        .p4_ssn     (p4_store_ssn),
        .p4_live    (p4_store_live),
        .busy       (stores_busy)
    );

    // SWEEP
    wire [6:0] sweep_row;

    mrn_pred_sweep u_sweep (
        .clk   (clk),
        .rst_n (rst_n),
        .busy  (sweep_busy),
        .row   (sweep_row)
    );

    // BANK WRITE PORT
    // Data and mask are one bus to all eight banks, and the sweep owns it while it runs.
    wire [63:0] entry_mask = {{16{pred_wr_entry == 2'd3}}, {16{pred_wr_entry == 2'd2}}, {16{pred_wr_entry == 2'd1}}, {16{pred_wr_entry == 2'd0}}};
    wire [7:0]  bank_wr_en   = {8{sweep_busy}} | ({8{pred_wr_en}} & (8'd1 << pred_wr_bank));
    wire [6:0]  bank_wr_row  = sweep_busy ? sweep_row : pred_wr_row;
    wire [63:0] bank_wr_data = sweep_busy ? 64'd0 : {4{pred_wr_word}};
    wire [63:0] bank_wr_mask = sweep_busy ? {64{1'b1}} : entry_mask;

    // PREDICTOR BANKS
    wire [511:0] bank_row;

    mrn_bank #(
        .WIDTH  (64),
        .ADDR_W (7)
    ) u_bank_0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rd_en       (bank_rd_en[0]),
        .rd_addr     (bank_rd_row[6:0]),
        .wr_en       (bank_wr_en[0]),
        .wr_addr     (bank_wr_row),
        .wr_data     (bank_wr_data),
        .wr_mask     (bank_wr_mask),
        .row         (bank_row[63:0]),
        .bist_active (bist_active),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_rd     (bist_rd_all),
        .bist_wr     (bist_wr_all),
        .bist_cmp    (bist_cmp_all),
        .bist_error  (bist_error[0])
    );

    mrn_bank #(
        .WIDTH  (64),
        .ADDR_W (7)
    ) u_bank_1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rd_en       (bank_rd_en[1]),
        .rd_addr     (bank_rd_row[13:7]),
        .wr_en       (bank_wr_en[1]),
        .wr_addr     (bank_wr_row),
        .wr_data     (bank_wr_data),
        .wr_mask     (bank_wr_mask),
        .row         (bank_row[127:64]),
        .bist_active (bist_active),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_rd     (bist_rd_all),
        .bist_wr     (bist_wr_all),
        .bist_cmp    (bist_cmp_all),
        .bist_error  (bist_error[1])
    );

    mrn_bank #(
        .WIDTH  (64),
        .ADDR_W (7)
    ) u_bank_2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rd_en       (bank_rd_en[2]),
        .rd_addr     (bank_rd_row[20:14]),
        .wr_en       (bank_wr_en[2]),
        .wr_addr     (bank_wr_row),
        .wr_data     (bank_wr_data),
        .wr_mask     (bank_wr_mask),
        .row         (bank_row[191:128]),
        .bist_active (bist_active),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_rd     (bist_rd_all),
        .bist_wr     (bist_wr_all),
        .bist_cmp    (bist_cmp_all),
        .bist_error  (bist_error[2])
    );

    mrn_bank #(
        .WIDTH  (64),
        .ADDR_W (7)
    ) u_bank_3 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rd_en       (bank_rd_en[3]),
        .rd_addr     (bank_rd_row[27:21]),
        .wr_en       (bank_wr_en[3]),
        .wr_addr     (bank_wr_row),
        .wr_data     (bank_wr_data),
        .wr_mask     (bank_wr_mask),
        .row         (bank_row[255:192]),
        .bist_active (bist_active),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_rd     (bist_rd_all),
        .bist_wr     (bist_wr_all),
        .bist_cmp    (bist_cmp_all),
        .bist_error  (bist_error[3])
    );

    mrn_bank #(
        .WIDTH  (64),
        .ADDR_W (7)
    ) u_bank_4 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rd_en       (bank_rd_en[4]),
        .rd_addr     (bank_rd_row[34:28]),
        .wr_en       (bank_wr_en[4]),
        .wr_addr     (bank_wr_row),
        .wr_data     (bank_wr_data),
        .wr_mask     (bank_wr_mask),
        .row         (bank_row[319:256]),
        .bist_active (bist_active),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_rd     (bist_rd_all),
        .bist_wr     (bist_wr_all),
        .bist_cmp    (bist_cmp_all),
        .bist_error  (bist_error[4])
    );

    mrn_bank #(
        .WIDTH  (64),
        .ADDR_W (7)
    ) u_bank_5 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rd_en       (bank_rd_en[5]),
        .rd_addr     (bank_rd_row[41:35]),
        .wr_en       (bank_wr_en[5]),
        .wr_addr     (bank_wr_row),
        .wr_data     (bank_wr_data),
        .wr_mask     (bank_wr_mask),
        .row         (bank_row[383:320]),
        .bist_active (bist_active),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_rd     (bist_rd_all),
        .bist_wr     (bist_wr_all),
        .bist_cmp    (bist_cmp_all),
        .bist_error  (bist_error[5])
    );

    mrn_bank #(
        .WIDTH  (64),
        .ADDR_W (7)
    ) u_bank_6 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rd_en       (bank_rd_en[6]),
        .rd_addr     (bank_rd_row[48:42]),
        .wr_en       (bank_wr_en[6]),
        .wr_addr     (bank_wr_row),
        .wr_data     (bank_wr_data),
        .wr_mask     (bank_wr_mask),
        .row         (bank_row[447:384]),
        .bist_active (bist_active),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_rd     (bist_rd_all),
        .bist_wr     (bist_wr_all),
        .bist_cmp    (bist_cmp_all),
        .bist_error  (bist_error[6])
    );

    mrn_bank #(
        .WIDTH  (64),
        .ADDR_W (7)
    ) u_bank_7 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rd_en       (bank_rd_en[7]),
        .rd_addr     (bank_rd_row[55:49]),
        .wr_en       (bank_wr_en[7]),
        .wr_addr     (bank_wr_row),
        .wr_data     (bank_wr_data),
        .wr_mask     (bank_wr_mask),
        .row         (bank_row[511:448]),
        .bist_active (bist_active),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_rd     (bist_rd_all),
        .bist_wr     (bist_wr_all),
        .bist_cmp    (bist_cmp_all),
        .bist_error  (bist_error[7])
    );

    // P3
    wire [3:0]  p4_valid;
    wire [3:0]  p4_hit;
    wire [3:0]  p4_confident;
    wire [31:0] p4_ssn;
    wire [7:0]  p4_bypass;
    wire [11:0] p4_slot;
    wire [39:0] p4_rid;
    wire        select_busy;

    mrn_pred_select u_select (
        .clk           (clk),
        .rst_n         (rst_n),
        .flush         (flush),
        .p2_valid      (p2_valid),
        .p2_won        (p2_won),
        .p2_bank       (p2_bank),
        .p2_slot       (p2_slot),
        .p2_index      (p2_index),
        .p2_ptag       (p2_ptag),
        .p2_before     (p2_before),
        .p2_count      (p2_count),
        .p2_count_less (p2_count_less),
        .p2_rid        (p2_rid),
        .p2_base       (p2_base),
        .row           (bank_row),
        .rec_wr_en     (rec_wr_en),
        .rec_wr_row    (rec_wr_row),
        .rec_wr_data   (rec_wr_data),
        .p4_valid      (p4_valid),
        .p4_hit        (p4_hit),
        .p4_confident  (p4_confident),
        .p4_ssn        (p4_ssn),
        .p4_bypass     (p4_bypass),
        .p4_slot       (p4_slot),
        .p4_rid        (p4_rid),
        .busy          (select_busy)
    );

    // P4 AND STORE RING
    mrn_ring u_ring (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .rn_flush       (rn_flush),
        .flush          (flush),
        .flush_ssn      (group_ssn),
        .predict_enable (predict_enable),
        .bist_busy      (bist_busy),
        .sweep_busy     (sweep_busy),
        .tracker_room   (tracker_room),
        .free_valid     (free_valid),
        .free_tag       (free_tag),
        .lane_valid     (p4_valid),
        .lane_hit       (p4_hit),
        .lane_confident (p4_confident),
        .lane_ssn       (p4_ssn),
        .lane_bypass    (p4_bypass),
        .lane_slot      (p4_slot),
        .lane_rid       (p4_rid),
        .store_valid    (p4_store_valid),
        .store_tag      (p4_store_tag),
        .store_ssn      (p4_store_ssn),
        .store_live     (p4_store_live),
        .rn_pred_valid  (rn_pred_valid),
        .rn_pred_remap  (rn_pred_remap),
        .rn_pred_slot   (rn_pred_slot),
        .rn_pred_tag    (rn_pred_tag),
        .rn_pred_ssn    (rn_pred_ssn),
        .rn_pred_rid    (rn_pred_rid)
    );

    // The group in P5 counts until the tracker has taken its references.
    assign pred_busy = lanes_busy | stores_busy | select_busy | |rn_pred_valid;

endmodule
