module rpb_slice (clk,
    data_in,
    rst_n,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input clk;
 input data_in;
 input rst_n;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire q6;
 wire d1;
 wire d2;
 wire enable;
 wire gated_clk;
 wire clk_leaf;
 wire tie_low;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clk_leaf));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk_leaf),
    .ENA(enable),
    .GCLK(gated_clk),
    .SE(scan_en));
 AND2x2_ASAP7_75t_R _10_ (.A(data_in),
    .B(q3),
    .Y(enable));
 NAND2xp5_ASAP7_75t_R _11_ (.A(q0),
    .B(net1),
    .Y(d1));
 XOR2xp5_ASAP7_75t_R _12_ (.A(q1),
    .B(q4),
    .Y(d2));
 TIELOx1_ASAP7_75t_R spare_tie_0 (.L(tie_low));
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 SDFHx1_ASAP7_75t_R \state[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(data_in),
    .QN(q0),
    .SE(scan_en),
    .SI(net1));
 SDFHx1_ASAP7_75t_R \state[1]$_DFFE_PP_  (.CLK(gated_clk),
    .D(d1),
    .QN(q1),
    .SE(scan_en),
    .SI(q0));
 HB1xp67_ASAP7_75t_R hold1 (.A(q1),
    .Y(net2));
 SDFHx2_ASAP7_75t_R \state[2]$_DFFE_PP_  (.CLK(gated_clk),
    .D(d2),
    .QN(q2),
    .SE(scan_en),
    .SI(net2));
 SDFHx1_ASAP7_75t_R \count[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(q2),
    .QN(q3),
    .SE(scan_en),
    .SI(q2));
 BUFx2_ASAP7_75t_R output1 (.A(q3),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \count[1]$_DFF_P_  (.CLK(clk_leaf),
    .D(q3),
    .QN(q4),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R hold2 (.A(q4),
    .Y(net3));
 INVx1_ASAP7_75t_R hold3 (.A(net3),
    .Y(net4));
 SDFHx1_ASAP7_75t_R \count[2]$_DFF_P_  (.CLK(clk_leaf),
    .D(q4),
    .QN(q5),
    .SE(scan_en),
    .SI(net4));
 SDFHx1_ASAP7_75t_R spare_flop_0 (.CLK(clk_leaf),
    .D(tie_low),
    .QN(q6),
    .SE(scan_en),
    .SI(q5));
 assign scan_out[1] = q6;
endmodule
