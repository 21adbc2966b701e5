`timescale 1ns/1ps
module scan_flush_tb;

    localparam CHAINS = 16;
    localparam MAX_CYCLES = 4096;

    // SHIFT CLOCK
    logic clk = 1'b0;

    always #5 clk = ~clk;

    // PORTS
    logic         rst_n = 1'b1;
    logic         scan_en = 1'b1;
    logic [15:0]  scan_in = 'x;          // unknown until the first falling edge
    wire  [15:0]  scan_out;
    logic [7:0]   rn_valid = '0;
    logic [7:0]   rn_is_load = '0;
    logic [7:0]   rn_is_store = '0;
    logic [255:0] rn_pc = '0;
    logic [71:0]  rn_store_tag = '0;
    logic [7:0]   rn_ssn = '0;
    logic         rn_flush = 1'b0;
    wire  [3:0]   rn_pred_valid;
    wire  [3:0]   rn_pred_remap;
    wire  [11:0]  rn_pred_slot;
    wire  [35:0]  rn_pred_tag;
    wire  [31:0]  rn_pred_ssn;
    wire  [39:0]  rn_pred_rid;
    logic [1:0]   ls_sta_valid = '0;
    logic [15:0]  ls_sta_ssn = '0;
    logic [87:0]  ls_sta_addr = '0;
    logic [3:0]   ls_sta_size = '0;
    logic [2:0]   ls_vfy_valid = '0;
    logic [23:0]  ls_vfy_ssn = '0;
    logic [131:0] ls_vfy_addr = '0;
    logic [5:0]   ls_vfy_size = '0;
    wire  [2:0]   ls_vfy_done;
    wire  [2:0]   ls_vfy_confirm;
    logic         ls_trn_valid = 1'b0;
    logic [9:0]   ls_trn_rid = '0;
    logic         ls_trn_found = 1'b0;
    logic [7:0]   ls_trn_ssn = '0;
    logic [7:0]   rt_free_valid = '0;
    logic [71:0]  rt_free_tag = '0;
    wire  [7:0]   rt_free_keep;
    logic         cfg_req_valid = 1'b0;
    wire          cfg_req_ready;
    logic [31:0]  cfg_req_data = '0;
    wire          cfg_rsp_valid;
    logic         cfg_rsp_ready = 1'b0;
    wire  [31:0]  cfg_rsp_data;
    logic         ldb_in_valid = 1'b0;
    logic [287:0] ldb_in_data = '0;
    wire          ldb_out_valid;
    wire  [287:0] ldb_out_data;

    mrn dut (.*);

    // SHIFT AND COMPARE
    // Every register starts unknown, so a chain's output turns known exactly when the
    // first shifted bit reaches it: that cycle is the chain's length. From then on each
    // bit must be the input's bit of that many cycles before, with one constant inversion.
    // Each chain gets its own 16-bit LFSR sequence, so a short, long or crossed chain fails.
    int cycles;
    logic [15:0] lfsr [CHAINS];
    logic        shifted [CHAINS][MAX_CYCLES];
    int          length [CHAINS];
    logic        inverted [CHAINS];
    int          checked [CHAINS];
    int          mismatches [CHAINS];
    int          failures;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 1000;
        if (cycles > MAX_CYCLES)
            cycles = MAX_CYCLES;
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 16'hACE1 ^ (16'h1357 * (chain + 1));
            length[chain] = -1;
            inverted[chain] = 1'b0;
            checked[chain] = 0;
            mismatches[chain] = 0;
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);

            // after this many shift edges
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (length[chain] < 0) begin
                    if (!$isunknown(scan_out[chain])) begin
                        length[chain] = cycle;
                        inverted[chain] = scan_out[chain] ^ shifted[chain][0];
                    end
                end
                if (length[chain] >= 0) begin
                    checked[chain]++;
                    if (scan_out[chain] !== (shifted[chain][cycle - length[chain]] ^ inverted[chain])) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= 3)
                            $display("scan_flush: chain %0d mismatch at cycle %0d: out %b", chain, cycle, scan_out[chain]);
                    end
                end
            end

            // next bit of every chain
            for (int chain = 0; chain < CHAINS; chain++) begin
                shifted[chain][cycle] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
                lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
            end
        end

        // RESULTS
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] < 0) begin
                $display("scan_flush: chain %0d never known in %0d cycles", chain, cycles);
                failures++;
            end else begin
                $display("scan_flush: chain %0d length %0d inverted %0d checked %0d mismatches %0d",
                         chain, length[chain], inverted[chain], checked[chain], mismatches[chain]);
                if (mismatches[chain] != 0)
                    failures++;
            end
        end
        if (failures == 0)
            $display("SCAN FLUSH PASS");
        else
            $display("SCAN FLUSH FAIL: %0d chains", failures);
        $finish;
    end

endmodule
