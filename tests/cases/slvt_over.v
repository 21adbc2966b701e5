// Netlist with two of its four cells in SLVT, which the SLVT check must refuse.
module slvt_over (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  NAND2x1_ASAP7_75t_SL _1_ (
    .A(a),
    .B(b),
    .Y(n1)
  );
  INVx1_ASAP7_75t_SL _2_ (
    .A(n1),
    .Y(n2)
  );
  BUFx2_ASAP7_75t_R _3_ (
    .A(n2),
    .Y(n3)
  );
  DFFHQNx1_ASAP7_75t_L \q$_DFF_P_  (
    .CLK(clk),
    .D(n3),
    .QN(y)
  );
  TAPCELL_ASAP7_75t_R PHY_0 ();
  FILLER_ASAP7_75t_R FILLER_0 ();
endmodule
