module adularia_rpb (clk,
    ing_valid,
    reg_clk,
    reg_rst_n,
    rst_n,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input clk;
 input ing_valid;
 input reg_clk;
 input reg_rst_n;
 input rst_n;
 input scan_en;
 input scan_mode;
 input [4:0] scan_in;
 output [4:0] scan_out;

 wire net10;
 wire net11;
 wire net12;
 wire net13;
 wire net14;
 wire net15;
 wire net16;
 wire net17;
 wire slice_clk;
 wire slice_scan_en;
 wire reg_q0;
 wire reg_q1;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(slice_clk));
 BUFx2_ASAP7_75t_R input10 (.A(scan_en),
    .Y(slice_scan_en));
 BUFx2_ASAP7_75t_R input11 (.A(scan_in[0]),
    .Y(net10));
 BUFx2_ASAP7_75t_R input12 (.A(scan_in[1]),
    .Y(net11));
 rpb_slice u_slice_0 (.clk(slice_clk),
    .data_in(ing_valid),
    .rst_n(rst_n),
    .scan_en(slice_scan_en),
    .scan_mode(scan_mode),
    .scan_in({net11,
    net10}),
    .scan_out({net13,
    net12}));
 BUFx2_ASAP7_75t_R output12 (.A(net12),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output13 (.A(net13),
    .Y(scan_out[1]));
 rpb_slice u_slice_1 (.clk(slice_clk),
    .data_in(ing_valid),
    .rst_n(rst_n),
    .scan_en(slice_scan_en),
    .scan_mode(scan_mode),
    .scan_in({scan_in[3],
    scan_in[2]}),
    .scan_out({net15,
    net14}));
 BUFx2_ASAP7_75t_R output14 (.A(net14),
    .Y(scan_out[3]));
 BUFx2_ASAP7_75t_R output15 (.A(net15),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R input16 (.A(scan_in[4]),
    .Y(net16));
 SDFHx1_ASAP7_75t_R \u_cfg_port.wdata_q[0]$_DFF_P_  (.CLK(reg_clk),
    .D(ing_valid),
    .QN(reg_q0),
    .SE(scan_en),
    .SI(net16));
 SDFHx1_ASAP7_75t_R spare_flop_1 (.CLK(reg_clk),
    .D(reg_q0),
    .QN(reg_q1),
    .SE(scan_en),
    .SI(reg_q0));
 HB2xp67_ASAP7_75t_R hold17 (.A(reg_q1),
    .Y(net17));
 assign scan_out[4] = net17;
endmodule
