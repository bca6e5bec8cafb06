// Test input for scripts/targets/slvt.py: four of its ten cells are SLVT
module tsf_top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R u3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_SL u5 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_R u6 (.A(n5), .Y(n6));
  AND2x2_ASAP7_75t_SL u7 (.A(n6), .B(a), .Y(n7));
  OR2x2_ASAP7_75t_R u8 (.A(n7), .B(b), .Y(n8));
  DFFHQNx1_ASAP7_75t_L u9 (.CLK(clk), .D(n8), .QN(y));
  TIELOx1_ASAP7_75t_R u10 ();
endmodule
