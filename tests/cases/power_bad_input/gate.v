// ---------------------------------------------------------------------------
// gate.v
// One flop and two gates for the power check
// ---------------------------------------------------------------------------
module gate (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk), .D(n2), .QN(n1));
  INVx1_ASAP7_75t_R inverter (.A(n1), .Y(q));
  AND2x2_ASAP7_75t_R gate_and (.A(d), .B(n1), .Y(n2));
endmodule
