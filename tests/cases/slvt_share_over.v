// SLVT share over the limit (3 of 8 standard cells, 37.5%)

module slvt_over (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_R u_and (.A(n3), .B(a), .Y(n4));
  OR2x2_ASAP7_75t_R u_or (.A(n4), .B(b), .Y(n5));
  INVx1_ASAP7_75t_R u_inv2 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_L u_buf2 (.A(n6), .Y(n7));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n7), .QN(y));
  TAPCELL_ASAP7_75t_L u_tap ();
  FILLER_ASAP7_75t_R u_fill ();
  fakeregfile_64x64 u_macro ();
endmodule
