// BIST collar 2:1 mux ahead of a group of macro input pins.
module mrn_bist_mux #(
    parameter WIDTH = 1
) (
    input  wire             select,
    input  wire [WIDTH-1:0] functional,
    input  wire [WIDTH-1:0] test,
    output wire [WIDTH-1:0] out
);

    assign out = select ? test : functional;

endmodule
