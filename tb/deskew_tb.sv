// ---------------------------------------------------------------------------
// deskew_tb.sv
// Deskew alignment and latency over repeated resets
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module deskew_tb;

  import imc_tb_pkg::*;

  localparam logic [15:0] CTRL_ADDR   = 16'h0004;
  localparam logic [15:0] STATUS_ADDR = 16'h0008;
  localparam logic [15:0] ERR_ADDR    = 16'h000C;
  localparam logic [15:0] SELECT_ADDR = 16'h0014;
  localparam logic [15:0] CMD_ADDR    = 16'h0018;
  localparam logic [15:0] OFFSET_ADDR = 16'h0040;
  localparam logic [15:0] COEF_ADDR   = 16'h8000;
  localparam int          RESETS      = 20;
  localparam int          LATENCY_MAX = 11;

  // ---------------------------------------------------------------------------
  // Clocks, resets and stimulus
  // ---------------------------------------------------------------------------
  logic core_clk   = 1'b0;
  logic hclk       = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn    = 1'b0;
  logic [7:0] rx_rst_n = 8'h00;

  int seed             = 1;
  int expected_latency = -1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("expect_latency=%d", expected_latency));
    stream_seed = seed;
    void'($urandom(seed));
    $display("seed %0d", seed);
  end

  initial begin
    #0.001;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #2.0 hclk = ~hclk;
  end

  logic [7:0]  rx_clk;
  logic [23:0] rx_data   [8];
  logic [7:0]  rx_marker;
  logic [7:0]  rx_valid;

  for (genvar n = 0; n < 8; n++) begin : gen_lane
    lane_source #(.LANE(n)) u_source (
      .rx_clk    (rx_clk[n]),
      .rx_data   (rx_data[n]),
      .rx_marker (rx_marker[n]),
      .rx_valid  (rx_valid[n])
    );
  end

  // Phase of each lane clock, from the last core_clk rising edge to the
  // lane's last rising edge
  real core_edge_ns = 0.0;
  real rx_edge_ns [8] = '{default: 0.0};

  always @(posedge core_clk)
    core_edge_ns = $realtime;

  for (genvar n = 0; n < 8; n++) begin : gen_phase
    always @(posedge rx_clk[n])
      rx_edge_ns[n] = $realtime;
  end

  function automatic int phase_ps(int lane);
    longint difference_ps;
    difference_ps = longint'((rx_edge_ns[lane] - core_edge_ns) * 1000.0);
    return int'((difference_ps % 1000 + 1000) % 1000);
  endfunction

  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  logic [127:0] acq_data;
  logic [7:0]   acq_overrange;
  logic         acq_valid;
  logic         acq_record_active = 1'b0;
  logic [18:0]  scan_out;

  ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  acq_checker u_checker (
    .core_clk          (core_clk),
    .acq_data          (acq_data),
    .acq_overrange     (acq_overrange),
    .acq_valid         (acq_valid),
    .acq_record_active (acq_record_active)
  );

  imc_top dut (
    .rx0_clk (rx_clk[0]), .rx0_rst_n (rx_rst_n[0]), .rx0_data (rx_data[0]), .rx0_marker (rx_marker[0]), .rx0_valid (rx_valid[0]),
    .rx1_clk (rx_clk[1]), .rx1_rst_n (rx_rst_n[1]), .rx1_data (rx_data[1]), .rx1_marker (rx_marker[1]), .rx1_valid (rx_valid[1]),
    .rx2_clk (rx_clk[2]), .rx2_rst_n (rx_rst_n[2]), .rx2_data (rx_data[2]), .rx2_marker (rx_marker[2]), .rx2_valid (rx_valid[2]),
    .rx3_clk (rx_clk[3]), .rx3_rst_n (rx_rst_n[3]), .rx3_data (rx_data[3]), .rx3_marker (rx_marker[3]), .rx3_valid (rx_valid[3]),
    .rx4_clk (rx_clk[4]), .rx4_rst_n (rx_rst_n[4]), .rx4_data (rx_data[4]), .rx4_marker (rx_marker[4]), .rx4_valid (rx_valid[4]),
    .rx5_clk (rx_clk[5]), .rx5_rst_n (rx_rst_n[5]), .rx5_data (rx_data[5]), .rx5_marker (rx_marker[5]), .rx5_valid (rx_valid[5]),
    .rx6_clk (rx_clk[6]), .rx6_rst_n (rx_rst_n[6]), .rx6_data (rx_data[6]), .rx6_marker (rx_marker[6]), .rx6_valid (rx_valid[6]),
    .rx7_clk (rx_clk[7]), .rx7_rst_n (rx_rst_n[7]), .rx7_data (rx_data[7]), .rx7_marker (rx_marker[7]), .rx7_valid (rx_valid[7]),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .acq_data          (acq_data),
    .acq_valid         (acq_valid),
    .acq_overrange     (acq_overrange),
    .acq_record_active (acq_record_active),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hreadyout),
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
  // Probes of the elastic buffer read registers
  // ---------------------------------------------------------------------------
  logic [7:0] marker_read;

  assign marker_read = {dut.u_lane7.lane_marker, dut.u_lane6.lane_marker, dut.u_lane5.lane_marker, dut.u_lane4.lane_marker,
                        dut.u_lane3.lane_marker, dut.u_lane2.lane_marker, dut.u_lane1.lane_marker, dut.u_lane0.lane_marker};

  // Every lane reads its marker sample at the same edge
  always @(negedge core_clk) begin
    if (check_enable && !gap_allowed && marker_read != 8'h00 && marker_read != 8'hff)
      fail($sformatf("marker samples read unaligned: lanes %b", marker_read));
  end

  // ---------------------------------------------------------------------------
  // Reset synchronizer outputs change only at an edge of their own clock
  // ---------------------------------------------------------------------------
  // The routed netlists are flat inside each level, so these probes exist
  // on the RTL only.
`ifndef DESKEW_NETLIST
  // A synchronized reset that changed between edges would reach the D inputs
  // of running flops inside their setup window. Each output is checked
  // against the time of its clock's last rising edge, and each must have been
  // asserted at least once, or its check has proved nothing.
  localparam int SYNCHRONIZERS = 36;

  string reset_names [SYNCHRONIZERS];
  int    reset_falls [SYNCHRONIZERS] = '{default: 0};

`define RESET_SYNC_CHECK(name, index, path) \
  if (1) begin : g_check_``name \
    real last_edge = -1.0; \
    initial reset_names[index] = `"path`"; \
    always @(posedge path.clk) last_edge = $realtime; \
    always @(path.rst_n_out) begin \
      if (path.test_mode === 1'b0 && $realtime > 0.0) begin \
        if (path.rst_n_out === 1'b0) \
          reset_falls[index] = reset_falls[index] + 1; \
        if ($realtime != last_edge) \
          fail($sformatf("%s changed to %b between edges of its clock, last edge at %0.3f ns", \
                         `"path`", path.rst_n_out, last_edge)); \
      end \
    end \
  end

`define LANE_RESET_SYNC_CHECKS(lane) \
  `RESET_SYNC_CHECK(lane``_core_core, 4 + 4 * lane, dut.u_lane``lane.u_reset_core_core) \
  `RESET_SYNC_CHECK(lane``_rx_core, 5 + 4 * lane, dut.u_lane``lane.u_reset_rx_core) \
  `RESET_SYNC_CHECK(lane``_core_rx, 6 + 4 * lane, dut.u_lane``lane.u_reset_core_rx) \
  `RESET_SYNC_CHECK(lane``_rx_rx, 7 + 4 * lane, dut.u_lane``lane.u_reset_rx_rx)

  `RESET_SYNC_CHECK(core_core, 0, dut.u_reset_core_core)
  `RESET_SYNC_CHECK(core_hclk, 1, dut.u_reset_core_hclk)
  `RESET_SYNC_CHECK(host_hclk, 2, dut.u_reset_host_hclk)
  `RESET_SYNC_CHECK(host_core, 3, dut.u_reset_host_core)
  `LANE_RESET_SYNC_CHECKS(0)
  `LANE_RESET_SYNC_CHECKS(1)
  `LANE_RESET_SYNC_CHECKS(2)
  `LANE_RESET_SYNC_CHECKS(3)
  `LANE_RESET_SYNC_CHECKS(4)
  `LANE_RESET_SYNC_CHECKS(5)
  `LANE_RESET_SYNC_CHECKS(6)
  `LANE_RESET_SYNC_CHECKS(7)
`endif

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit_ns, string what);
    logic [31:0] status;
    real         start;
    start = $realtime;
    forever begin
      u_ahb.read(STATUS_ADDR, status);
      if ((status & mask) == value)
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: STATUS %h never reached %h", what, status, value));
        break;
      end
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    logic        error;
    for (int tries = 0; tries < 30; tries++) begin
      u_ahb.access(1'b0, CTRL_ADDR, 32'h0, value, error);
      if (error === 1'b0)
        return;
    end
    fail("core-side registers answer ERROR after the core reset");
  endtask

  task automatic write_unity();
    coef_set_t set;
    set = '0;
    for (int p = 0; p < 8; p++)
      set.taps[p][16*(TAPS/2) +: 16] = 16'sd16384;
    for (int p = 0; p < 8; p++)
      for (int w = 0; w < 4; w++)
        u_ahb.write(COEF_ADDR | 16'(p << 12) | 16'(w << 2), set.taps[p][32*w +: 32]);
    void'(add_set(set));
  endtask

  // ---------------------------------------------------------------------------
  // Bring-up swap
  // ---------------------------------------------------------------------------
  // The host order of the interface, on the unity set that the SRAMs keep
  // through every reset. acq_valid must hold valid_before at every edge until
  // SWAP_BUSY falls and read valid_after at that edge, so after a core reset
  // it rises exactly with the first word of the swapped set.
  int bring_ups   = 0;
  int valid_rises = 0;

  task automatic bring_up(logic valid_before, logic valid_after, string what);
    bit   busy_seen;
    bit   fell;
    bit   wrong_before;
    logic valid_at_fall;
    busy_seen    = 1'b0;
    fell         = 1'b0;
    wrong_before = 1'b0;
    fork
      begin
        u_ahb.write(SELECT_ADDR, 32'h0);
        for (int p = 0; p < 8; p++)
          u_ahb.write(OFFSET_ADDR + 16'(4 * p), 32'h0);
        u_ahb.write(CMD_ADDR, 32'h3);
        expect_swap_now(-1);
        wait_status(32'h8, 32'h0, 2000, $sformatf("bring-up swap %s", what));
      end
      for (int cycle = 0; cycle < 4000 && !fell; cycle++) begin
        @(posedge core_clk);
        #0.01;
        if (dut.swap_busy === 1'b1) begin
          busy_seen = 1'b1;
        end else if (busy_seen) begin
          fell          = 1'b1;
          valid_at_fall = acq_valid;
        end
        if (!fell && acq_valid !== valid_before && !wrong_before) begin
          wrong_before = 1'b1;
          fail($sformatf("%s: acq_valid %b before SWAP_BUSY fell, expected %b", what, acq_valid, valid_before));
        end
      end
    join
    bring_ups = bring_ups + 1;
    if (!fell)
      fail($sformatf("%s: SWAP_BUSY did not rise and fall", what));
    else if (valid_at_fall !== valid_after)
      fail($sformatf("%s: acq_valid %b at the edge where SWAP_BUSY fell, expected %b", what, valid_at_fall, valid_after));
    else if (!valid_before && valid_after && !wrong_before)
      valid_rises = valid_rises + 1;
    active_set = 0;
  endtask

  task automatic new_skews();
    int first;
    int last;
    int spread;
    spread = 4000 + int'($urandom % 8001);
    for (int n = 0; n < 8; n++)
      skew_target_ps[n] = longint'($urandom % (spread + 1));
    first = int'($urandom % 8);
    last  = (first + 1 + int'($urandom % 7)) % 8;
    skew_target_ps[first] = 0;
    skew_target_ps[last]  = spread;
  endtask

  // Edges from the marker sample in lane 0's read register to the
  // acquisition register that presents the vector filtered around it. With
  // the unity set loaded, phases 0 and 1 of that vector are 16 times the
  // marker samples of lanes 0 and 1.
  task automatic measure(output int edges);
    logic signed [15:0] expected_phase0;
    logic signed [15:0] expected_phase1;
    edges = -1;
    @(negedge core_clk iff marker_read[0] === 1'b1);
    expected_phase0 = 16'(16 * $signed(dut.u_lane0.lane_sample));
    expected_phase1 = 16'(16 * $signed(dut.u_lane1.lane_sample));
    for (int count = 1; count <= 40; count++) begin
      @(negedge core_clk);
      if (dut.acq_data[15:0] === expected_phase0 && dut.acq_data[31:16] === expected_phase1) begin
        edges = count;
        if (acq_valid !== 1'b1)
          fail($sformatf("marker vector reached acq_data without acq_valid, %0d edges after its read", count));
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // SWAP_BUSY against the first word of a new set
  // ---------------------------------------------------------------------------
  // The busy status falls at the edge that launches the first word filtered
  // with the new set. A record raised in that cycle holds only new words, and
  // the word launched one edge earlier is still an old one.
  task automatic swap_busy_edge();
    coef_set_t set;
    int        index;
    int        old_index;
    int        word_before;
    bit        busy_seen;
    bit        fell;
    real       fall_ns;
    set = '0;
    for (int p = 0; p < 8; p++) begin
      set.taps[p][16*(TAPS/2) +: 16]     = 16'sd12288;
      set.taps[p][16*(TAPS/2 - 1) +: 16] = 16'sd2048;
    end
    for (int p = 0; p < 8; p++)
      for (int w = 0; w < 4; w++)
        u_ahb.write(COEF_ADDR | 16'(p << 12) | 16'(1 << 4) | 16'(w << 2), set.taps[p][32*w +: 32]);
    u_ahb.write(SELECT_ADDR, 32'h1);
    old_index = active_set;
    index     = add_set(set);
    offer(index);
    gap_allowed = 1'b0;
    busy_seen   = 1'b0;
    fell        = 1'b0;
    word_before = -1;
    fork
      u_ahb.write(CMD_ADDR, 32'h3);
      expect_swap_now(-1);
      for (int cycle = 0; cycle < 2000 && !fell; cycle++) begin
        @(posedge core_clk);
        #0.01;
        if (dut.swap_busy === 1'b1)
          busy_seen = 1'b1;
        else if (busy_seen)
          fell = 1'b1;
      end
    join
    if (!fell) begin
      fail("SWAP_BUSY did not rise and fall within 2000 cycles of LOAD with SWAP_NOW");
      return;
    end
    fall_ns = $realtime - 0.01;
    word_before = u_checker.word_set;
    #0.04;
    acq_record_active = 1'b1;
    record_expected   = index;
    repeat (100) @(posedge core_clk);
    #0.05;
    acq_record_active = 1'b0;
    record_expected   = -1;
    if (word_before != old_index)
      fail($sformatf("word launched one edge before SWAP_BUSY fell is of set %0d, expected the old set %0d", word_before, old_index));
    if (active_set != index)
      fail($sformatf("set %0d active after the swap, expected %0d", active_set, index));
    $display("SWAP_BUSY fell at %0.3f ns", fall_ns);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int latency   [RESETS];
  int kind      [RESETS];
  int spread_ps [RESETS];
  int late;
  int reference;

  // Spread over 4 ns, one hclk period, without drawing on $urandom
  function automatic real jitter_ns(int round, int salt);
    return real'(mix(32'(seed) * 32'h9e37 + 32'(round) * 32'h101 + 32'(salt)) % 4000) / 1000.0;
  endfunction

  initial begin
    void'($urandom(seed));
    #0.002;
    new_skews();
    for (int n = 0; n < 8; n++)
      skew_ps[n] = skew_target_ps[n];
    stream_ready = 1'b1;
    #50;
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    rx_rst_n   = 8'hff;
    repeat (4) @(posedge hclk);
    write_unity();
    bring_up(1'b0, 1'b0, "at power-up");
    check_enable = 1'b1;

    for (int round = 0; round < RESETS; round++) begin
      gap_allowed = 1'b1;
      kind[round] = round % 4;
      late        = int'($urandom % 8);
      if (kind[round] != 3)
        new_skews();
      #(jitter_ns(round, 0));
      case (kind[round])
        0: begin
          core_rst_n = 1'b0;
          #(40.0 + real'($urandom % 40));
          core_rst_n = 1'b1;
        end
        1: begin
          rx_rst_n = 8'h00;
          #(40.0 + real'($urandom % 40));
          rx_rst_n = 8'hff;
        end
        2: begin
          rx_rst_n = 8'h00;
          #40.0;
          rx_rst_n = ~(8'h01 << late);
          #(200.0 + real'($urandom % 800));
          rx_rst_n = 8'hff;
        end
        default: begin
          // One lane alone at its minimum reset, back as the latest lane
          rx_rst_n[late] = 1'b0;
          #(12.0 + jitter_ns(round, 3));
          rx_rst_n[late] = 1'b1;
          slip_limit_ps[late]  = 12000;
          skew_target_ps[late] = 12000;
          for (int n = 0; n < 8; n++)
            if (n != late && skew_ps[n] < skew_target_ps[late] - 12000)
              skew_target_ps[late] = skew_ps[n] + 12000;
        end
      endcase
      wait_core_ready();
      u_ahb.write(CTRL_ADDR, 32'h1);
      wait_status(32'h0000_ff01, 32'h0000_ff01, 3000, $sformatf("alignment after reset %0d", round));
      slip_limit_ps[late] = 2000;
      repeat (40) @(posedge core_clk);
      bring_up(kind[round] != 0, 1'b1, $sformatf("after reset %0d", round));
      u_ahb.write(ERR_ADDR, 32'hffff_ffff);
      gap_allowed = 1'b0;
      measure(latency[round]);
      repeat (100) @(posedge core_clk);

      // Bus reset at a random point of every clock, with no transfer running
      #(jitter_ns(round, 1));
      hresetn = 1'b0;
      #(24.0 + jitter_ns(round, 2));
      hresetn = 1'b1;
      repeat (6) @(posedge hclk);
      spread_ps[round] = 0;
      for (int n = 0; n < 8; n++)
        if (int'(skew_ps[n]) > spread_ps[round])
          spread_ps[round] = int'(skew_ps[n]);
      $display("reset %2d  kind %s  skew ps %5d %5d %5d %5d %5d %5d %5d %5d  latency %0d edges, %0d cycles",
               round, kind[round] == 0 ? "core " : kind[round] == 1 ? "lanes" : kind[round] == 2 ? "late " : "alone",
               skew_ps[0], skew_ps[1], skew_ps[2], skew_ps[3], skew_ps[4], skew_ps[5], skew_ps[6], skew_ps[7],
               latency[round], latency[round] + 1);
      $display("                  rx phase ps %5d %5d %5d %5d %5d %5d %5d %5d",
               phase_ps(0), phase_ps(1), phase_ps(2), phase_ps(3), phase_ps(4), phase_ps(5), phase_ps(6), phase_ps(7));
    end

    swap_busy_edge();

    // Same latency after every reset, within the specification's limit
    reference = -1;
    for (int round = 0; round < RESETS; round++) begin
      if (latency[round] < 0)
        fail($sformatf("reset %0d: no marker vector reached the output", round));
      else if (reference < 0)
        reference = latency[round];
      else if (latency[round] != reference)
        fail($sformatf("reset %0d: latency %0d edges, earlier resets %0d", round, latency[round], reference));
    end
    if (reference + 1 > LATENCY_MAX)
      fail($sformatf("latency %0d cycles exceeds %0d", reference + 1, LATENCY_MAX));
    if (expected_latency >= 0 && reference + 1 != expected_latency)
      fail($sformatf("latency %0d cycles, expected %0d", reference + 1, expected_latency));
    if (checked < RESETS * 100)
      fail($sformatf("only %0d output vectors checked", checked));
`ifndef DESKEW_NETLIST
    for (int i = 0; i < SYNCHRONIZERS; i++)
      if (reset_falls[i] == 0)
        fail($sformatf("%s was never asserted, so its edge check proved nothing", reset_names[i]));
`else
    $display("reset synchronizer edge checks not run, the netlists have no synchronizer hierarchy");
`endif
    $display("bring-up swaps %0d, acq_valid rose at the fall of SWAP_BUSY after %0d core resets", bring_ups, valid_rises);
    $display("checked %0d vectors over %0d resets, latency %0d edges, %0d cycles", checked, RESETS, reference, reference + 1);
    if (failures == 0)
      $display("DESKEW PASS");
    else begin
      $display("DESKEW FAIL %s (%0d failures)", first_failure, failures);
      $error("deskew simulation failed");
    end
    $finish;
  end

  initial begin
    #100000;
    fail("watchdog: 100 us");
    $display("DESKEW FAIL %s", first_failure);
    $error("deskew simulation timed out");
    $finish;
  end

endmodule
