// Memory-renaming unit with store-distance prediction.
module mrn #(
    parameter TRACKER_DEPTH = 48
) (
    input  wire         clk,
    input  wire         rst_n,

    // SCAN
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    // RENAME, WEST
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

    // LOAD-STORE UNIT, EAST
    input  wire [1:0]   ls_sta_valid,
    input  wire [15:0]  ls_sta_ssn,
    input  wire [87:0]  ls_sta_addr,
    input  wire [3:0]   ls_sta_size,
    input  wire [2:0]   ls_vfy_valid,
    input  wire [23:0]  ls_vfy_ssn,
    input  wire [131:0] ls_vfy_addr,
    input  wire [5:0]   ls_vfy_size,
    output wire [2:0]   ls_vfy_done,
    output wire [2:0]   ls_vfy_confirm,
    input  wire         ls_trn_valid,
    input  wire [9:0]   ls_trn_rid,
    input  wire         ls_trn_found,
    input  wire [7:0]   ls_trn_ssn,

    // RETIRE FREES, SOUTH
    input  wire [7:0]   rt_free_valid,
    input  wire [71:0]  rt_free_tag,
    output wire [7:0]   rt_free_keep,

    // CONFIGURATION, NORTH
    input  wire         cfg_req_valid,
    output wire         cfg_req_ready,
    input  wire [31:0]  cfg_req_data,
    output wire         cfg_rsp_valid,
    input  wire         cfg_rsp_ready,
    output wire [31:0]  cfg_rsp_data,

    // LOAD-DATA BUS, NORTH TO SOUTH
    input  wire         ldb_in_valid,
    input  wire [287:0] ldb_in_data,
    output wire         ldb_out_valid,
    output wire [287:0] ldb_out_data
);

    // Scan chains are stitched after placement, which rewires these outputs.
    assign scan_out = 16'b0;

    // CONTROL
    wire        predict_enable;
    wire        train_enable;
    wire        bist_start;
    wire        bist_busy;
    wire        bist_done;
    wire [17:0] bist_fail;
    wire        sweep_busy;
    wire        pred_busy;
    wire        verify_busy;
    wire        train_busy;
    wire        ldb_busy;
    wire        tracker_empty;
    wire        tracker_room;
    wire        idle = tracker_empty & ~pred_busy & ~verify_busy & ~train_busy & ~ldb_busy & ~bist_busy;

    // BIST BUS
    wire        bist_active;
    wire [6:0]  bist_addr;
    wire        bist_data;
    wire        bist_expect;
    wire        bist_rd_all;
    wire        bist_wr_all;
    wire        bist_cmp_all;
    wire        bist_rd_low;
    wire        bist_wr_low;
    wire        bist_cmp_low;
    wire        bist_clear;
    wire [7:0]  predict_error;
    wire [5:0]  verify_error;
    wire [3:0]  record_error;

    // FREES AT F1
    wire [7:0]  free_valid;
    wire [71:0] free_tag;

    // PREDICTOR WRITE FROM TRAINING
    wire        pred_wr_en;
    wire [2:0]  pred_wr_bank;
    wire [6:0]  pred_wr_row;
    wire [1:0]  pred_wr_entry;
    wire [15:0] pred_wr_word;

    // RECORD WRITES FROM P3
    wire [3:0]   rec_wr_en;
    wire [19:0]  rec_wr_row;
    wire [183:0] rec_wr_data;

    mrn_predict u_predict (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .rn_valid       (rn_valid),
        .rn_is_load     (rn_is_load),
        .rn_is_store    (rn_is_store),
        .rn_pc          (rn_pc),
        .rn_store_tag   (rn_store_tag),
        .rn_ssn         (rn_ssn),
        .rn_flush       (rn_flush),
        .rn_pred_valid  (rn_pred_valid),
        .rn_pred_remap  (rn_pred_remap),
        .rn_pred_slot   (rn_pred_slot),
        .rn_pred_tag    (rn_pred_tag),
        .rn_pred_ssn    (rn_pred_ssn),
        .rn_pred_rid    (rn_pred_rid),
        .predict_enable (predict_enable),
        .bist_busy      (bist_busy),
        .free_valid     (free_valid),
        .free_tag       (free_tag),
        .tracker_room   (tracker_room),
        .pred_wr_en     (pred_wr_en),
        .pred_wr_bank   (pred_wr_bank),
        .pred_wr_row    (pred_wr_row),
        .pred_wr_entry  (pred_wr_entry),
        .pred_wr_word   (pred_wr_word),
        .rec_wr_en      (rec_wr_en),
        .rec_wr_row     (rec_wr_row),
        .rec_wr_data    (rec_wr_data),
        .sweep_busy     (sweep_busy),
        .pred_busy      (pred_busy),
        .bist_active    (bist_active),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_expect    (bist_expect),
        .bist_rd_all    (bist_rd_all),
        .bist_wr_all    (bist_wr_all),
        .bist_cmp_all   (bist_cmp_all),
        .bist_error     (predict_error)
    );

    mrn_tracker #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_tracker (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .rt_free_valid (rt_free_valid),
        .rt_free_tag   (rt_free_tag),
        .rt_free_keep  (rt_free_keep),
        .take_valid    (rn_pred_valid & rn_pred_remap),
        .take_tag      (rn_pred_tag),
        .free_valid    (free_valid),
        .free_tag      (free_tag),
        .tracker_room  (tracker_room),
        .tracker_empty (tracker_empty)
    );

    mrn_verify u_verify (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .ls_sta_valid   (ls_sta_valid),
        .ls_sta_ssn     (ls_sta_ssn),
        .ls_sta_addr    (ls_sta_addr),
        .ls_sta_size    (ls_sta_size),
        .ls_vfy_valid   (ls_vfy_valid),
        .ls_vfy_ssn     (ls_vfy_ssn),
        .ls_vfy_addr    (ls_vfy_addr),
        .ls_vfy_size    (ls_vfy_size),
        .ls_vfy_done    (ls_vfy_done),
        .ls_vfy_confirm (ls_vfy_confirm),
        .rn_flush       (rn_flush),
        .rn_ssn         (rn_ssn),
        .bist_busy      (bist_busy),
        .bist_clear     (bist_clear),
        .bist_active    (bist_active),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_expect    (bist_expect),
        .bist_rd_low    (bist_rd_low),
        .bist_wr_low    (bist_wr_low),
        .bist_cmp_low   (bist_cmp_low),
        .bist_error     (verify_error),
        .verify_busy    (verify_busy)
    );

    mrn_train u_train (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .ls_trn_valid  (ls_trn_valid),
        .ls_trn_rid    (ls_trn_rid),
        .ls_trn_found  (ls_trn_found),
        .ls_trn_ssn    (ls_trn_ssn),
        .train_enable  (train_enable),
        .bist_busy     (bist_busy),
        .sweep_busy    (sweep_busy),
        .rec_wr_en     (rec_wr_en),
        .rec_wr_row    (rec_wr_row),
        .rec_wr_data   (rec_wr_data),
        .pred_wr_en    (pred_wr_en),
        .pred_wr_bank  (pred_wr_bank),
        .pred_wr_row   (pred_wr_row),
        .pred_wr_entry (pred_wr_entry),
        .pred_wr_word  (pred_wr_word),
        .bist_active   (bist_active),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_expect   (bist_expect),
        .bist_rd_low   (bist_rd_low),
        .bist_wr_low   (bist_wr_low),
        .bist_cmp_low  (bist_cmp_low),
        .bist_error    (record_error),
        .train_busy    (train_busy)
    );

    mrn_config u_config (
        .clk            (clk),
        .rst_n          (rst_n),
        .cfg_req_valid  (cfg_req_valid),
        .cfg_req_ready  (cfg_req_ready),
        .cfg_req_data   (cfg_req_data),
        .cfg_rsp_valid  (cfg_rsp_valid),
        .cfg_rsp_ready  (cfg_rsp_ready),
        .cfg_rsp_data   (cfg_rsp_data),
        .predict_enable (predict_enable),
        .train_enable   (train_enable),
        .bist_start     (bist_start),
        .idle           (idle),
        .sweep_busy     (sweep_busy),
        .bist_busy      (bist_busy),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail)
    );

    mrn_bist u_bist (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (bist_start),
        .busy         (bist_busy),
        .done         (bist_done),
        .fail         (bist_fail),
        .bist_active  (bist_active),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_expect  (bist_expect),
        .bist_rd_all  (bist_rd_all),
        .bist_wr_all  (bist_wr_all),
        .bist_cmp_all (bist_cmp_all),
        .bist_rd_low  (bist_rd_low),
        .bist_wr_low  (bist_wr_low),
        .bist_cmp_low (bist_cmp_low),
        .bist_clear   (bist_clear),
        .error        ({record_error, verify_error, predict_error})
    );

    mrn_ldb u_ldb (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .ldb_in_valid  (ldb_in_valid),
        .ldb_in_data   (ldb_in_data),
        .ldb_out_valid (ldb_out_valid),
        .ldb_out_data  (ldb_out_data),
        .ldb_busy      (ldb_busy)
    );

endmodule
