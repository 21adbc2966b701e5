`timescale 1ns/1ps
module reset_xcheck_tb;

    localparam RESET_CYCLES = 4;
    localparam IDLE_CYCLES = 160;
    localparam REPORTED = 20;

    // CLOCK
    logic clk = 1'b0;

    always #0.588 clk = ~clk;

    // PORTS
    logic         rst_n;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;
    wire  [15:0]  scan_out;
    logic [7:0]   rn_valid;
    logic [7:0]   rn_is_load;
    logic [7:0]   rn_is_store;
    logic [255:0] rn_pc;
    logic [71:0]  rn_store_tag;
    logic [7:0]   rn_ssn;
    logic         rn_flush;
    wire  [3:0]   rn_pred_valid;
    wire  [3:0]   rn_pred_remap;
    wire  [11:0]  rn_pred_slot;
    wire  [35:0]  rn_pred_tag;
    wire  [31:0]  rn_pred_ssn;
    wire  [39:0]  rn_pred_rid;
    logic [1:0]   ls_sta_valid;
    logic [15:0]  ls_sta_ssn;
    logic [87:0]  ls_sta_addr;
    logic [3:0]   ls_sta_size;
    logic [2:0]   ls_vfy_valid;
    logic [23:0]  ls_vfy_ssn;
    logic [131:0] ls_vfy_addr;
    logic [5:0]   ls_vfy_size;
    wire  [2:0]   ls_vfy_done;
    wire  [2:0]   ls_vfy_confirm;
    logic         ls_trn_valid;
    logic [9:0]   ls_trn_rid;
    logic         ls_trn_found;
    logic [7:0]   ls_trn_ssn;
    logic [7:0]   rt_free_valid;
    logic [71:0]  rt_free_tag;
    wire  [7:0]   rt_free_keep;
    logic         cfg_req_valid;
    wire          cfg_req_ready;
    logic [31:0]  cfg_req_data;
    wire          cfg_rsp_valid;
    logic         cfg_rsp_ready;
    wire  [31:0]  cfg_rsp_data;
    logic         ldb_in_valid;
    logic [287:0] ldb_in_data;
    wire          ldb_out_valid;
    wire  [287:0] ldb_out_data;

    mrn dut (.*);

    // IDLE INPUTS
    // Every valid is 0. Data is 0, or unknown with +data=x, which must not reach a
    // control output while its valid is 0.
    logic data_x;
    string data;

    task automatic idle_inputs();
        logic [287:0] fill;
        fill = data_x ? 'x : '0;
        rn_valid = '0;
        rn_is_load = fill;
        rn_is_store = fill;
        rn_pc = fill;
        rn_store_tag = fill;
        rn_ssn = fill;
        rn_flush = 1'b0;
        ls_sta_valid = '0;
        ls_sta_ssn = fill;
        ls_sta_addr = fill;
        ls_sta_size = fill;
        ls_vfy_valid = '0;
        ls_vfy_ssn = fill;
        ls_vfy_addr = fill;
        ls_vfy_size = fill;
        ls_trn_valid = 1'b0;
        ls_trn_rid = fill;
        ls_trn_found = fill;
        ls_trn_ssn = fill;
        rt_free_valid = '0;
        rt_free_tag = fill;
        cfg_req_valid = 1'b0;
        cfg_req_data = fill;
        cfg_rsp_ready = 1'b1;
        ldb_in_valid = 1'b0;
        ldb_in_data = fill;
    endtask

    // CHECKS
    int cycle;
    int faults;

    task automatic fault(input string message);
        faults++;
        if (faults <= REPORTED)
            $display("reset_xcheck: cycle %0d %s", cycle, message);
    endtask

    task automatic known(input string name, input logic [63:0] value);
        if ($isunknown(value))
            fault($sformatf("%s unknown (%b)", name, value));
    endtask

    task automatic equal(input string name, input logic [63:0] value, input logic [63:0] expected);
        if (value !== expected)
            fault($sformatf("%s is %0h, not %0h", name, value, expected));
    endtask

    // Control outputs are known from the second reset cycle on. Payload of an invalid lane
    // is 0 from the third, since the second may still show what the first computed.
    task automatic check_known();
        known("ldb_out_valid", ldb_out_valid);
        known("rt_free_keep", rt_free_keep);
        known("rn_pred_valid", rn_pred_valid);
        known("rn_pred_remap", rn_pred_remap);
        known("ls_vfy_done", ls_vfy_done);
        known("ls_vfy_confirm", ls_vfy_confirm);
        known("cfg_req_ready", cfg_req_ready);
        known("cfg_rsp_valid", cfg_rsp_valid);
        if (cycle >= 3) begin
            known("rn_pred_slot", rn_pred_slot);
            known("rn_pred_tag", rn_pred_tag);
            known("rn_pred_ssn", rn_pred_ssn);
            known("rn_pred_rid", rn_pred_rid);
        end
    endtask

    task automatic check_idle(input logic ready);
        equal("ldb_out_valid", ldb_out_valid, 0);
        equal("rt_free_keep", rt_free_keep, 0);
        equal("rn_pred_valid", rn_pred_valid, 0);
        equal("rn_pred_remap", rn_pred_remap, 0);
        equal("ls_vfy_done", ls_vfy_done, 0);
        equal("ls_vfy_confirm", ls_vfy_confirm, 0);
        equal("cfg_req_ready", cfg_req_ready, ready);
        equal("cfg_rsp_valid", cfg_rsp_valid, 0);
        if (cycle >= 3) begin
            equal("rn_pred_slot", rn_pred_slot, 0);
            equal("rn_pred_tag", rn_pred_tag, 0);
            equal("rn_pred_ssn", rn_pred_ssn, 0);
            equal("rn_pred_rid", rn_pred_rid, 0);
        end
    endtask

    // The reset check, given an ECO's list of used spares, includes a task that reads each
    // used flop's output by its instance name.
    task automatic check_used_flop(input string name, input logic value);
        $display("reset_xcheck: used %s %b", name, value);
        if ($isunknown(value))
            fault($sformatf("used %s unknown", name));
    endtask

`ifdef RESET_XCHECK_USED
    `include "used_spares.svh"
`else
    task automatic check_used();
    endtask
`endif

    // Inputs of a cycle are set at its falling edge and the outputs read just after.
    task automatic next_cycle();
        @(posedge clk);
        @(negedge clk);
        cycle++;
        idle_inputs();
        rst_n = cycle > RESET_CYCLES;
        #0.1;
    endtask

    // One register read over the configuration channel, checked at the response.
    task automatic read_register(input string name, input logic [7:0] address, input logic [31:0] expected);
        int waited;
        waited = 0;
        while (cfg_req_ready !== 1'b1 && waited < 10) begin
            check_known();
            next_cycle();
            waited++;
        end
        cfg_req_valid = 1'b1;
        cfg_req_data = {1'b0, 7'b0, address, 16'b0};
        check_known();
        waited = 0;
        do begin
            next_cycle();
            check_known();
            waited++;
        end while (cfg_rsp_valid !== 1'b1 && waited < 10);
        if (cfg_rsp_valid !== 1'b1)
            fault($sformatf("no response to the %s read", name));
        else begin
            known($sformatf("%s read data", name), cfg_rsp_data);
            equal($sformatf("%s read data", name), cfg_rsp_data, expected);
        end
    endtask

    // RUN
    initial begin
        if (!$value$plusargs("data=%s", data))
            data = "zero";
        data_x = data == "x";
        cycle = 1;
        faults = 0;
        idle_inputs();
        rst_n = 1'b0;

        // reset from an unknown state
        while (cycle < RESET_CYCLES + IDLE_CYCLES) begin
            next_cycle();
            check_known();
            check_idle(cycle > RESET_CYCLES);
        end

        // The sweep has ended, so the unit is idle and ready.
        read_register("STATUS", 8'h01, 32'h3);
        read_register("CTRL", 8'h00, 32'h3);
        read_register("BIST_STATUS", 8'h03, 32'h0);
        repeat (4) begin
            next_cycle();
            check_known();
            check_idle(1'b1);
        end
        check_used();

        $display("reset_xcheck: data %s, %0d cycles, %0d faults", data, cycle, faults);
        if (faults == 0)
            $display("RESET XCHECK PASS");
        else
            $display("RESET XCHECK FAIL");
        $finish;
    end

endmodule
