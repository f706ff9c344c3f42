// ---------------------------------------------------------------------------
// scan_top.v
// Two partition copies and a chain of the top with a spare flop
// ---------------------------------------------------------------------------
module scan_top (core_clk,
    rx0_clk,
    rx1_clk,
    core_rst_n,
    scan_en,
    test_mode,
    d_in,
    q_out,
    scan_in,
    scan_out);
 input core_clk;
 input rx0_clk;
 input rx1_clk;
 input core_rst_n;
 input scan_en;
 input test_mode;
 input [1:0] d_in;
 output [1:0] q_out;
 input [4:0] scan_in;
 output [4:0] scan_out;

 wire lane0_scan_in;
 wire lane1_scan_out;
 wire top_q0;
 wire top_q1;
 wire spare_regs_low;
 wire spare_regs_flop_core_clk_qn;

 BUFx2_ASAP7_75t_R scan_in_0__buffer (.A(scan_in[0]),
    .Y(lane0_scan_in));
 scan_case u_lane0 (.core_clk(core_clk),
    .rx_clk(rx0_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .d_in(d_in[0]),
    .q_out(q_out[0]),
    .scan_in({scan_in[1],
    lane0_scan_in}),
    .scan_out(scan_out[1:0]));
 scan_case u_lane1 (.core_clk(core_clk),
    .rx_clk(rx1_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .d_in(d_in[1]),
    .q_out(q_out[1]),
    .scan_in(scan_in[3:2]),
    .scan_out({lane1_scan_out,
    scan_out[2]}));
 INVx2_ASAP7_75t_SL scan_out_3__driver (.A(lane1_scan_out),
    .Y(scan_out[3]));

 SDFHx1_ASAP7_75t_SL \u_regs.ready$_DFF_P_  (.CLK(core_clk),
    .D(q_out[0]),
    .SE(scan_en),
    .SI(scan_in[4]),
    .QN(top_q0));
 TIELOx1_ASAP7_75t_R spare_regs_tie (.L(spare_regs_low));
 SDFHx1_ASAP7_75t_L spare_regs_flop_core_clk (.CLK(core_clk),
    .D(spare_regs_low),
    .SE(scan_en),
    .SI(top_q0),
    .QN(spare_regs_flop_core_clk_qn));
 SDFHx1_ASAP7_75t_SL \u_regs.status$_DFF_P_  (.CLK(core_clk),
    .D(top_q0),
    .SE(scan_en),
    .SI(spare_regs_flop_core_clk_qn),
    .QN(top_q1));
 assign scan_out[4] = top_q1;
endmodule
