// Post-reset sweep that writes zeros to every predictor row.
module mrn_pred_sweep (
    input  wire       clk,
    input  wire       rst_n,
    output reg        busy,
    output reg  [6:0] row
);

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b1;
            row  <= 7'd0;
        end else if (busy) begin
            busy <= (row != 7'd127);
            row  <= row + 7'd1;
        end
    end

endmodule
