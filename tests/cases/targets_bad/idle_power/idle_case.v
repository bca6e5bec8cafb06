// Test input of the idle power check: one gated pair of flops whose gate is left open when idle
module idle_case(clk, en, d, q);
  input clk;
  input en;
  input [1:0] d;
  output [1:0] q;
  wire gclk;
  wire q0n;
  wire q1n;
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(gclk), .D(d[0]), .QN(q0n));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(gclk), .D(d[1]), .QN(q1n));
  INVx1_ASAP7_75t_R i0 (.A(q0n), .Y(q[0]));
  INVx1_ASAP7_75t_R i1 (.A(q1n), .Y(q[1]));
endmodule
