// ---------------------------------------------------------------------------
// imc_top.sv
// Interleaved-digitizer mismatch corrector, top level
// ---------------------------------------------------------------------------
module imc_top #(
  parameter int TAPS = 8
) (
  // Lane 0
  input  logic         rx0_clk,
  input  logic         rx0_rst_n,
  input  logic [23:0]  rx0_data,
  input  logic         rx0_marker,
  input  logic         rx0_valid,

  // Lane 1
  input  logic         rx1_clk,
  input  logic         rx1_rst_n,
  input  logic [23:0]  rx1_data,
  input  logic         rx1_marker,
  input  logic         rx1_valid,

  // Lane 2
  input  logic         rx2_clk,
  input  logic         rx2_rst_n,
  input  logic [23:0]  rx2_data,
  input  logic         rx2_marker,
  input  logic         rx2_valid,

  // Lane 3
  input  logic         rx3_clk,
  input  logic         rx3_rst_n,
  input  logic [23:0]  rx3_data,
  input  logic         rx3_marker,
  input  logic         rx3_valid,

  // Lane 4
  input  logic         rx4_clk,
  input  logic         rx4_rst_n,
  input  logic [23:0]  rx4_data,
  input  logic         rx4_marker,
  input  logic         rx4_valid,

  // Lane 5
  input  logic         rx5_clk,
  input  logic         rx5_rst_n,
  input  logic [23:0]  rx5_data,
  input  logic         rx5_marker,
  input  logic         rx5_valid,

  // Lane 6
  input  logic         rx6_clk,
  input  logic         rx6_rst_n,
  input  logic [23:0]  rx6_data,
  input  logic         rx6_marker,
  input  logic         rx6_valid,

  // Lane 7
  input  logic         rx7_clk,
  input  logic         rx7_rst_n,
  input  logic [23:0]  rx7_data,
  input  logic         rx7_marker,
  input  logic         rx7_valid,

  // Core
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Acquisition
  output logic [127:0] acq_data,
  output logic         acq_valid,
  output logic [7:0]   acq_overrange,
  input  logic         acq_record_active,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // core_rst_n and hresetn each reach both the core and hclk domains. The
  // register file takes core_rst_n alone; the AHB crossing clears on either.
  logic core_rst_n_core;
  logic core_rst_n_hclk;
  logic hresetn_hclk;
  logic hresetn_core;
  logic bridge_rst_n_hclk;
  logic bridge_rst_n_core;

  reset_sync u_reset_core_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_core)
  );

  reset_sync u_reset_core_hclk (
    .clk       (hclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_hclk)
  );

  reset_sync u_reset_host_hclk (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hresetn_hclk)
  );

  reset_sync u_reset_host_core (
    .clk       (core_clk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hresetn_core)
  );

  assign bridge_rst_n_hclk = hresetn_hclk & core_rst_n_hclk;
  assign bridge_rst_n_core = hresetn_core & core_rst_n_core;

  // Top chains are stitched after synthesis
  assign scan_out[18:16] = 3'd0;

  // ---------------------------------------------------------------------------
  // Lane partitions
  // ---------------------------------------------------------------------------
  logic [7:0][11:0]  lane_sample;
  logic [7:0]        lane_marker;
  logic [7:0]        lane_valid;
  logic [7:0]        lane_ready;
  logic [7:0][3:0]   lane_status;
  logic [7:0]        eb_start;
  logic [7:0]        eb_rearm;
  logic [95:0]       bcast_data;
  logic              bcast_valid;
  logic [7:0][31:0]  coef_data;
  logic [7:0][2:0]   coef_index;
  logic [7:0]        coef_valid;
  logic [7:0]        coef_swap;
  logic [7:0]        record_active;
  logic [7:0][15:0]  out_data;
  logic [7:0]        out_overrange;
  logic [7:0]        out_valid;

  imc_lane u_lane0 (
    .rx_clk        (rx0_clk),
    .rx_rst_n      (rx0_rst_n),
    .rx_data       (rx0_data),
    .rx_marker     (rx0_marker),
    .rx_valid      (rx0_valid),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_index    (3'd0),
    .lane_sample   (lane_sample[0]),
    .lane_marker   (lane_marker[0]),
    .lane_valid    (lane_valid[0]),
    .lane_ready    (lane_ready[0]),
    .lane_status   (lane_status[0]),
    .eb_start      (eb_start[0]),
    .eb_rearm      (eb_rearm[0]),
    .bcast_data    (bcast_data),
    .bcast_valid   (bcast_valid),
    .coef_data     (coef_data[0]),
    .coef_index    (coef_index[0]),
    .coef_valid    (coef_valid[0]),
    .coef_swap     (coef_swap[0]),
    .record_active (record_active[0]),
    .out_data      (out_data[0]),
    .out_overrange (out_overrange[0]),
    .out_valid     (out_valid[0])
  );

  imc_lane u_lane1 (
    .rx_clk        (rx1_clk),
    .rx_rst_n      (rx1_rst_n),
    .rx_data       (rx1_data),
    .rx_marker     (rx1_marker),
    .rx_valid      (rx1_valid),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_index    (3'd1),
    .lane_sample   (lane_sample[1]),
    .lane_marker   (lane_marker[1]),
    .lane_valid    (lane_valid[1]),
    .lane_ready    (lane_ready[1]),
    .lane_status   (lane_status[1]),
    .eb_start      (eb_start[1]),
    .eb_rearm      (eb_rearm[1]),
    .bcast_data    (bcast_data),
    .bcast_valid   (bcast_valid),
    .coef_data     (coef_data[1]),
    .coef_index    (coef_index[1]),
    .coef_valid    (coef_valid[1]),
    .coef_swap     (coef_swap[1]),
    .record_active (record_active[1]),
    .out_data      (out_data[1]),
    .out_overrange (out_overrange[1]),
    .out_valid     (out_valid[1])
  );

  imc_lane u_lane2 (
    .rx_clk        (rx2_clk),
    .rx_rst_n      (rx2_rst_n),
    .rx_data       (rx2_data),
    .rx_marker     (rx2_marker),
    .rx_valid      (rx2_valid),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_index    (3'd2),
    .lane_sample   (lane_sample[2]),
    .lane_marker   (lane_marker[2]),
    .lane_valid    (lane_valid[2]),
    .lane_ready    (lane_ready[2]),
    .lane_status   (lane_status[2]),
    .eb_start      (eb_start[2]),
    .eb_rearm      (eb_rearm[2]),
    .bcast_data    (bcast_data),
    .bcast_valid   (bcast_valid),
    .coef_data     (coef_data[2]),
    .coef_index    (coef_index[2]),
    .coef_valid    (coef_valid[2]),
    .coef_swap     (coef_swap[2]),
    .record_active (record_active[2]),
    .out_data      (out_data[2]),
    .out_overrange (out_overrange[2]),
    .out_valid     (out_valid[2])
  );

  imc_lane u_lane3 (
    .rx_clk        (rx3_clk),
    .rx_rst_n      (rx3_rst_n),
    .rx_data       (rx3_data),
    .rx_marker     (rx3_marker),
    .rx_valid      (rx3_valid),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_index    (3'd3),
    .lane_sample   (lane_sample[3]),
    .lane_marker   (lane_marker[3]),
    .lane_valid    (lane_valid[3]),
    .lane_ready    (lane_ready[3]),
    .lane_status   (lane_status[3]),
    .eb_start      (eb_start[3]),
    .eb_rearm      (eb_rearm[3]),
    .bcast_data    (bcast_data),
    .bcast_valid   (bcast_valid),
    .coef_data     (coef_data[3]),
    .coef_index    (coef_index[3]),
    .coef_valid    (coef_valid[3]),
    .coef_swap     (coef_swap[3]),
    .record_active (record_active[3]),
    .out_data      (out_data[3]),
    .out_overrange (out_overrange[3]),
    .out_valid     (out_valid[3])
  );

  imc_lane u_lane4 (
    .rx_clk        (rx4_clk),
    .rx_rst_n      (rx4_rst_n),
    .rx_data       (rx4_data),
    .rx_marker     (rx4_marker),
    .rx_valid      (rx4_valid),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_index    (3'd4),
    .lane_sample   (lane_sample[4]),
    .lane_marker   (lane_marker[4]),
    .lane_valid    (lane_valid[4]),
    .lane_ready    (lane_ready[4]),
    .lane_status   (lane_status[4]),
    .eb_start      (eb_start[4]),
    .eb_rearm      (eb_rearm[4]),
    .bcast_data    (bcast_data),
    .bcast_valid   (bcast_valid),
    .coef_data     (coef_data[4]),
    .coef_index    (coef_index[4]),
    .coef_valid    (coef_valid[4]),
    .coef_swap     (coef_swap[4]),
    .record_active (record_active[4]),
    .out_data      (out_data[4]),
    .out_overrange (out_overrange[4]),
    .out_valid     (out_valid[4])
  );

  imc_lane u_lane5 (
    .rx_clk        (rx5_clk),
    .rx_rst_n      (rx5_rst_n),
    .rx_data       (rx5_data),
    .rx_marker     (rx5_marker),
    .rx_valid      (rx5_valid),
    .scan_in       (scan_in[11:10]),
    .scan_out      (scan_out[11:10]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_index    (3'd5),
    .lane_sample   (lane_sample[5]),
    .lane_marker   (lane_marker[5]),
    .lane_valid    (lane_valid[5]),
    .lane_ready    (lane_ready[5]),
    .lane_status   (lane_status[5]),
    .eb_start      (eb_start[5]),
    .eb_rearm      (eb_rearm[5]),
    .bcast_data    (bcast_data),
    .bcast_valid   (bcast_valid),
    .coef_data     (coef_data[5]),
    .coef_index    (coef_index[5]),
    .coef_valid    (coef_valid[5]),
    .coef_swap     (coef_swap[5]),
    .record_active (record_active[5]),
    .out_data      (out_data[5]),
    .out_overrange (out_overrange[5]),
    .out_valid     (out_valid[5])
  );

  imc_lane u_lane6 (
    .rx_clk        (rx6_clk),
    .rx_rst_n      (rx6_rst_n),
    .rx_data       (rx6_data),
    .rx_marker     (rx6_marker),
    .rx_valid      (rx6_valid),
    .scan_in       (scan_in[13:12]),
    .scan_out      (scan_out[13:12]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_index    (3'd6),
    .lane_sample   (lane_sample[6]),
    .lane_marker   (lane_marker[6]),
    .lane_valid    (lane_valid[6]),
    .lane_ready    (lane_ready[6]),
    .lane_status   (lane_status[6]),
    .eb_start      (eb_start[6]),
    .eb_rearm      (eb_rearm[6]),
    .bcast_data    (bcast_data),
    .bcast_valid   (bcast_valid),
    .coef_data     (coef_data[6]),
    .coef_index    (coef_index[6]),
    .coef_valid    (coef_valid[6]),
    .coef_swap     (coef_swap[6]),
    .record_active (record_active[6]),
    .out_data      (out_data[6]),
    .out_overrange (out_overrange[6]),
    .out_valid     (out_valid[6])
  );

  imc_lane u_lane7 (
    .rx_clk        (rx7_clk),
    .rx_rst_n      (rx7_rst_n),
    .rx_data       (rx7_data),
    .rx_marker     (rx7_marker),
    .rx_valid      (rx7_valid),
    .scan_in       (scan_in[15:14]),
    .scan_out      (scan_out[15:14]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_index    (3'd7),
    .lane_sample   (lane_sample[7]),
    .lane_marker   (lane_marker[7]),
    .lane_valid    (lane_valid[7]),
    .lane_ready    (lane_ready[7]),
    .lane_status   (lane_status[7]),
    .eb_start      (eb_start[7]),
    .eb_rearm      (eb_rearm[7]),
    .bcast_data    (bcast_data),
    .bcast_valid   (bcast_valid),
    .coef_data     (coef_data[7]),
    .coef_index    (coef_index[7]),
    .coef_valid    (coef_valid[7]),
    .coef_swap     (coef_swap[7]),
    .record_active (record_active[7]),
    .out_data      (out_data[7]),
    .out_overrange (out_overrange[7]),
    .out_valid     (out_valid[7])
  );

  // ---------------------------------------------------------------------------
  // Deskew and broadcast
  // ---------------------------------------------------------------------------
  logic        align_enable;
  logic [15:0] marker_period;
  logic        aligned;
  logic [7:0]  running_mask;
  logic [7:0]  ready_mask;
  logic [31:0] lane_events;

  deskew u_deskew (
    .clk           (core_clk),
    .rst_n         (core_rst_n_core),
    .align_enable  (align_enable),
    .marker_period (marker_period),
    .lane_sample   (lane_sample),
    .lane_marker   (lane_marker),
    .lane_valid    (lane_valid),
    .lane_ready    (lane_ready),
    .lane_status   (lane_status),
    .eb_start      (eb_start),
    .eb_rearm      (eb_rearm),
    .bcast_data    (bcast_data),
    .bcast_valid   (bcast_valid),
    .aligned       (aligned),
    .running_mask  (running_mask),
    .ready_mask    (ready_mask),
    .lane_events   (lane_events)
  );

  // ---------------------------------------------------------------------------
  // Acquisition interface and swap
  // ---------------------------------------------------------------------------
  logic record_captured;
  logic pending;
  logic loading;
  logic swap_now;
  logic applied;
  logic swap_busy;
  logic coef_set_active;

  acq_out u_acq (
    .clk               (core_clk),
    .rst_n             (core_rst_n_core),
    .out_data          (out_data),
    .out_overrange     (out_overrange),
    .out_valid         (out_valid),
    .coef_set_active   (coef_set_active),
    .acq_record_active (acq_record_active),
    .acq_data          (acq_data),
    .acq_overrange     (acq_overrange),
    .acq_valid         (acq_valid),
    .record_captured   (record_captured)
  );

  swap_ctrl u_swap (
    .clk             (core_clk),
    .rst_n           (core_rst_n_core),
    .record_captured (record_captured),
    .pending         (pending),
    .loading         (loading),
    .swap_now        (swap_now),
    .coef_swap       (coef_swap),
    .record_active   (record_active),
    .applied         (applied),
    .swap_busy       (swap_busy),
    .coef_set_active (coef_set_active)
  );

  // ---------------------------------------------------------------------------
  // Coefficient SRAMs and loader
  // ---------------------------------------------------------------------------
  logic [7:0]          command_phase;
  logic                command_host_read;
  logic                command_host_write;
  logic                command_step_read;
  logic                command_step_write;
  logic                command_beat;
  logic [2:0]          command_beat_index;
  logic [7:0]          command_address;
  logic [127:0]        staging;
  logic [127:0]        coef_return;
  logic [7:0][127:0]   host_data;
  logic [7:0][15:0]    offsets;
  logic [7:0][1:0]     gain_signs;
  logic [7:0][1:0]     time_signs;
  logic [3:0]          gain_step;
  logic [3:0]          time_step;
  logic                load_command;
  logic                load_step;
  logic                set_changed;
  logic                beat_request;
  logic [2:0]          beat_index;
  logic                beat_granted;

  for (genvar phase = 0; phase < 8; phase++) begin : g_phase
    coef_slice #(
      .TAPS (TAPS)
    ) u_slice (
      .clk                (core_clk),
      .rst_n              (core_rst_n_core),
      .command_selected   (command_phase[phase]),
      .command_host_read  (command_host_read),
      .command_host_write (command_host_write),
      .command_step_read  (command_step_read),
      .command_step_write (command_step_write),
      .command_beat       (command_beat),
      .command_beat_index (command_beat_index),
      .command_address    (command_address),
      .staging            (staging),
      .offset             (offsets[phase]),
      .gain_sign          (gain_signs[phase]),
      .time_sign          (time_signs[phase]),
      .gain_step          (gain_step),
      .time_step          (time_step),
      .host_data          (host_data[phase]),
      .coef_data          (coef_data[phase]),
      .coef_index         (coef_index[phase]),
      .coef_valid         (coef_valid[phase])
    );
  end

  coef_loader #(
    .TAPS (TAPS)
  ) u_loader (
    .clk          (core_clk),
    .rst_n        (core_rst_n_core),
    .load_command (load_command),
    .load_step    (load_step),
    .set_changed  (set_changed),
    .applied      (applied),
    .beat_granted (beat_granted),
    .beat_request (beat_request),
    .beat_index   (beat_index),
    .loading      (loading),
    .pending      (pending),
    .host_data    (host_data),
    .coef_return  (coef_return)
  );

  // ---------------------------------------------------------------------------
  // Estimator
  // ---------------------------------------------------------------------------
  logic            estimator_enable;
  logic [3:0]      decimation;
  logic            step_request;
  logic            step_done;
  logic            step_cancelled;
  logic [7:0][1:0] offset_signs;
  logic            estimator_busy;
  logic [15:0]     estimator_steps;
  logic [15:0]     estimator_cancels;
  logic            block_request;
  logic            block_select;
  logic [7:0]      block_address;
  logic            block_valid;
  logic [63:0]     block_data;

  estimator u_estimator (
    .clk            (core_clk),
    .rst_n          (core_rst_n_core),
    .scan_en        (scan_en),
    .enable         (estimator_enable),
    .decimation     (decimation),
    .pending        (pending),
    .loading        (loading),
    .applied        (applied),
    .acq_data       (acq_data),
    .acq_valid      (acq_valid),
    .step_request   (step_request),
    .step_done      (step_done),
    .step_cancelled (step_cancelled),
    .offset_signs   (offset_signs),
    .gain_signs     (gain_signs),
    .time_signs     (time_signs),
    .load_step      (load_step),
    .busy           (estimator_busy),
    .steps          (estimator_steps),
    .cancels        (estimator_cancels),
    .block_request  (block_request),
    .block_select   (block_select),
    .block_address  (block_address),
    .block_valid    (block_valid),
    .block_data     (block_data)
  );

  // ---------------------------------------------------------------------------
  // AHB-Lite slave, crossing and register file
  // ---------------------------------------------------------------------------
  logic        start;
  logic [15:2] start_address;
  logic        start_write;
  logic [31:0] start_wdata;
  logic        response;
  logic [31:0] response_data;
  logic        request;
  logic [15:2] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        request_ready;
  logic        request_done;
  logic [31:0] request_rdata;
  logic        irq_level;

  ahb_slave u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn_hclk),
    .core_ready    (core_rst_n_hclk),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .start         (start),
    .start_address (start_address),
    .start_write   (start_write),
    .start_wdata   (start_wdata),
    .response      (response),
    .response_data (response_data)
  );

  request_handshake u_handshake (
    .hclk            (hclk),
    .hclk_rst_n      (bridge_rst_n_hclk),
    .start           (start),
    .start_address   (start_address),
    .start_write     (start_write),
    .start_wdata     (start_wdata),
    .response        (response),
    .response_data   (response_data),
    .core_clk        (core_clk),
    .core_rst_n      (bridge_rst_n_core),
    .request         (request),
    .access_address  (request_address),
    .access_write    (request_write),
    .access_wdata    (request_wdata),
    .target_ready    (request_ready),
    .done            (request_done),
    .done_data       (request_rdata)
  );

  regs u_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_n_core),
    .scan_en            (scan_en),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .request_ready      (request_ready),
    .request_done       (request_done),
    .request_rdata      (request_rdata),
    .align_enable       (align_enable),
    .estimator_enable   (estimator_enable),
    .marker_period      (marker_period),
    .decimation         (decimation),
    .gain_step          (gain_step),
    .time_step          (time_step),
    .offsets            (offsets),
    .load_command       (load_command),
    .swap_now           (swap_now),
    .set_changed        (set_changed),
    .irq_level          (irq_level),
    .aligned            (aligned),
    .running_mask       (running_mask),
    .ready_mask         (ready_mask),
    .pending            (pending),
    .swap_busy          (swap_busy),
    .estimator_busy     (estimator_busy),
    .estimator_steps    (estimator_steps),
    .estimator_cancels  (estimator_cancels),
    .lane_events        (lane_events),
    .step_request       (step_request),
    .offset_signs       (offset_signs),
    .step_done          (step_done),
    .step_cancelled     (step_cancelled),
    .beat_request       (beat_request),
    .beat_index         (beat_index),
    .beat_granted       (beat_granted),
    .command_phase      (command_phase),
    .command_host_read  (command_host_read),
    .command_host_write (command_host_write),
    .command_step_read  (command_step_read),
    .command_step_write (command_step_write),
    .command_beat       (command_beat),
    .command_beat_index (command_beat_index),
    .command_address    (command_address),
    .staging            (staging),
    .coef_return        (coef_return),
    .block_request      (block_request),
    .block_select       (block_select),
    .block_address      (block_address),
    .block_valid        (block_valid),
    .block_data         (block_data)
  );

  // Interrupt, level, into hclk
  sync_2ff u_irq_sync (
    .clk   (hclk),
    .rst_n (hresetn_hclk),
    .d     (irq_level),
    .q     (irq)
  );

endmodule
