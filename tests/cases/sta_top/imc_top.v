// ---------------------------------------------------------------------------
// imc_top.v
// Small top netlist with eight partition copies
// ---------------------------------------------------------------------------
module imc_top (core_clk, eb_request, rx0_clk, rx1_clk, rx2_clk, rx3_clk, rx4_clk, rx5_clk, rx6_clk, rx7_clk, rx0_data, rx1_data, rx2_data, rx3_data, rx4_data, rx5_data, rx6_data, rx7_data, acq_data0, acq_data1, acq_data2, acq_data3, acq_data4, acq_data5, acq_data6, acq_data7);
  input core_clk;
  input eb_request;
  input rx0_clk;
  input rx1_clk;
  input rx2_clk;
  input rx3_clk;
  input rx4_clk;
  input rx5_clk;
  input rx6_clk;
  input rx7_clk;
  input rx0_data;
  input rx1_data;
  input rx2_data;
  input rx3_data;
  input rx4_data;
  input rx5_data;
  input rx6_data;
  input rx7_data;
  output acq_data0;
  output acq_data1;
  output acq_data2;
  output acq_data3;
  output acq_data4;
  output acq_data5;
  output acq_data6;
  output acq_data7;

  wire core_trunk;
  wire eb_start;
  wire eb_repeated0;
  wire eb_repeated1;
  wire eb_repeated2;
  wire eb_repeated3;

  // core clock trunk and the deskew start register
  BUFx4_ASAP7_75t_L core_root (.A(core_clk), .Y(core_trunk));
  DFFHQNx1_ASAP7_75t_L \u_deskew.eb_start$_DFF_P_  (.CLK(core_trunk), .D(eb_request), .QN(eb_start));

  // start broadcast repeaters, which also cover hold
  BUFx2_ASAP7_75t_L eb_repeater0 (.A(eb_start), .Y(eb_repeated0));
  BUFx2_ASAP7_75t_L eb_repeater1 (.A(eb_repeated0), .Y(eb_repeated1));
  BUFx2_ASAP7_75t_L eb_repeater2 (.A(eb_repeated1), .Y(eb_repeated2));
  BUFx12f_ASAP7_75t_L eb_repeater3 (.A(eb_repeated2), .Y(eb_repeated3));

  // partitions
  imc_lane u_lane0 (.core_clk(core_trunk), .rx_clk(rx0_clk), .rx_data(rx0_data), .eb_start(eb_repeated3), .lane_sample(acq_data0));
  imc_lane u_lane1 (.core_clk(core_trunk), .rx_clk(rx1_clk), .rx_data(rx1_data), .eb_start(eb_repeated3), .lane_sample(acq_data1));
  imc_lane u_lane2 (.core_clk(core_trunk), .rx_clk(rx2_clk), .rx_data(rx2_data), .eb_start(eb_repeated3), .lane_sample(acq_data2));
  imc_lane u_lane3 (.core_clk(core_trunk), .rx_clk(rx3_clk), .rx_data(rx3_data), .eb_start(eb_repeated3), .lane_sample(acq_data3));
  imc_lane u_lane4 (.core_clk(core_trunk), .rx_clk(rx4_clk), .rx_data(rx4_data), .eb_start(eb_repeated3), .lane_sample(acq_data4));
  imc_lane u_lane5 (.core_clk(core_trunk), .rx_clk(rx5_clk), .rx_data(rx5_data), .eb_start(eb_repeated3), .lane_sample(acq_data5));
  imc_lane u_lane6 (.core_clk(core_trunk), .rx_clk(rx6_clk), .rx_data(rx6_data), .eb_start(eb_repeated3), .lane_sample(acq_data6));
  imc_lane u_lane7 (.core_clk(core_trunk), .rx_clk(rx7_clk), .rx_data(rx7_data), .eb_start(eb_repeated3), .lane_sample(acq_data7));
endmodule
