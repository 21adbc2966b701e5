// Behavioural model of the 128x64 two-port register file, with the macro's own pins.
module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] memory [0:127];

    // FAULT INJECTION
    // +sram_stuck=PATH holds read data bit 0 of the instance whose name contains PATH at 1.
    // Only letters and digits are compared, so that RTL and flattened netlist names match.
    reg stuck;

    function automatic string letters_and_digits(input string text);
        string kept;
        kept = "";
        for (int i = 0; i < text.len(); i++) begin
            if ((text[i] >= "a" && text[i] <= "z") || (text[i] >= "A" && text[i] <= "Z") || (text[i] >= "0" && text[i] <= "9"))
                kept = {kept, text.substr(i, i)};
        end
        return kept;
    endfunction

    initial begin
        string wanted;
        string here;
        stuck = 1'b0;
        here = letters_and_digits($sformatf("%m"));
        if ($value$plusargs("sram_stuck=%s", wanted)) begin
            wanted = letters_and_digits(wanted);
            for (int i = 0; i + wanted.len() <= here.len(); i++) begin
                if (here.substr(i, i + wanted.len() - 1) == wanted)
                    stuck = 1'b1;
            end
        end
    end

    // READ PORT
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= memory[raddr_in] | {{63{1'b0}}, stuck};
    end

    // WRITE PORT
    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

endmodule
