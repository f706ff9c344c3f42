// ---------------------------------------------------------------------------
// imc_lane.sv
// Lane partition: elastic buffer and phase FIR
// ---------------------------------------------------------------------------
module imc_lane #(
  parameter int TAPS = 8
) (
  // South edge
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [23:0] rx_data,
  input  logic        rx_marker,
  input  logic        rx_valid,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode,

  // North edge
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [2:0]  lane_index,
  output logic [11:0] lane_sample,
  output logic        lane_marker,
  output logic        lane_valid,
  output logic        lane_ready,
  output logic [3:0]  lane_status,
  input  logic        eb_start,
  input  logic        eb_rearm,
  input  logic [95:0] bcast_data,
  input  logic        bcast_valid,
  input  logic [31:0] coef_data,
  input  logic [2:0]  coef_index,
  input  logic        coef_valid,
  input  logic        coef_swap,
  input  logic        record_active,
  output logic [15:0] out_data,
  output logic        out_overrange,
  output logic        out_valid
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // Both reset ports are synchronized into both clocks, and either one
  // resets both sides of the elastic buffer.
  logic core_rst_n_core;
  logic rx_rst_n_core;
  logic core_rst_n_rx;
  logic rx_rst_n_rx;
  logic core_side_rst_n;
  logic rx_side_rst_n;

  reset_sync u_reset_core_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_core)
  );

  reset_sync u_reset_rx_core (
    .clk       (core_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n_core)
  );

  reset_sync u_reset_core_rx (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_rx)
  );

  reset_sync u_reset_rx_rx (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n_rx)
  );

  assign core_side_rst_n = core_rst_n_core & rx_rst_n_core;
  assign rx_side_rst_n   = core_rst_n_rx & rx_rst_n_rx;

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

  // ---------------------------------------------------------------------------
  // Lane input and elastic buffer
  // ---------------------------------------------------------------------------
  logic [23:0] word_data;
  logic        word_marker;
  logic        word_valid;
  logic        framing_error;
  logic        aligned;

  lane_rx u_rx (
    .clk           (rx_clk),
    .rx_data       (rx_data),
    .rx_marker     (rx_marker),
    .rx_valid      (rx_valid),
    .aligned       (aligned),
    .word_data     (word_data),
    .word_marker   (word_marker),
    .word_valid    (word_valid),
    .framing_error (framing_error)
  );

  elastic_buffer u_buffer (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_side_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_side_rst_n),
    .scan_en       (scan_en),
    .word_data     (word_data),
    .word_marker   (word_marker),
    .word_valid    (word_valid),
    .framing_error (framing_error),
    .aligned       (aligned),
    .eb_start      (eb_start),
    .eb_rearm      (eb_rearm),
    .lane_sample   (lane_sample),
    .lane_marker   (lane_marker),
    .lane_valid    (lane_valid),
    .lane_ready    (lane_ready),
    .lane_status   (lane_status)
  );

  // ---------------------------------------------------------------------------
  // Coefficients, tap window and filter
  // ---------------------------------------------------------------------------
  logic [TAPS-1:0][15:0] taps;
  logic [15:0]           offset;
  logic [TAPS-1:0][11:0] window;
  logic                  window_valid;

  // The bank keeps its port registers through a lane reset, so a load or a
  // swap that arrives meanwhile still reaches this phase
  coef_bank #(
    .TAPS (TAPS)
  ) u_coef (
    .clk           (core_clk),
    .rst_n         (core_rst_n_core),
    .scan_en       (scan_en),
    .coef_data     (coef_data),
    .coef_index    (coef_index),
    .coef_valid    (coef_valid),
    .coef_swap     (coef_swap),
    .record_active (record_active),
    .taps          (taps),
    .offset        (offset)
  );

  tap_window #(
    .TAPS (TAPS)
  ) u_window (
    .clk          (core_clk),
    .rst_n        (core_side_rst_n),
    .lane_index   (lane_index),
    .bcast_data   (bcast_data),
    .bcast_valid  (bcast_valid),
    .window       (window),
    .window_valid (window_valid)
  );

  fir #(
    .TAPS (TAPS)
  ) u_fir (
    .clk           (core_clk),
    .rst_n         (core_side_rst_n),
    .window        (window),
    .window_valid  (window_valid),
    .taps          (taps),
    .offset        (offset),
    .out_data      (out_data),
    .out_overrange (out_overrange),
    .out_valid     (out_valid)
  );

endmodule
