// Sparse floorplan for the utilization check

module utilization_sparse (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;

  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(y));
  fakeregfile_64x64 u_macro (.rclk(clk), .wclk(clk));
endmodule
