// ---------------------------------------------------------------------------
// reset_x_top_tb.sv
// Four-state reset check of the top level
// ---------------------------------------------------------------------------
`timescale 1ps/1ps

module reset_x_top_tb;

  // Reset lengths and release time, in ps, from the plusargs
  int unsigned core_reset_ps;
  int unsigned bus_reset_ps;
  int unsigned lane_reset_ps;
  int unsigned release_ps;
  int unsigned check_ps;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // Each lane clock gets its own phase against core_clk.
  logic       core_clk = 1'b0;
  logic       hclk     = 1'b0;
  logic [7:0] rx_clk   = 8'h00;

  always #500 core_clk = ~core_clk;

  initial begin
    #1130;
    forever #2000 hclk = ~hclk;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_clock
    initial begin
      #(130 + 230 * lane);
      forever #1000 rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // ---------------------------------------------------------------------------
  // Lane words
  // ---------------------------------------------------------------------------
  // Known samples and a marker every 32 words on every lane, lane n's
  // marker n words after lane 0's.
  logic [23:0] rx_data [8];
  logic [7:0]  rx_marker;
  logic [7:0]  rx_rst_n = 8'hFF;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    int unsigned word = 0;

    initial begin
      rx_data[lane]   = 24'd0;
      rx_marker[lane] = lane == 0;
    end

    always @(negedge rx_clk[lane]) begin
      word            <= word + 1;
      rx_data[lane]   <= {12'(2 * word + 3 + lane), 12'(2 * word + 2 + lane)};
      rx_marker[lane] <= ((word + 1 + 32 - lane) % 32) == 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Top
  // ---------------------------------------------------------------------------
  logic          core_rst_n = 1'b1;
  logic          hresetn    = 1'b1;
  logic [127:0]  acq_data;
  logic          acq_valid;
  logic [7:0]    acq_overrange;
  logic [31:0]   hrdata;
  logic          hreadyout;
  logic          hsel       = 1'b0;
  logic [15:0]   haddr      = 16'h0000;
  logic [1:0]    htrans     = 2'b00;
  logic          hwrite     = 1'b0;
  logic [31:0]   hwdata     = 32'h0;
  logic          bus_active = 1'b0;
  logic          hready;
  logic          hresp;
  logic          irq;
  logic [18:0]   scan_out;

  imc_top dut (
    .rx0_clk           (rx_clk[0]),
    .rx0_rst_n         (rx_rst_n[0]),
    .rx0_data          (rx_data[0]),
    .rx0_marker        (rx_marker[0]),
    .rx0_valid         (1'b1),
    .rx1_clk           (rx_clk[1]),
    .rx1_rst_n         (rx_rst_n[1]),
    .rx1_data          (rx_data[1]),
    .rx1_marker        (rx_marker[1]),
    .rx1_valid         (1'b1),
    .rx2_clk           (rx_clk[2]),
    .rx2_rst_n         (rx_rst_n[2]),
    .rx2_data          (rx_data[2]),
    .rx2_marker        (rx_marker[2]),
    .rx2_valid         (1'b1),
    .rx3_clk           (rx_clk[3]),
    .rx3_rst_n         (rx_rst_n[3]),
    .rx3_data          (rx_data[3]),
    .rx3_marker        (rx_marker[3]),
    .rx3_valid         (1'b1),
    .rx4_clk           (rx_clk[4]),
    .rx4_rst_n         (rx_rst_n[4]),
    .rx4_data          (rx_data[4]),
    .rx4_marker        (rx_marker[4]),
    .rx4_valid         (1'b1),
    .rx5_clk           (rx_clk[5]),
    .rx5_rst_n         (rx_rst_n[5]),
    .rx5_data          (rx_data[5]),
    .rx5_marker        (rx_marker[5]),
    .rx5_valid         (1'b1),
    .rx6_clk           (rx_clk[6]),
    .rx6_rst_n         (rx_rst_n[6]),
    .rx6_data          (rx_data[6]),
    .rx6_marker        (rx_marker[6]),
    .rx6_valid         (1'b1),
    .rx7_clk           (rx_clk[7]),
    .rx7_rst_n         (rx_rst_n[7]),
    .rx7_data          (rx_data[7]),
    .rx7_marker        (rx_marker[7]),
    .rx7_valid         (1'b1),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .acq_data          (acq_data),
    .acq_valid         (acq_valid),
    .acq_overrange     (acq_overrange),
    .acq_record_active (1'b0),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (3'd2),
    .hwdata            (hwdata),
    .hready            (hready),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .irq               (irq),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (19'h0),
    .scan_out          (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  // acq_data and hrdata are data buses, and so are bcast_data, coef_data,
  // lane_sample and out_data inside. acq_overrange and out_overrange come
  // from the filter's datapath flops, which have no reset, and from the
  // coefficient banks, which hold no set until the host loads one, so they
  // are qualified by the valids and not checked here. Every control pin of
  // the eight partitions is checked as well.
`define CHECK_LANE(name, lane) \
    check({name, ".eb_start"},      $isunknown(lane.eb_start),      report); \
    check({name, ".eb_rearm"},      $isunknown(lane.eb_rearm),      report); \
    check({name, ".bcast_valid"},   $isunknown(lane.bcast_valid),   report); \
    check({name, ".coef_valid"},    $isunknown(lane.coef_valid),    report); \
    check({name, ".coef_index"},    $isunknown(lane.coef_index),    report); \
    check({name, ".coef_swap"},     $isunknown(lane.coef_swap),     report); \
    check({name, ".record_active"}, $isunknown(lane.record_active), report); \
    check({name, ".lane_marker"},   $isunknown(lane.lane_marker),   report); \
    check({name, ".lane_valid"},    $isunknown(lane.lane_valid),    report); \
    check({name, ".lane_ready"},    $isunknown(lane.lane_ready),    report); \
    check({name, ".lane_status"},   $isunknown(lane.lane_status),   report); \
    check({name, ".out_valid"},     $isunknown(lane.out_valid),     report);

  function automatic void check_all(bit report);
    check("acq_valid", $isunknown(acq_valid), report);
    check("hreadyout", $isunknown(hreadyout), report);
    check("hresp",     $isunknown(hresp),     report);
    check("irq",       $isunknown(irq),       report);
    check("scan_out",  $isunknown(scan_out),  report);
    `CHECK_LANE("u_lane0", dut.u_lane0)
    `CHECK_LANE("u_lane1", dut.u_lane1)
    `CHECK_LANE("u_lane2", dut.u_lane2)
    `CHECK_LANE("u_lane3", dut.u_lane3)
    `CHECK_LANE("u_lane4", dut.u_lane4)
    `CHECK_LANE("u_lane5", dut.u_lane5)
    `CHECK_LANE("u_lane6", dut.u_lane6)
    `CHECK_LANE("u_lane7", dut.u_lane7)
  endfunction

  // ---------------------------------------------------------------------------
  // Unknown outputs
  // ---------------------------------------------------------------------------
  `include "reset_x_check.svh"

  // ---------------------------------------------------------------------------
  // Host write
  // ---------------------------------------------------------------------------
  // The only slave drives HREADY once the bench uses the bus. Inputs change
  // at the hclk fall, and a phase ends at the rise after a fall that sees
  // hready at 1.
  localparam int unsigned BUS_WAIT_LIMIT = 64;

  assign hready = bus_active ? hreadyout : 1'b1;

  task automatic bus_wait(string phase);
    int unsigned edges = 0;
    while (hready !== 1'b1 && edges < BUS_WAIT_LIMIT) begin
      @(negedge hclk);
      edges++;
    end
    if (hready !== 1'b1) begin
      violation($sformatf("host write: %s phase held for %0d hclk cycles", phase, BUS_WAIT_LIMIT));
    end
  endtask

  task automatic bus_write(logic [15:0] address, logic [31:0] data);
    @(negedge hclk);
    bus_active = 1'b1;
    hsel       = 1'b1;
    haddr      = address;
    htrans     = 2'b10;
    hwrite     = 1'b1;
    bus_wait("address");
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    bus_wait("data");
    if (hresp !== 1'b0) begin
      violation($sformatf("host write of 0x%08h to 0x%04h: response %b", data, address, hresp));
    end
    @(negedge hclk);
    $display("wrote    0x%08h to 0x%04h at %0d ps", data, address, $time);
  endtask

  // ---------------------------------------------------------------------------
  // Valid flag without a swap
  // ---------------------------------------------------------------------------
  logic [7:0]  lanes_valid;
  int unsigned aligned_samples = 0;
  longint      aligned_first   = -1;
  longint      aligned_last    = -1;
  bit          valid_reported  = 1'b0;

  assign lanes_valid = {dut.u_lane7.out_valid, dut.u_lane6.out_valid, dut.u_lane5.out_valid, dut.u_lane4.out_valid,
                        dut.u_lane3.out_valid, dut.u_lane2.out_valid, dut.u_lane1.out_valid, dut.u_lane0.out_valid};

  always @(negedge core_clk) begin
    if (checking) begin
      if (lanes_valid === 8'hFF) begin
        aligned_samples++;
        aligned_last = $time;
        if (aligned_first < 0) begin
          aligned_first = $time;
        end
      end
      if (acq_valid === 1'b1 && !valid_reported) begin
        valid_reported = 1'b1;
        violation("acq_valid 1 with no swap since the core reset");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("core_reset_ps=%d", core_reset_ps) ||
        !$value$plusargs("bus_reset_ps=%d", bus_reset_ps) ||
        !$value$plusargs("lane_reset_ps=%d", lane_reset_ps) ||
        !$value$plusargs("release_ps=%d", release_ps) ||
        !$value$plusargs("check_ps=%d", check_ps)) begin
      $display("RESET X FAIL imc_top: missing plusargs");
      $finish;
    end

    // Power-up state
    #9300;
    check_power_up("imc_top");

    // Every reset from the same instant, each for its minimum length
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    rx_rst_n   = 8'h00;
    fork
      #(core_reset_ps) core_rst_n = 1'b1;
      #(bus_reset_ps)  hresetn    = 1'b1;
      #(lane_reset_ps) rx_rst_n   = 8'hFF;
    join
    $display("reset    core_rst_n %0d ps, hresetn %0d ps, rx_rst_n %0d ps, release %0d ps",
             core_reset_ps, bus_reset_ps, lane_reset_ps, release_ps);

    // CTRL.ALIGN_EN as soon as both domains run. The lanes then align, and
    // acq_valid must stay 0 because no swap follows the core reset.
    fork
      sample_after_release();
      begin
        #(release_ps);
        bus_write(16'h0004, 32'h0000_0001);
      end
    join
    if (aligned_samples > 0) begin
      $display("aligned  %0d samples with out_valid at 1 in all eight partitions, from %0d to %0d ps",
               aligned_samples, aligned_first, aligned_last);
    end else begin
      violation("no sample with the lanes aligned, so acq_valid was not seen behind out_valid");
    end
    verdict("imc_top");
  end

endmodule
