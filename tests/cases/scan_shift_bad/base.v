// Small stitched netlist with the flow's chain layout, on which the shift check must pass
module scan_case (clk, ring_clk, rst_n, ring_rst_n, scan_en, scan_mode, data_in, data_out, scan_in, scan_out);
 input clk;
 input ring_clk;
 input rst_n;
 input ring_rst_n;
 input scan_en;
 input scan_mode;
 input data_in;
 output data_out;
 input [2:0] scan_in;
 output [2:0] scan_out;
 wire gated_clk;
 wire enable;
 wire c0_q1;
 wire c0_q2;
 wire c0_q3;
 wire c0_q4;
 wire c0_q5;
 wire c0_link;
 wire c1_q1;
 wire c1_q2;
 wire c1_q3;
 wire c1_q4;
 wire c1_q5;
 wire c2_q1;
 wire c2_q2;
 wire c2_q3;
 wire scan_in0_inverted;

 AND2x2_ASAP7_75t_R enable_gate (.A(data_in),
    .B(rst_n),
    .Y(enable));
 ICGx1_ASAP7_75t_L gate (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 INVx1_ASAP7_75t_R scan_in0_inverter (.A(scan_in[0]),
    .Y(scan_in0_inverted));
 SDFHx1_ASAP7_75t_R c0_flop1 (.CLK(clk),
    .D(data_in),
    .QN(c0_q1),
    .SE(scan_en),
    .SI(scan_in0_inverted));
 SDFHx1_ASAP7_75t_L c0_flop2 (.CLK(gated_clk),
    .D(c0_q1),
    .QN(c0_q2),
    .SE(scan_en),
    .SI(c0_q1));
 BUFx2_ASAP7_75t_R c0_buffer (.A(c0_q2),
    .Y(c0_link));
 SDFHx1_ASAP7_75t_L c0_flop3 (.CLK(gated_clk),
    .D(c0_q2),
    .QN(c0_q3),
    .SE(scan_en),
    .SI(c0_link));
 SDFHx2_ASAP7_75t_SL c0_flop4 (.CLK(clk),
    .D(c0_q3),
    .QN(c0_q4),
    .SE(scan_en),
    .SI(c0_q3));
 SDFHx1_ASAP7_75t_R c0_flop5 (.CLK(clk),
    .D(c0_q4),
    .QN(c0_q5),
    .SE(scan_en),
    .SI(c0_q4));
 SDFHx1_ASAP7_75t_R c1_flop1 (.CLK(clk),
    .D(c0_q5),
    .QN(c1_q1),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R c1_flop2 (.CLK(clk),
    .D(c1_q1),
    .QN(c1_q2),
    .SE(scan_en),
    .SI(c1_q1));
 SDFHx1_ASAP7_75t_R c1_flop3 (.CLK(clk),
    .D(c1_q2),
    .QN(c1_q3),
    .SE(scan_en),
    .SI(c1_q2));
 SDFHx1_ASAP7_75t_R c1_flop4 (.CLK(clk),
    .D(c1_q3),
    .QN(c1_q4),
    .SE(scan_en),
    .SI(c1_q3));
 SDFHx1_ASAP7_75t_R c1_flop5 (.CLK(clk),
    .D(c1_q4),
    .QN(c1_q5),
    .SE(scan_en),
    .SI(c1_q4));
 SDFHx1_ASAP7_75t_R c2_flop1 (.CLK(ring_clk),
    .D(ring_rst_n),
    .QN(c2_q1),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R c2_flop2 (.CLK(ring_clk),
    .D(c2_q1),
    .QN(c2_q2),
    .SE(scan_en),
    .SI(c2_q1));
 SDFHx1_ASAP7_75t_R c2_flop3 (.CLK(ring_clk),
    .D(c2_q2),
    .QN(c2_q3),
    .SE(scan_en),
    .SI(c2_q2));
 XOR2x1_ASAP7_75t_R output_gate (.A(c1_q5),
    .B(c2_q3),
    .Y(data_out));
 BUFx2_ASAP7_75t_R scan_out1_buffer (.A(c1_q5),
    .Y(scan_out[1]));
 assign scan_out[0] = c0_q5;
 assign scan_out[2] = c2_q3;
endmodule
