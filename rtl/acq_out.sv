// ---------------------------------------------------------------------------
// acq_out.sv
// Acquisition output and record-active capture registers
// ---------------------------------------------------------------------------
module acq_out (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0][15:0] out_data,
  input  logic [7:0]       out_overrange,
  input  logic [7:0]       out_valid,
  input  logic             coef_set_active,
  input  logic             acq_record_active,
  output logic [127:0]     acq_data,
  output logic [7:0]       acq_overrange,
  output logic             acq_valid,
  output logic             record_captured
);

  // One register group per lane, placed beside that lane's pins
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      acq_data[16*lane +: 16] <= out_data[lane];
      acq_overrange[lane]     <= out_overrange[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acq_valid <= 1'b0;
    end else begin
      acq_valid <= &out_valid & coef_set_active;
    end
  end

  // Capture flop beside the acq_record_active pin
  always_ff @(posedge clk) begin
    record_captured <= acq_record_active;
  end

endmodule
