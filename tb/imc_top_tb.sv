// ---------------------------------------------------------------------------
// imc_top_tb.sv
// Self-checking testbench of imc_top
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module imc_top_tb;

  import imc_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [15:0] ID_ADDR         = 16'h0000;
  localparam logic [15:0] CTRL_ADDR       = 16'h0004;
  localparam logic [15:0] STATUS_ADDR     = 16'h0008;
  localparam logic [15:0] LANE_ERR_ADDR   = 16'h000C;
  localparam logic [15:0] MARKER_ADDR     = 16'h0010;
  localparam logic [15:0] SELECT_ADDR     = 16'h0014;
  localparam logic [15:0] CMD_ADDR        = 16'h0018;
  localparam logic [15:0] EST_CTRL_ADDR   = 16'h001C;
  localparam logic [15:0] EST_STATUS_ADDR = 16'h0020;
  localparam logic [15:0] OFFSET_ADDR     = 16'h0040;
  localparam logic [15:0] BLOCK_ADDR      = 16'h4000;
  localparam logic [15:0] COEF_ADDR       = 16'h8000;

  localparam logic [31:0] ID_VALUE        = 32'h494D4301;
  localparam logic [31:0] EST_CTRL_RESET  = 32'h01010104;

  localparam logic [31:0] ALIGN_EN = 32'h1;
  localparam logic [31:0] EST_EN   = 32'h2;
  localparam logic [31:0] IRQ_EN   = 32'h4;
  localparam logic [31:0] LOAD     = 32'h1;
  localparam logic [31:0] SWAP_NOW = 32'h2;

  localparam logic [31:0] PENDING   = 32'h2;
  localparam logic [31:0] SWAP_BUSY = 32'h8;

  // Specification's figures
  localparam int RECORD_LOW_MIN  = 10;
  localparam real CORE_RESET_MIN = 24.0;
  localparam real BUS_RESET_MIN  = 24.0;
  localparam real LANE_RESET_MIN = 12.0;
  localparam int  BUS_RELEASE_EDGE = 5;
  localparam int  RESTART_MARGIN   = 50;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  real core_period = 1.0;
  real bus_period  = 4.0;
  real bus_phase;

  logic core_clk = 1'b0;
  logic hclk     = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn    = 1'b0;
  logic [7:0] rx_rst_n = 8'h00;

  string test_name = "workload";
  int    seed      = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("marker=%d", marker_period));
    stream_seed = seed;
    vector_ps   = longint'(core_period * 1000.0);
    bus_phase   = real'($urandom(seed) % 4000) / 1000.0;
  end

  initial begin
    #0.001;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(0.001 + bus_phase);
    forever #(bus_period / 2.0) hclk = ~hclk;
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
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

  // ---------------------------------------------------------------------------
  // AHB and acquisition
  // ---------------------------------------------------------------------------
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
    .acq_record_active (acq_record_active),
    .core_rst_n        (core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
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
  // Bench mirror of the coefficient SRAMs and offset registers
  // ---------------------------------------------------------------------------
  logic [127:0] sram_mirror   [8][256];
  logic [15:0]  offset_mirror [8];
  logic [7:0]   select_mirror;

  // ---------------------------------------------------------------------------
  // Small steps
  // ---------------------------------------------------------------------------
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic bus_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  // Inputs change 50 ps after the edge, so no edge samples them twice
  task automatic set_record(bit value);
    @(posedge core_clk);
    #0.05;
    acq_record_active = value;
  endtask

  function automatic logic [31:0] coef_address(int phase, int set_address, int word);
    return COEF_ADDR | 16'(phase << 12) | 16'(set_address << 4) | 16'(word << 2);
  endfunction

  task automatic read_reg(logic [15:0] addr, output logic [31:0] value);
    u_ahb.read(addr, value);
  endtask

  // ---------------------------------------------------------------------------
  // Coefficient sets
  // ---------------------------------------------------------------------------
  function automatic coef_set_t unity_set();
    coef_set_t set;
    set = '0;
    for (int p = 0; p < 8; p++)
      set.taps[p][16*(TAPS/2) +: 16] = 16'sd16384;
    return set;
  endfunction

  // Moderate random filter: a gain tap near unity and small neighbours
  function automatic coef_set_t random_set();
    coef_set_t set;
    int        value;
    set = '0;
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < TAPS; k++) begin
        if (k == TAPS / 2)
          value = 12000 + int'($urandom % 8000);
        else if (k == TAPS / 2 - 1 || k == TAPS / 2 + 1)
          value = int'($urandom % 6001) - 3000;
        else
          value = int'($urandom % 2001) - 1000;
        set.taps[p][16*k +: 16] = 16'(value);
      end
      set.offsets[p] = 16'(int'($urandom % 801) - 400);
    end
    return set;
  endfunction

  // Corner taps: 0x9999 and 0x6666 hold the doubled Booth digits of both
  // signs on alternate digits. Phase p has them on taps p + shift and
  // p + shift + 4, so eight shifts put both on every tap of every phase.
  function automatic coef_set_t corner_set(int shift);
    coef_set_t set;
    set = '0;
    for (int p = 0; p < 8; p++) begin
      set.taps[p][16*((p + shift) % TAPS) +: 16]     = 16'h9999;
      set.taps[p][16*((p + shift + 4) % TAPS) +: 16] = 16'h6666;
      set.offsets[p] = offset_mirror[p];
    end
    return set;
  endfunction

  // Writes the taps of every phase at one address, word 3 commits
  task automatic write_entry(int phase, int set_address, logic [127:0] word);
    for (int w = 0; w < 4; w++)
      u_ahb.write(coef_address(phase, set_address, w), word[32*w +: 32]);
    sram_mirror[phase][set_address] = word;
  endtask

  task automatic write_taps(int set_address, coef_set_t set);
    for (int p = 0; p < 8; p++)
      write_entry(p, set_address, set.taps[p]);
  endtask

  task automatic write_offsets(coef_set_t set);
    for (int p = 0; p < 8; p++) begin
      u_ahb.write(OFFSET_ADDR + 16'(4 * p), {16'h0, set.offsets[p]});
      offset_mirror[p] = set.offsets[p];
    end
  endtask

  function automatic coef_set_t mirrored_set(int set_address);
    coef_set_t set;
    for (int p = 0; p < 8; p++) begin
      set.taps[p]    = sram_mirror[p][set_address];
      set.offsets[p] = offset_mirror[p];
    end
    return set;
  endfunction

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit_ns, string what);
    logic [31:0] status;
    longint      start;
    start = longint'($realtime);
    forever begin
      read_reg(STATUS_ADDR, status);
      if ((status & mask) == value)
        break;
      if (longint'($realtime) - start > limit_ns) begin
        fail($sformatf("%s: STATUS %h never reached %h under mask %h", what, status, value, mask));
        break;
      end
    end
  endtask

  // Polls STATUS until SWAP_BUSY reads 0. While acq_valid is due on the
  // first word of a new set, a read that returns 1 must have started before
  // that word, and one that returns 0 ends after it.
  task automatic poll_swap_busy(string what);
    logic [31:0] status;
    bit          exact;
    bit          risen;
    real         start;
    exact = (valid_state == VALID_RISING);
    start = $realtime;
    forever begin
      risen = exact && (valid_state != VALID_RISING);
      read_reg(STATUS_ADDR, status);
      if ((status & SWAP_BUSY) == 0)
        break;
      if (risen)
        fail($sformatf("%s: SWAP_BUSY reads 1 after acq_valid rose with the new set", what));
      if ($realtime - start > 3000.0) begin
        fail($sformatf("%s: SWAP_BUSY still set 3 us after the swap request", what));
        return;
      end
    end
    if ((status & PENDING) != 0)
      fail($sformatf("%s: STATUS %h, SWAP_BUSY clear with a set pending", what, status));
    swap_busy_clear(what);
  endtask

  // Load from SET_SELECT and swap at once, with record-active low
  task automatic load_and_swap(int set_address);
    int index;
    u_ahb.write(SELECT_ADDR, 32'(set_address));
    select_mirror = 8'(set_address);
    index = add_set(mirrored_set(set_address));
    u_ahb.write(CMD_ADDR, LOAD);
    wait_status(32'h2, 32'h2, 2000, "load");
    if (active_set < 0 || !check_enable)
      active_set = index;
    else
      offer(index);
    expect_swap_now(-1);
    u_ahb.write(CMD_ADDR, SWAP_NOW);
    wait_status(32'h2, 32'h0, 2000, "swap");
    poll_swap_busy("swap");
  endtask

  // Bring-up order after a core reset: the selected set is loaded again and
  // swapped, since acq_valid stays 0 until a swap is applied
  task automatic restart_swap(string what);
    coef_set_t set;
    set = mirrored_set(select_mirror);
    if (active_set < 0 || sets[active_set] !== set)
      offer(add_set(set));
    expect_swap_now(-1);
    u_ahb.write(CMD_ADDR, LOAD | SWAP_NOW);
    poll_swap_busy({what, ": bring-up swap"});
  endtask

  // ---------------------------------------------------------------------------
  // Bring-up
  // ---------------------------------------------------------------------------
  task automatic random_skews(int spread_ps);
    int first;
    int last;
    for (int n = 0; n < 8; n++)
      skew_target_ps[n] = longint'($urandom % (spread_ps + 1));
    // One lane at each end of the spread
    first = int'($urandom % 8);
    last  = (first + 1 + int'($urandom % 7)) % 8;
    skew_target_ps[first] = 0;
    skew_target_ps[last]  = spread_ps;
  endtask

  task automatic configure(logic [31:0] ctrl);
    if (marker_period != 64)
      u_ahb.write(MARKER_ADDR, 32'(marker_period));
    u_ahb.write(SELECT_ADDR, 32'(select_mirror));
    for (int p = 0; p < 8; p++)
      u_ahb.write(OFFSET_ADDR + 16'(4 * p), {16'h0, offset_mirror[p]});
    u_ahb.write(CTRL_ADDR, ctrl);
  endtask

  // A relock counts from the last mark, which is set before each disturbance
  int relock_mark = 0;

  task automatic mark_relock();
    relock_mark = relocks;
  endtask

  task automatic wait_aligned(int limit_ns);
    int relocks_before;
    relocks_before = relock_mark;
    wait_status(32'h0000_ff01, 32'h0000_ff01, limit_ns, "alignment");
    for (int waited = 0; waited < limit_ns && relocks == relocks_before; waited += 4)
      core_cycles(4);
    if (relocks == relocks_before)
      fail("no valid output after alignment");
    core_cycles(4);
    mark_relock();
  endtask

  // Resets are held from time 0 while the stream starts
  task automatic start_stream(real core_hold, real bus_hold, real lane_hold);
    for (int n = 0; n < 8; n++)
      skew_ps[n] = skew_target_ps[n];
    stream_ready = 1'b1;
    fork
      begin #(core_hold); core_rst_n = 1'b1; end
      begin #(bus_hold); hresetn = 1'b1; end
      begin #(lane_hold); rx_rst_n = 8'hff; end
    join
    bus_cycles(4);
  endtask

  task automatic bring_up(logic [31:0] ctrl, int set_address);
    coef_set_t first;
    if (stream_ready == 1'b0)
      start_stream(50.0, 50.0, 50.0);

    u_ahb.expect_read(ID_ADDR, ID_VALUE, 32'hffff_ffff, "ID");
    if (marker_period != 64)
      u_ahb.write(MARKER_ADDR, 32'(marker_period));
    first = golden_mode ? sets[0] : random_set();
    write_taps(set_address, first);
    write_offsets(first);
    set_count = 0;
    load_and_swap(set_address);
    check_enable = 1'b1;
    gap_allowed  = 1'b1;

    // Lanes that are ready but never started overrun their buffers
    expect_lane_errors(32'h0000_00ff, 32'h0000_00ff, "ready lanes waiting for ALIGN_EN");
    mark_relock();
    u_ahb.write(CTRL_ADDR, ctrl);
    wait_aligned(3000);
    u_ahb.write(LANE_ERR_ADDR, 32'hffff_ffff);
    gap_allowed = 1'b0;
  endtask

  task automatic expect_lane_errors(logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] errors;
    read_reg(LANE_ERR_ADDR, errors);
    if ((errors & mask) !== (expected & mask))
      fail($sformatf("%s: LANE_ERR %h, expected %h under mask %h", what, errors, expected, mask));
  endtask

  // Traffic with every output checked and no gap
  task automatic steady(int nanoseconds, string what);
    int checked_before;
    checked_before = checked;
    gap_allowed    = 1'b0;
    #(nanoseconds);
    if (checked - checked_before < nanoseconds / 2)
      fail($sformatf("%s: only %0d vectors checked in %0d ns", what, checked - checked_before, nanoseconds));
  endtask

  // ---------------------------------------------------------------------------
  // Recovery steps
  // ---------------------------------------------------------------------------
  // Core-side addresses answer ERROR until the core release reaches hclk
  task automatic wait_core_ready();
    logic [31:0] value;
    logic        error;
    for (int tries = 0; tries < 30; tries++) begin
      u_ahb.access(1'b0, CTRL_ADDR, 32'h0, value, error);
      if (error === 1'b0)
        return;
    end
    fail("core-side registers still answer ERROR long after the core reset");
  endtask

  task automatic expect_reset_values(string what);
    u_ahb.expect_read(CTRL_ADDR, 32'h0, 32'hffff_ffff, {what, ": CTRL"});
    u_ahb.expect_read(MARKER_ADDR, 32'd64, 32'hffff_ffff, {what, ": MARKER_PERIOD"});
    u_ahb.expect_read(SELECT_ADDR, 32'h0, 32'hffff_ffff, {what, ": SET_SELECT"});
    u_ahb.expect_read(EST_CTRL_ADDR, EST_CTRL_RESET, 32'hffff_ffff, {what, ": EST_CTRL"});
    u_ahb.expect_read(EST_STATUS_ADDR, 32'h0, 32'hffff_ffff, {what, ": EST_STATUS"});
    u_ahb.expect_read(STATUS_ADDR, 32'h0, 32'h0000_ff07, {what, ": STATUS"});
    for (int p = 0; p < 8; p++)
      u_ahb.expect_read(OFFSET_ADDR + 16'(4 * p), 32'h0, 32'hffff_ffff, {what, ": OFFSET"});
  endtask

  // After a core reset the registers are reprogrammed, the set is swapped in
  // again and the lanes realign. The coefficient banks keep the active set.
  task automatic recover_core(logic [31:0] ctrl, string what);
    wait_core_ready();
    expect_reset_values(what);
    configure(ctrl);
    restart_swap(what);
    wait_aligned(3000);
    u_ahb.write(LANE_ERR_ADDR, 32'hffff_ffff);
    steady(200, what);
  endtask

  task automatic pulse_core_reset(real length);
    mark_relock();
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_bus_reset(real length);
    hresetn = 1'b0;
    #(length);
    hresetn = 1'b1;
  endtask

  task automatic pulse_lane_reset(int lane, real length);
    mark_relock();
    rx_rst_n[lane] = 1'b0;
    #(length);
    rx_rst_n[lane] = 1'b1;
  endtask

  // A lane restarted alone must come back at the running lanes' marker
  task automatic expect_same_latency(int held_latency, string what);
    if (latency_last != held_latency)
      fail($sformatf("%s: pin latency moved from %0d to %0d vectors", what, held_latency, latency_last));
  endtask

  task automatic read_entry(int phase, int set_address, output logic [127:0] word);
    logic [31:0] part;
    for (int w = 0; w < 4; w++) begin
      u_ahb.read(coef_address(phase, set_address, w), part);
      word[32*w +: 32] = part;
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=workload: sustained traffic with records and the estimator running
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    logic [31:0] value;
    real         rate;
    bit          done;
    bring_up(ALIGN_EN, 1);

    // Zero steps keep the set, so every swap reloads the same coefficients
    u_ahb.write(EST_CTRL_ADDR, 32'h0000_0002);
    u_ahb.write(CTRL_ADDR, ALIGN_EN | EST_EN);
    valid_cycles  = 0;
    window_cycles = 0;
    window_open   = 1'b1;
    done          = 1'b0;
    fork
      begin
        while (!done) begin
          set_record(1'b1);
          core_cycles(150 + int'($urandom % 300));
          set_record(1'b0);
          core_cycles(RECORD_LOW_MIN + int'($urandom % 40));
        end
      end
      begin
        repeat (10) begin
          read_reg(STATUS_ADDR, value);
          if (value[0] !== 1'b1)
            fail($sformatf("workload: STATUS %h, not aligned", value));

          // A running lane is never ready
          if (value[23:8] !== 16'h00ff)
            fail($sformatf("workload: STATUS %h, expected every lane running and none ready", value));
          #(250);
        end
        done = 1'b1;
      end
    join
    window_open = 1'b0;
    set_record(1'b0);

    rate = 8.0 * real'(valid_cycles) / real'(window_cycles);
    $display("FIGURE samples_per_cycle %.3f", rate);
    $display("FIGURE cycles %0d", window_cycles);
    if (valid_cycles != window_cycles)
      fail($sformatf("workload: %0d valid outputs in %0d cycles", valid_cycles, window_cycles));
    read_reg(EST_STATUS_ADDR, value);
    $display("estimator steps %0d, cancelled %0d", value[15:0], value[31:16]);
    if (value[15:0] < 2)
      fail($sformatf("workload: the estimator took %0d steps", value[15:0]));
    expect_lane_errors(32'h0, 32'hffff_ffff, "workload");
  endtask

  // ---------------------------------------------------------------------------
  // test=deskew: random phases and skews, repeated resets
  // ---------------------------------------------------------------------------
  task automatic test_deskew();
    int kind;
    int late;
    bring_up(ALIGN_EN, 1);
    steady(300, "first alignment");
    for (int round = 0; round < 6; round++) begin
      kind = round % 3;
      late = int'($urandom % 8);
      gap_allowed = 1'b1;
      mark_relock();
      random_skews(int'($urandom % 12001));
      case (kind)
        0: begin
          pulse_core_reset(40.0 + real'($urandom % 20));
          wait_core_ready();
          configure(ALIGN_EN);
          restart_swap($sformatf("deskew round %0d", round));
        end
        1: begin
          rx_rst_n = 8'h00;
          #(40.0 + real'($urandom % 20));
          rx_rst_n = 8'hff;
        end
        default: begin
          // One lane released long after the others
          rx_rst_n = 8'h00;
          #(40.0);
          rx_rst_n = ~(8'h01 << late);
          #(1000.0);
          rx_rst_n = 8'hff;
        end
      endcase
      wait_aligned(3000);
      u_ahb.write(LANE_ERR_ADDR, 32'hffff_ffff);
      steady(300, $sformatf("deskew round %0d", round));
      expect_lane_errors(32'h0, 32'hffff_ffff, "deskew steady traffic");
      $display("deskew round %0d: reset kind %0d, skews %0d %0d %0d %0d %0d %0d %0d %0d ps, pin latency %0d",
               round, kind, skew_ps[0], skew_ps[1], skew_ps[2], skew_ps[3], skew_ps[4], skew_ps[5],
               skew_ps[6], skew_ps[7], latency_last);
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=resets: each reset alone in mid-traffic, and short lane resets
  // ---------------------------------------------------------------------------
  task automatic test_resets();
    logic [31:0] value;
    logic        error;
    int          lane;
    int          held_latency;
    logic [15:0] offset_value;

    bring_up(ALIGN_EN, 1);
    steady(300, "before resets");

    // Lane reset alone; the other lanes keep running
    lane   = int'($urandom % 8);
    held_latency = latency_last;
    gap_allowed = 1'b1;
    mark_relock();
    rx_rst_n[lane] = 1'b0;
    #(20);
    read_reg(STATUS_ADDR, value);
    if (value[8 + lane] !== 1'b0 || value[0] !== 1'b0)
      fail($sformatf("lane %0d in reset: STATUS %h shows it running or aligned", lane, value));
    rx_rst_n[lane] = 1'b1;
    wait_aligned(3000);
    expect_same_latency(held_latency, "lane reset");
    steady(300, "after lane reset");
    // Other lanes may overflow while they wait for the reset lane
    expect_lane_errors(32'h0, ~(32'h0000_00ff & ~(32'h1 << lane)), "lane reset");

    // Core reset with a register read waiting for the core
    gap_allowed = 1'b1;
    mark_relock();
    fork
      u_ahb.access(1'b0, STATUS_ADDR, 32'h0, value, error);
      begin
        @(posedge hclk iff (hsel && htrans == 2'b10));
        @(posedge hclk iff (hreadyout === 1'b0));
        #(1.0);
        core_rst_n = 1'b0;
      end
    join
    if (error !== 1'b1)
      fail($sformatf("read outstanding at the core reset answered %b, expected ERROR", error));
    #(30);
    @(posedge hclk);
    core_rst_n = 1'b1;

    // Access in the first cycle after the release: ERROR and no effect, or taken
    u_ahb.access(1'b1, SELECT_ADDR, 32'h5a, value, error);
    wait_core_ready();
    if (error === 1'b0)
      u_ahb.expect_read(SELECT_ADDR, 32'h5a, 32'hff, "write taken right after core reset");
    else if (error === 1'b1)
      u_ahb.expect_read(SELECT_ADDR, 32'h0, 32'hff, "write refused right after core reset");
    else
      fail("access right after core reset did not finish");
    u_ahb.write(SELECT_ADDR, 32'h0);
    recover_core(ALIGN_EN, "after core reset");

    // Bus reset with a write waiting for the core; traffic goes on untouched
    gap_allowed = 1'b0;
    fork
      u_ahb.access(1'b1, SELECT_ADDR, 32'h33, value, error);
      begin
        @(posedge hclk iff (hsel && htrans == 2'b10));
        @(posedge hclk iff (hreadyout === 1'b0));
        #(1.0);
        hresetn = 1'b0;
      end
    join
    #(30);
    @(posedge hclk);
    hresetn = 1'b1;

    // Access in the first cycle after the release: held, then performed
    offset_value = 16'(int'($urandom % 1000) - 500);
    u_ahb.access(1'b1, OFFSET_ADDR + 16'd28, {16'h0, offset_value}, value, error);
    if (error !== 1'b0)
      fail($sformatf("write right after the bus reset answered %b", error));
    read_reg(OFFSET_ADDR + 16'd28, value);
    if (value[15:0] !== offset_value)
      fail($sformatf("OFFSET[7] reads %h after a write right after the bus reset, expected %h", value[15:0], offset_value));
    offset_mirror[7] = value[15:0];
    read_reg(SELECT_ADDR, value);
    if (value[7:0] !== select_mirror && value[7:0] !== 8'h33)
      fail($sformatf("SET_SELECT reads %h after a write cut by the bus reset", value[7:0]));
    u_ahb.write(SELECT_ADDR, 32'(select_mirror));
    u_ahb.expect_read(CTRL_ADDR, ALIGN_EN, 32'hffff_ffff, "CTRL kept over the bus reset");
    #(200);
    u_ahb.expect_read(SELECT_ADDR, 32'(select_mirror), 32'hff, "no write replayed after the bus reset");
    steady(300, "after bus reset");

    // One framing error per lane leaves every framing toggle set
    gap_allowed = 1'b1;
    mark_relock();
    for (int n = 0; n < 8; n++)
      valid_hold[n] = 1;
    #(300);
    expect_lane_errors(32'h00ff_0000, 32'h00ff_0000, "framing on every lane");
    wait_aligned(3000);
    u_ahb.write(LANE_ERR_ADDR, 32'hffff_ffff);
    steady(200, "after framing on every lane");

    // Lane resets of the minimum length clear the set toggles, and the
    // cleared toggle passes its edge detect before the core side is released,
    // so no event is seen.
    gap_allowed = 1'b1;
    mark_relock();
    fork
      edge_lane_reset(0);
      edge_lane_reset(1);
      edge_lane_reset(2);
      edge_lane_reset(3);
      edge_lane_reset(4);
      edge_lane_reset(5);
      edge_lane_reset(6);
      edge_lane_reset(7);
    join
    wait_aligned(3000);
    expect_lane_errors(32'h0, 32'hffff_ffff, "lane resets released behind the cleared event toggles");
    steady(200, "after minimum lane resets");

    // Bus reset released in every part of an hclk cycle, with a transfer
    // at the first or second edge after the release
    first_access_sweep();
    steady(100, "after the bus reset sweep");
  endtask

  // Asserted just after an rx_clk edge, so that the fewest edges see it, and
  // held for the minimum length
  task automatic edge_lane_reset(int lane);
    wait (rx_clk[lane] === 1'b0);
    wait (rx_clk[lane] === 1'b1);
    #0.1;
    rx_rst_n[lane] = 1'b0;
    #(LANE_RESET_MIN);
    rx_rst_n[lane] = 1'b1;
  endtask

  // hresetn rises phase_ns ahead of hclk edge 1, and the transfer's address
  // phase is sampled at edge lead. It must be held until the slave leaves
  // reset and then performed, never answered OKAY and lost.
  task automatic first_access_trial(real phase_ns, int lead, int kind);
    logic [31:0] value;
    logic [31:0] wdata;
    logic        error;
    int          phase;
    int          expected_waits;
    string       what;

    // The last read leaves ID on hrdata, which no register below holds
    u_ahb.expect_read(ID_ADDR, ID_VALUE, 32'hffff_ffff, "ID before a bus reset");
    @(posedge hclk);
    #(0.1 + real'($urandom % 3800) / 1000.0);
    hresetn = 1'b0;
    #(BUS_RESET_MIN);
    @(posedge hclk);
    #(bus_period - phase_ns);
    hresetn = 1'b1;
    if (lead > 1) begin
      repeat (lead - 1) @(posedge hclk);
      #0.1;
    end

    phase = int'($urandom % 8);
    wdata = {16'h0, 16'(int'($urandom % 30000) + 1)};
    what  = $sformatf("bus reset released %.1f ns before edge 1, %s at edge %0d", phase_ns,
                      kind == 0 ? "OFFSET write" : (kind == 1 ? "SET_SELECT read" : "ID read"), lead);
    case (kind)
      0: u_ahb.access_now(1'b1, OFFSET_ADDR + 16'(4 * phase), wdata, value, error);
      1: u_ahb.access_now(1'b0, SELECT_ADDR, 32'h0, value, error);
      default: u_ahb.access_now(1'b0, ID_ADDR, 32'h0, value, error);
    endcase
    if (error !== 1'b0)
      fail($sformatf("%s: response %b", what, error));

    case (kind)
      0: begin
        u_ahb.expect_read(OFFSET_ADDR + 16'(4 * phase), wdata, 32'hffff_ffff, {what, ", read back"});
        u_ahb.write(OFFSET_ADDR + 16'(4 * phase), {16'h0, offset_mirror[phase]});
      end
      1: begin
        if (value !== 32'(select_mirror))
          fail($sformatf("%s: read %h, expected %h", what, value, select_mirror));
      end
      default: begin
        expected_waits = 1 + BUS_RELEASE_EDGE - lead;
        if (value !== ID_VALUE)
          fail($sformatf("%s: read %h", what, value));
        if (u_ahb.wait_states != expected_waits)
          fail($sformatf("%s: %0d wait states, expected %0d", what, u_ahb.wait_states, expected_waits));
      end
    endcase
  endtask

  task automatic first_access_sweep();
    real phase_ns;
    for (int step = 0; step < 5; step++) begin
      phase_ns = 0.3 + 0.8 * real'(step) + real'($urandom % 100) / 1000.0;
      for (int lead = 1; lead <= 2; lead++)
        for (int kind = 0; kind < 3; kind++)
          first_access_trial(phase_ns, lead, kind);
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=reset_min: resets at the minimum length, alone, together and swept
  // across a request and acknowledge
  // ---------------------------------------------------------------------------
  task automatic test_reset_min();
    logic [31:0] value;
    logic        error;
    int          lane;
    int          held_latency;
    real         offset;

    start_stream(CORE_RESET_MIN, BUS_RESET_MIN, LANE_RESET_MIN);
    bring_up(ALIGN_EN, 1);
    steady(200, "before minimum resets");

    // Alone, from a random point of the traffic
    for (int round = 0; round < 2; round++) begin
      #(real'($urandom % 4000) / 1000.0);
      gap_allowed = 1'b1;
      mark_relock();
      pulse_core_reset(CORE_RESET_MIN);
      recover_core(ALIGN_EN, "minimum core reset");

      lane   = int'($urandom % 8);
      held_latency = latency_last;
      gap_allowed = 1'b1;
      mark_relock();
      #(real'($urandom % 4000) / 1000.0);
      pulse_lane_reset(lane, LANE_RESET_MIN);
      wait_aligned(3000);
      expect_same_latency(held_latency, "minimum lane reset");
      steady(200, "after minimum lane reset");

      #(real'($urandom % 4000) / 1000.0);
      pulse_bus_reset(BUS_RESET_MIN);
      bus_cycles(2);
      u_ahb.expect_read(CTRL_ADDR, ALIGN_EN, 32'hffff_ffff, "CTRL kept over a minimum bus reset");
      steady(200, "after minimum bus reset");
    end

    // Together, each at its own minimum and a random start
    gap_allowed = 1'b1;
    mark_relock();
    fork
      begin #(real'($urandom % 4000) / 1000.0); pulse_core_reset(CORE_RESET_MIN); end
      begin #(real'($urandom % 4000) / 1000.0); pulse_bus_reset(BUS_RESET_MIN); end
      begin #(real'($urandom % 4000) / 1000.0); pulse_lane_reset(0, LANE_RESET_MIN); end
      begin #(real'($urandom % 4000) / 1000.0); pulse_lane_reset(5, LANE_RESET_MIN); end
    join
    bus_cycles(2);
    recover_core(ALIGN_EN, "minimum resets together");

    // Core reset swept across a register write: the write is either refused
    // or cleared, and never replayed after the release
    gap_allowed = 1'b1;
    mark_relock();
    for (int step = 0; step < 40; step++) begin
      offset = real'(step);
      fork
        u_ahb.access(1'b1, SELECT_ADDR, 32'h80 | 32'(step), value, error);
        begin
          @(posedge hclk);
          #(offset);
          pulse_core_reset(CORE_RESET_MIN);
        end
      join
      wait_core_ready();
      bus_cycles(4);
      u_ahb.expect_read(SELECT_ADDR, 32'h0, 32'hff, $sformatf("SET_SELECT after core reset %0d ns into a write", step));
    end
    recover_core(ALIGN_EN, "after the core reset sweep");

    // Bus reset swept across a register write: old or new value, no replay
    gap_allowed = 1'b0;
    for (int step = 0; step < 40; step++) begin
      offset = real'(step);
      fork
        u_ahb.access(1'b1, SELECT_ADDR, 32'h40 | 32'(step), value, error);
        begin
          @(posedge hclk);
          #(offset);
          pulse_bus_reset(BUS_RESET_MIN);
        end
      join
      bus_cycles(2);
      read_reg(SELECT_ADDR, value);
      if (value[7:0] !== select_mirror && value[7:0] !== 8'(8'h40 | step))
        fail($sformatf("SET_SELECT reads %h after a bus reset %0d ns into a write", value[7:0], step));
      u_ahb.write(SELECT_ADDR, 32'(select_mirror));
      bus_cycles(8);
      u_ahb.expect_read(SELECT_ADDR, 32'(select_mirror), 32'hff, $sformatf("replay after bus reset %0d ns into a write", step));
    end
    steady(200, "after the bus reset sweep");

    // Lane reset swept across the lane's marker word and restart
    lane = int'($urandom % 8);
    for (int step = 0; step < 16; step++) begin
      held_latency = latency_last;
      gap_allowed = 1'b1;
      mark_relock();
      wait ((2 * lane_words[lane]) % marker_period == 0);
      #(real'(step) * 1.0);
      pulse_lane_reset(lane, LANE_RESET_MIN);
      wait_aligned(3000);
      expect_same_latency(held_latency, $sformatf("lane reset %0d ns after a marker word", step));
      steady(100, "after a swept lane reset");
    end
    expect_lane_errors(32'h0, ~(32'h01010101 << lane) & 32'hffff_ff00, "lane reset sweep, other lanes");
  endtask

  // ---------------------------------------------------------------------------
  // test=ahb: registers, windows, responses and collisions
  // ---------------------------------------------------------------------------
  task automatic test_ahb();
    logic [31:0]  value;
    logic         error;
    logic [127:0] word;
    logic [127:0] entry;
    logic [127:0] staged;
    coef_set_t    other;
    int           index;

    start_stream(50.0, 50.0, 50.0);

    // Identification with one wait state
    u_ahb.expect_read(ID_ADDR, ID_VALUE, 32'hffff_ffff, "ID");
    if (u_ahb.wait_states != 1)
      fail($sformatf("ID read took %0d wait states", u_ahb.wait_states));
    expect_reset_values("after power-up reset");
    u_ahb.expect_read(CMD_ADDR, 32'h0, 32'hffff_ffff, "COEF_CMD reads 0");

    // Field widths and reserved bits
    u_ahb.write(CTRL_ADDR, 32'hffff_fff8);
    u_ahb.expect_read(CTRL_ADDR, 32'h0, 32'hffff_ffff, "CTRL reserved bits");
    u_ahb.write(MARKER_ADDR, 32'hffff_0081);
    u_ahb.expect_read(MARKER_ADDR, 32'h0080, 32'hffff_ffff, "MARKER_PERIOD bit 0 and width");
    u_ahb.write(MARKER_ADDR, 32'd64);
    u_ahb.write(SELECT_ADDR, 32'hffff_ffa5);
    u_ahb.expect_read(SELECT_ADDR, 32'ha5, 32'hffff_ffff, "SET_SELECT width");
    u_ahb.write(EST_CTRL_ADDR, 32'hfafb_fcf3);
    u_ahb.expect_read(EST_CTRL_ADDR, 32'h0a0b_0c03, 32'hffff_ffff, "EST_CTRL fields");
    u_ahb.write(EST_CTRL_ADDR, EST_CTRL_RESET);
    for (int p = 0; p < 8; p++)
      u_ahb.write(OFFSET_ADDR + 16'(4 * p), 32'hffff_8000 | 32'(p));
    for (int p = 0; p < 8; p++)
      u_ahb.expect_read(OFFSET_ADDR + 16'(4 * p), 32'h0000_8000 | 32'(p), 32'hffff_ffff, "OFFSET width");

    // ERROR responses, none with an effect
    u_ahb.expect_error(1'b1, ID_ADDR, 32'h0, 3'd2, "write to ID");
    u_ahb.expect_error(1'b1, STATUS_ADDR, 32'h0, 3'd2, "write to STATUS");
    u_ahb.expect_error(1'b1, EST_STATUS_ADDR, 32'h0, 3'd2, "write to EST_STATUS");
    u_ahb.expect_error(1'b1, BLOCK_ADDR, 32'h0, 3'd2, "write to the BLOCK window");
    u_ahb.expect_error(1'b0, 16'h0024, 32'h0, 3'd2, "read of unmapped 0x24");
    u_ahb.expect_error(1'b1, 16'h003c, 32'h0, 3'd2, "write to unmapped 0x3c");
    u_ahb.expect_error(1'b0, 16'h0060, 32'h0, 3'd2, "read of unmapped 0x60");
    u_ahb.expect_error(1'b0, 16'h1000, 32'h0, 3'd2, "read of unmapped 0x1000");
    u_ahb.expect_error(1'b1, SELECT_ADDR, 32'h11, 3'd0, "byte write");
    u_ahb.expect_error(1'b1, SELECT_ADDR, 32'h11, 3'd1, "halfword write");
    u_ahb.expect_error(1'b0, CTRL_ADDR, 32'h0, 3'd0, "byte read");
    u_ahb.expect_error(1'b1, SELECT_ADDR | 16'h2, 32'h11, 3'd2, "misaligned write");
    u_ahb.expect_error(1'b0, ID_ADDR | 16'h1, 32'h0, 3'd2, "misaligned read of ID");
    u_ahb.expect_read(SELECT_ADDR, 32'ha5, 32'hffff_ffff, "no effect of refused writes");

    // IDLE and BUSY transfers, and a transfer not selected
    u_ahb.queue_write[0] = 1'b1;
    u_ahb.queue_addr[0]  = SELECT_ADDR;
    u_ahb.queue_wdata[0] = 32'h12;
    u_ahb.queue_size[0]  = 3'd2;
    u_ahb.queue_trans[0] = 2'b00;
    u_ahb.run(1);
    if (u_ahb.queue_error[0] !== 1'b0 || u_ahb.wait_states != 0)
      fail("IDLE transfer not answered OKAY at once");
    u_ahb.queue_trans[0] = 2'b01;
    u_ahb.run(1);
    if (u_ahb.queue_error[0] !== 1'b0 || u_ahb.wait_states != 0)
      fail("BUSY transfer not answered OKAY at once");
    u_ahb.expect_read(SELECT_ADDR, 32'ha5, 32'hffff_ffff, "no effect of IDLE and BUSY");

    // Back-to-back transfers, each address beside the previous data phase
    u_ahb.queue_write[0] = 1'b1; u_ahb.queue_addr[0] = SELECT_ADDR;      u_ahb.queue_wdata[0] = 32'h3c;
    u_ahb.queue_write[1] = 1'b0; u_ahb.queue_addr[1] = SELECT_ADDR;      u_ahb.queue_wdata[1] = 32'h0;
    u_ahb.queue_write[2] = 1'b1; u_ahb.queue_addr[2] = OFFSET_ADDR;      u_ahb.queue_wdata[2] = 32'h1234;
    u_ahb.queue_write[3] = 1'b0; u_ahb.queue_addr[3] = ID_ADDR;          u_ahb.queue_wdata[3] = 32'h0;
    u_ahb.queue_write[4] = 1'b0; u_ahb.queue_addr[4] = OFFSET_ADDR;      u_ahb.queue_wdata[4] = 32'h0;
    u_ahb.queue_write[5] = 1'b1; u_ahb.queue_addr[5] = 16'h0028;         u_ahb.queue_wdata[5] = 32'h0;
    u_ahb.queue_write[6] = 1'b0; u_ahb.queue_addr[6] = SELECT_ADDR;      u_ahb.queue_wdata[6] = 32'h0;
    for (int i = 0; i < 7; i++) begin
      u_ahb.queue_size[i]  = 3'd2;
      u_ahb.queue_trans[i] = 2'b10;
    end
    u_ahb.run(7);
    if (u_ahb.queue_error[1] !== 1'b0 || u_ahb.queue_rdata[1] !== 32'h3c)
      fail($sformatf("back-to-back read after write returned %h/%b", u_ahb.queue_rdata[1], u_ahb.queue_error[1]));
    if (u_ahb.queue_rdata[3] !== ID_VALUE)
      fail($sformatf("back-to-back ID read returned %h", u_ahb.queue_rdata[3]));
    if (u_ahb.queue_rdata[4] !== 32'h1234)
      fail($sformatf("back-to-back OFFSET read returned %h", u_ahb.queue_rdata[4]));
    if (u_ahb.queue_error[5] !== 1'b1)
      fail("back-to-back write to unmapped 0x28 answered OKAY");
    if (u_ahb.queue_error[6] !== 1'b0 || u_ahb.queue_rdata[6] !== 32'h3c)
      fail($sformatf("read after an ERROR returned %h/%b", u_ahb.queue_rdata[6], u_ahb.queue_error[6]));
    for (int p = 0; p < 8; p++)
      u_ahb.write(OFFSET_ADDR + 16'(4 * p), 32'h0);
    u_ahb.write(SELECT_ADDR, 32'h0);

    // COEF window: words 0 to 2 stage, word 3 commits
    entry = {$urandom, $urandom, $urandom, $urandom};
    write_entry(3, 8'h21, entry);
    u_ahb.write(coef_address(3, 8'h21, 0), 32'h1111_1111);
    u_ahb.write(coef_address(3, 8'h21, 1), 32'h2222_2222);
    u_ahb.write(coef_address(3, 8'h21, 2), 32'h3333_3333);
    read_entry(3, 8'h21, word);
    if (word !== entry)
      fail($sformatf("staged words reached the SRAM: %h, expected %h", word, entry));
    u_ahb.write(coef_address(3, 8'h21, 3), 32'h4444_4444);
    sram_mirror[3][8'h21] = 128'h4444_4444_3333_3333_2222_2222_1111_1111;
    read_entry(3, 8'h21, word);
    if (word !== sram_mirror[3][8'h21])
      fail($sformatf("committed entry reads %h", word));

    // One staging register for all phases: word 3 of phase 5 commits the
    // words staged for phase 2
    staged = {$urandom, $urandom, $urandom, $urandom};
    u_ahb.write(coef_address(2, 8'h40, 0), staged[31:0]);
    u_ahb.write(coef_address(2, 8'h40, 1), staged[63:32]);
    u_ahb.write(coef_address(2, 8'h40, 2), staged[95:64]);
    u_ahb.write(coef_address(5, 8'h41, 3), staged[127:96]);
    sram_mirror[5][8'h41] = staged;
    read_entry(5, 8'h41, word);
    if (word !== staged)
      fail($sformatf("shared staging: phase 5 entry reads %h, expected %h", word, staged));

    // Word 0 read fills the holding register; words 1 to 3 return it
    u_ahb.read(coef_address(3, 8'h21, 0), value);
    write_entry(3, 8'h21, entry);
    u_ahb.read(coef_address(3, 8'h21, 1), value);
    if (value !== 32'h2222_2222)
      fail($sformatf("holding register word 1 reads %h after a commit", value));
    u_ahb.read(coef_address(6, 8'h99, 3), value);
    if (value !== 32'h4444_4444)
      fail($sformatf("holding register word 3 at another address reads %h", value));
    read_entry(3, 8'h21, word);
    if (word !== entry)
      fail($sformatf("entry after a fresh word-0 read is %h, expected %h", word, entry));

    // BLOCK window answers OKAY
    u_ahb.access(1'b0, BLOCK_ADDR, 32'h0, value, error);
    if (error !== 1'b0)
      fail("BLOCK window half 0 read refused");
    u_ahb.access(1'b0, BLOCK_ADDR | 16'h0804, 32'h0, value, error);
    if (error !== 1'b0)
      fail("BLOCK window half 1 read refused");

    // Traffic, then the coefficient commands
    for (int p = 0; p < 8; p++)
      offset_mirror[p] = 16'h0;
    select_mirror = 8'h0;
    write_taps(1, random_set());
    set_count = 0;
    load_and_swap(1);
    check_enable = 1'b1;
    u_ahb.write(CTRL_ADDR, ALIGN_EN);
    wait_aligned(3000);
    gap_allowed = 1'b0;
    steady(200, "ahb traffic");

    // LOAD while pending loads again; only the second set may appear
    other = random_set();
    write_taps(2, other);
    write_offsets(other);
    write_taps(3, random_set());
    u_ahb.write(SELECT_ADDR, 32'h2);
    u_ahb.write(CMD_ADDR, LOAD);
    wait_status(32'h2, 32'h2, 2000, "first load");
    core_cycles(100);
    if (active_set != 0)
      fail("a load changed the output without a swap");
    u_ahb.write(SELECT_ADDR, 32'h3);
    select_mirror = 8'h3;
    u_ahb.write(CMD_ADDR, LOAD);
    index = add_set(mirrored_set(3));
    offer(index);
    core_cycles(50);
    u_ahb.expect_read(STATUS_ADDR, 32'h2, 32'h2, "second load stays pending");
    u_ahb.write(CMD_ADDR, SWAP_NOW);
    wait_status(32'h2, 32'h0, 2000, "swap after a second load");
    core_cycles(30);
    if (active_set != index)
      fail($sformatf("after LOAD while pending the active set is %0d, expected %0d", active_set, index));

    // SWAP_NOW during a record waits for its end
    set_record(1'b1);
    u_ahb.write(SELECT_ADDR, 32'h2);
    select_mirror = 8'h2;
    u_ahb.write(CMD_ADDR, LOAD);
    index = add_set(mirrored_set(2));
    wait_status(32'h2, 32'h2, 2000, "load during a record");
    offer(index);
    u_ahb.write(CMD_ADDR, SWAP_NOW);
    core_cycles(200);
    u_ahb.expect_read(STATUS_ADDR, 32'h2, 32'h2, "SWAP_NOW during a record stays pending");
    if (active_set == index)
      fail("SWAP_NOW swapped inside a record");
    set_record(1'b0);
    core_cycles(40);
    u_ahb.expect_read(STATUS_ADDR, 32'h0, 32'h2, "swap at the end of the record");
    if (active_set != index)
      fail("the set pending from SWAP_NOW was not swapped after the record");

    // Host commit beside a load of the same address: old or new word, never a mix
    entry = sram_mirror[4][2];
    word  = {$urandom, $urandom, $urandom, $urandom};
    word[16*(TAPS/2) +: 16] = 16'sd15000;
    u_ahb.write(coef_address(4, 2, 0), word[31:0]);
    u_ahb.write(coef_address(4, 2, 1), word[63:32]);
    u_ahb.write(coef_address(4, 2, 2), word[95:64]);
    for (int i = 0; i < 2; i++) begin
      u_ahb.queue_write[i] = 1'b1;
      u_ahb.queue_size[i]  = 3'd2;
      u_ahb.queue_trans[i] = 2'b10;
    end
    u_ahb.queue_addr[0] = CMD_ADDR;
    u_ahb.queue_wdata[0] = LOAD;
    u_ahb.queue_addr[1] = coef_address(4, 2, 3);
    u_ahb.queue_wdata[1] = word[127:96];
    u_ahb.run(2);
    index = add_set(mirrored_set(2));
    offer(index);
    sram_mirror[4][2] = word;
    index = add_set(mirrored_set(2));
    offer(index);
    wait_status(32'h2, 32'h2, 2000, "load beside a commit");
    u_ahb.write(CMD_ADDR, SWAP_NOW);
    wait_status(32'h2, 32'h0, 2000, "swap after a load beside a commit");
    steady(100, "after a load beside a commit");
    if (sets[active_set] !== sets[index] && sets[active_set] !== sets[index - 1])
      fail("load beside a commit: neither the old nor the committed entry is active");
  endtask

  // ---------------------------------------------------------------------------
  // test=swap: record-active against the swap window and against a load
  // ---------------------------------------------------------------------------
  task automatic test_swap();
    int  index;
    int  address;
    int  swaps_before;
    bit  applied;
    bit  seen_applied;
    real edge_ns;
    logic [31:0] value;

    bring_up(ALIGN_EN, 1);
    write_taps(2, random_set());
    write_taps(3, random_set());
    steady(100, "before swaps");
    set_record(1'b1);
    $display("swap window: low time in cycles, where the swap was applied");
    for (int low = 1; low <= RECORD_LOW_MIN + 3; low++) begin
      address = 2 + low % 2;
      offset_mirror[low % 8] = 16'(int'($urandom % 801) - 400);
      u_ahb.write(OFFSET_ADDR + 16'(4 * (low % 8)), {16'h0, offset_mirror[low % 8]});
      u_ahb.write(SELECT_ADDR, 32'(address));
      select_mirror = 8'(address);
      index = add_set(mirrored_set(address));
      u_ahb.write(CMD_ADDR, LOAD);
      wait_status(32'h2, 32'h2, 2000, "load before a record ends");
      offer(index);
      swaps_before = swaps_seen;
      core_cycles(20 + int'($urandom % 20));

      // Only a low time of at least the minimum guarantees one set per record
      record_check = (low >= RECORD_LOW_MIN);
      set_record(1'b0);
      core_cycles(low - 1);
      set_record(1'b1);
      core_cycles(80);
      applied = (active_set == index);
      if (low >= RECORD_LOW_MIN && !applied)
        fail($sformatf("swap not applied in a low time of %0d cycles", low));
      set_record(1'b0);
      core_cycles(30);
      record_check = 1'b1;
      read_reg(STATUS_ADDR, value);
      if (value[1] !== 1'b0)
        fail($sformatf("low time %0d: set still pending after the next record", low));
      if (active_set != index || swaps_seen != swaps_before + 1)
        fail($sformatf("low time %0d: active set %0d, expected %0d after %0d swaps", low, active_set, index, swaps_seen - swaps_before));
      $display("  low %2d cycles: %s", low, applied ? "between the records" : "cancelled, after the next record");
      set_record(1'b1);
    end
    set_record(1'b0);
    steady(100, "after the swap sweep");

    // LOAD and SWAP_NOW in one write: the swap follows the whole load
    write_taps(4, random_set());
    u_ahb.write(SELECT_ADDR, 32'h4);
    select_mirror = 8'h4;
    index = add_set(mirrored_set(4));
    offer(index);
    swaps_before = swaps_seen;
    u_ahb.write(CMD_ADDR, LOAD | SWAP_NOW);
    core_cycles(100);
    u_ahb.expect_read(STATUS_ADDR, 32'h0, 32'h2, "LOAD with SWAP_NOW leaves no set pending");
    if (active_set != index || swaps_seen != swaps_before + 1)
      fail($sformatf("LOAD with SWAP_NOW: active set %0d, expected %0d after %0d swaps", active_set, index, swaps_seen - swaps_before));

    // Record end swept across a LOAD, one core cycle a trial. A fall during
    // the load issues no swap, and the set waits for the next record end.
    seen_applied = 1'b0;
    $display("record end against a LOAD: ns after its address phase, where the swap was applied");
    for (int offset = 0; offset < 28; offset++) begin
      address = 2 + offset % 2;
      u_ahb.write(SELECT_ADDR, 32'(address));
      select_mirror = 8'(address);
      index = add_set(mirrored_set(address));
      offer(index);
      set_record(1'b1);
      core_cycles(20);
      @(posedge hclk);
      edge_ns = $realtime;
      fork
        u_ahb.write(CMD_ADDR, LOAD);
        begin
          #(edge_ns + 4.0 + real'(offset) - 0.5 - $realtime);
          set_record(1'b0);
        end
      join
      core_cycles(30);
      set_record(1'b1);
      applied = (active_set == index);
      read_reg(STATUS_ADDR, value);
      if (!applied && value[1] !== 1'b1)
        fail($sformatf("record end %0d ns into a LOAD: set neither swapped nor pending", offset));
      if (seen_applied && !applied)
        fail($sformatf("record end %0d ns into a LOAD: no swap, although an earlier end was swapped", offset));
      seen_applied = seen_applied | applied;
      $display("  %2d ns: %s", offset, applied ? "at this record end" : "at the next record end");
      set_record(1'b0);
      core_cycles(30);
      if (active_set != index)
        fail($sformatf("record end %0d ns into a LOAD: set %0d active after the next record, expected %0d", offset, active_set, index));
      u_ahb.expect_read(STATUS_ADDR, 32'h0, 32'h2, "no set pending after the next record end");
    end
    if (!seen_applied)
      fail("no record end after a LOAD was swapped");
    steady(100, "after the record ends against a LOAD");

    // Corner taps, one set for each shift
    for (int shift = 0; shift < 8; shift++) begin
      address = 5 + shift % 2;
      write_taps(address, corner_set(shift));
      load_and_swap(address);
      steady(100, $sformatf("corner taps, shift %0d", shift));
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=estimator: exact steps, EST_BUSY and host writes across a step
  // ---------------------------------------------------------------------------
  function automatic int tap_value(logic [127:0] word, int k);
    return int'($signed(word[16*k +: 16]));
  endfunction

  task automatic check_step(coef_set_t old_set, coef_set_t new_set, int gain_step, int time_step, int offset_step);
    int change;
    int before_value;
    int after_value;
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < TAPS; k++) begin
        change = tap_value(new_set.taps[p], k) - tap_value(old_set.taps[p], k);
        if (k == TAPS / 2) begin
          if (change != 0 && change != gain_step && change != -gain_step)
            fail($sformatf("phase %0d gain tap moved by %0d", p, change));
        end else if (k == TAPS / 2 + 1) begin
          if (change != 0 && change != time_step && change != -time_step)
            fail($sformatf("phase %0d tap %0d moved by %0d", p, k, change));
          if (change != -(tap_value(new_set.taps[p], k - 2) - tap_value(old_set.taps[p], k - 2)))
            fail($sformatf("phase %0d timing taps moved unequally", p));
        end else if (k != TAPS / 2 - 1 && change != 0) begin
          fail($sformatf("phase %0d tap %0d moved by %0d", p, k, change));
        end
      end
      before_value = int'($signed(old_set.offsets[p]));
      after_value  = int'($signed(new_set.offsets[p]));
      if (after_value - before_value != 0 && after_value - before_value != offset_step && after_value - before_value != -offset_step)
        fail($sformatf("phase %0d offset moved by %0d", p, after_value - before_value));
    end
  endtask

  task automatic read_set(int set_address, output coef_set_t set);
    logic [31:0] value;
    for (int p = 0; p < 8; p++) begin
      read_entry(p, set_address, set.taps[p]);
      read_reg(OFFSET_ADDR + 16'(4 * p), value);
      set.offsets[p] = value[15:0];
    end
  endtask

  task automatic wait_steps(int target, int limit_ns, output int steps);
    logic [31:0] value;
    longint      start;
    start = longint'($realtime);
    forever begin
      read_reg(EST_STATUS_ADDR, value);
      steps = int'(value[15:0]);
      if (steps >= target || longint'($realtime) - start > limit_ns)
        break;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Exact step from a captured block
  // ---------------------------------------------------------------------------
  logic [63:0] block_words [256];

  function automatic int vector_now();
    return int'(($realtime * 1000.0 - real'(origin_ps)) / real'(vector_ps));
  endfunction

  task automatic read_block(int block);
    logic [31:0] half;
    for (int word = 0; word < 256; word++) begin
      u_ahb.read(BLOCK_ADDR | 16'(block << 11) | 16'(word << 3), half);
      block_words[word][31:0] = half;
      u_ahb.read(BLOCK_ADDR | 16'(block << 11) | 16'(word << 3) | 16'h4, half);
      block_words[word][63:32] = half;
    end
  endtask

  // Output of one phase in slot 0 (y(m)) or 1 (y(m+1)) of a pair
  function automatic longint block_output(int pair, int slot, int phase);
    logic [63:0] word;
    word = block_words[4 * pair + 2 * slot + phase / 4];
    return longint'($signed(word[16 * (phase % 4) +: 16]));
  endfunction

  function automatic logic [127:0] block_vector(int pair, int slot);
    return {block_words[4 * pair + 2 * slot + 1], block_words[4 * pair + 2 * slot]};
  endfunction

  // Pair k holds y(m0 + kD) and y(m0 + kD + 1) of the active set, all
  // captured before vector newest. With every phase alike a vector carries
  // only about ten bits, and pair 0 alone matched a later vector in some
  // seeds, so m0 is the latest start at which every pair matches, or else
  // the start with the fewest misses, whose misses are reported.
  function automatic int block_misses(int first, int spacing);
    logic [135:0] expected;
    int           misses;
    misses = 0;
    for (int pair = 0; pair < 64; pair++) begin
      for (int slot = 0; slot < 2; slot++) begin
        expected = filter_vector(sets[active_set], first + pair * spacing + slot);
        if (block_vector(pair, slot) !== expected[127:0])
          misses = misses + 1;
      end
    end
    return misses;
  endfunction

  task automatic check_block_stream(int decim, int newest, string what);
    logic [135:0] expected;
    int           spacing;
    int           first;
    int           misses;
    int           fewest;
    spacing = 1 << ((decim < 2) ? 2 : ((decim > 12) ? 12 : decim));
    first   = -1;
    fewest  = 129;
    for (int m = newest; m > newest - 40000 && m > 0 && fewest > 0; m--) begin
      expected = filter_vector(sets[active_set], m);
      if (block_vector(0, 0) == expected[127:0]) begin
        expected = filter_vector(sets[active_set], m + 1);
        if (block_vector(0, 1) == expected[127:0]) begin
          misses = block_misses(m, spacing);
          if (misses < fewest) begin
            first  = m;
            fewest = misses;
          end
        end
      end
    end
    if (first < 0) begin
      fail($sformatf("%s: pair 0 of the block matches no recent output vector", what));
      return;
    end
    for (int pair = 0; pair < 64; pair++) begin
      for (int slot = 0; slot < 2; slot++) begin
        expected = filter_vector(sets[active_set], first + pair * spacing + slot);
        if (block_vector(pair, slot) !== expected[127:0])
          fail($sformatf("%s: pair %0d slot %0d holds %h, expected y(%0d) = %h", what, pair, slot,
                         block_vector(pair, slot), first + pair * spacing + slot, expected[127:0]));
      end
    end
  endtask

  function automatic int sign_of(longint value);
    return (value > 0) ? 1 : ((value < 0) ? -1 : 0);
  endfunction

  function automatic logic [15:0] saturated(longint value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  // The specification's sign-LMS step, from S, A and C of the block
  function automatic coef_set_t predicted_step(coef_set_t old_set, logic [31:0] est_ctrl);
    longint    sums         [8];
    longint    magnitudes   [8];
    longint    correlations [8];
    longint    total;
    longint    first;
    longint    second;
    longint    neighbour;
    int        skew;
    int        centre;
    coef_set_t new_set;
    for (int p = 0; p < 8; p++) begin
      sums[p]         = 0;
      magnitudes[p]   = 0;
      correlations[p] = 0;
    end
    for (int pair = 0; pair < 64; pair++) begin
      for (int p = 0; p < 8; p++) begin
        first     = block_output(pair, 0, p);
        second    = block_output(pair, 1, p);
        neighbour = (p < 7) ? block_output(pair, 0, p + 1) : block_output(pair, 1, 0);
        sums[p]         += first + second;
        magnitudes[p]   += ((first < 0) ? -first : first) + ((second < 0) ? -second : second);
        correlations[p] += first * neighbour;
      end
    end
    total = 0;
    for (int p = 0; p < 8; p++)
      total += magnitudes[p];

    centre  = TAPS / 2;
    new_set = old_set;
    for (int p = 0; p < 8; p++) begin
      skew = sign_of(correlations[(p + 7) % 8] - correlations[p]);
      new_set.offsets[p] = saturated(longint'($signed(old_set.offsets[p])) - sign_of(sums[p]) * int'(est_ctrl[11:8]));
      new_set.taps[p][16*centre +: 16] = saturated(longint'(tap_value(old_set.taps[p], centre))
                                                   - sign_of(8 * magnitudes[p] - total) * int'(est_ctrl[19:16]));
      new_set.taps[p][16*(centre+1) +: 16] = saturated(longint'(tap_value(old_set.taps[p], centre + 1)) - skew * int'(est_ctrl[27:24]));
      new_set.taps[p][16*(centre-1) +: 16] = saturated(longint'(tap_value(old_set.taps[p], centre - 1)) + skew * int'(est_ctrl[27:24]));
    end
    return new_set;
  endfunction

  // Reads the block of the last step, predicts the step and compares it
  // with the stepped entries and offsets. The prediction is taken from the
  // block as captured, so no stream seed is assumed. The block number counts
  // completed blocks as steps plus cancellations, which holds while no load
  // or swap lands in the cycle that completes a block.
  task automatic check_exact_step(coef_set_t old_set, logic [31:0] est_ctrl, string what, output coef_set_t new_set);
    logic [31:0] counts;
    coef_set_t   expected;
    int          block;
    int          newest;
    read_reg(EST_STATUS_ADDR, counts);
    block  = (int'(counts[15:0]) + int'(counts[31:16]) - 1) % 2;
    newest = vector_now();
    read_block(block);
    check_block_stream(int'(est_ctrl[3:0]), newest, what);
    expected = predicted_step(old_set, est_ctrl);
    read_set(select_mirror, new_set);
    for (int p = 0; p < 8; p++) begin
      if (new_set.taps[p] !== expected.taps[p])
        fail($sformatf("%s: phase %0d taps %h, expected %h from block %0d", what, p, new_set.taps[p], expected.taps[p], block));
      if (new_set.offsets[p] !== expected.offsets[p])
        fail($sformatf("%s: phase %0d offset %0d, expected %0d", what, p,
                       int'($signed(new_set.offsets[p])), int'($signed(expected.offsets[p]))));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Host writes against one estimator step
  // ---------------------------------------------------------------------------
  localparam int KIND_NONE      = -1;
  localparam int KIND_OFFSET    = 0;
  localparam int KIND_SELECT    = 1;
  localparam int KIND_COMMIT    = 2;
  localparam int KIND_OTHER_SET = 3;
  localparam int OUT_STEPPED    = 0;
  localparam int OUT_CANCELLED  = 1;

  // Phase 5 carries an input offset, so its offset sign is never 0
  localparam int SWEEP_PHASE = 5;
  localparam int OTHER_SET   = 6;
  localparam logic [31:0] SWEEP_CTRL = 32'h0000_0302;

  real trial_step_ns;
  int  other_set_seen;

  // The record falls below a pending set, whose swap restarts the block at a
  // known cycle. The host write is given so that its address phase is at
  // lead_ns (less the fixed offset of core_clk against hclk) after the
  // captured fall. Every trial ends with the next set pending.
  task automatic step_trial(int kind, int lead_ns, output int outcome, output bit offset_moved);
    logic [31:0] value;
    logic [31:0] counts;
    logic [31:0] counts_after;
    coef_set_t   start_set;
    coef_set_t   other;
    int          home;
    int          other_index;
    int          home_index;
    int          shift;
    int          lead;
    int          delta;
    real         hclk_edge;
    real         fall_ns;

    read_reg(STATUS_ADDR, value);
    if (value[1] !== 1'b1)
      fail("step trial started with no set pending");
    for (int p = 0; p < 8; p++) begin
      read_reg(OFFSET_ADDR + 16'(4 * p), value);
      offset_mirror[p] = value[15:0];
    end
    start_set = mirrored_set(select_mirror);

    // An OFFSET write that lands after the last step's set became pending
    // reaches the banks only with the next load, so the banks are loaded again
    u_ahb.write(CMD_ADDR, LOAD);
    core_cycles(40);
    clear_candidates();
    offer(add_set(start_set));
    read_reg(EST_STATUS_ADDR, counts);
    home = int'(select_mirror);

    if (kind == KIND_COMMIT)
      for (int w = 0; w < 3; w++)
        u_ahb.write(coef_address(SWEEP_PHASE, home, w), sram_mirror[SWEEP_PHASE][home][32*w +: 32]);

    shift = ((3 - lead_ns) % 4 + 4) % 4;
    lead  = (lead_ns - 3 + shift) / 4;
    @(posedge hclk);
    hclk_edge = $realtime;
    repeat (shift) @(posedge core_clk);
    set_record(1'b0);
    fall_ns = $realtime;
    core_cycles(20);
    set_record(1'b1);
    if (kind != KIND_NONE) begin
      #(hclk_edge + 4.0 * real'(lead) - 2.0 - $realtime);
      case (kind)
        KIND_OFFSET:  u_ahb.write(OFFSET_ADDR + 16'(4 * SWEEP_PHASE), {16'h0, offset_mirror[SWEEP_PHASE]});
        KIND_SELECT:  u_ahb.write(SELECT_ADDR, 32'(home));
        KIND_COMMIT:  u_ahb.write(coef_address(SWEEP_PHASE, home, 3), sram_mirror[SWEEP_PHASE][home][127:96]);
        default:      u_ahb.write(SELECT_ADDR, 32'(OTHER_SET));
      endcase
    end

    // The step or its cancellation
    forever begin
      read_reg(EST_STATUS_ADDR, counts_after);
      if (counts_after !== counts || $realtime - fall_ns > 3000.0)
        break;
    end
    trial_step_ns = $realtime - fall_ns;

    // A cancelled step starts a new block at once, which can step again
    // before the offsets below are read, so the estimator is held meanwhile
    if (counts_after[31:16] != counts[31:16])
      u_ahb.write(CTRL_ADDR, ALIGN_EN);
    if (counts_after[15:0] == counts[15:0] + 16'd1 && counts_after[31:16] == counts[31:16]) begin
      outcome = OUT_STEPPED;
    end else if (counts_after[15:0] == counts[15:0] && counts_after[31:16] == counts[31:16] + 16'd1) begin
      outcome = OUT_CANCELLED;
    end else begin
      outcome = -1;
      fail($sformatf("step trial kind %0d at %0d ns: EST_STATUS went from %h to %h", kind, lead_ns, counts, counts_after));
    end

    // Cancelled: nothing written. Stepped: every offset by OFF_STEP at most.
    offset_moved = 1'b0;
    for (int p = 0; p < 8; p++) begin
      read_reg(OFFSET_ADDR + 16'(4 * p), value);
      delta = int'($signed(value[15:0])) - int'($signed(offset_mirror[p]));
      if (outcome == OUT_CANCELLED && delta != 0)
        fail($sformatf("cancelled step (kind %0d at %0d ns) moved OFFSET[%0d] by %0d", kind, lead_ns, p, delta));
      if (outcome == OUT_STEPPED && delta != 0 && delta != 3 && delta != -3)
        fail($sformatf("step (kind %0d at %0d ns) moved OFFSET[%0d] by %0d", kind, lead_ns, p, delta));
      if (p == SWEEP_PHASE)
        offset_moved = (delta != 0);
      offset_mirror[p] = value[15:0];
    end
    if (counts_after[31:16] != counts[31:16])
      u_ahb.write(CTRL_ADDR, ALIGN_EN | EST_EN);

    // The set that the step's load leaves pending
    home_index = -1;
    if (outcome == OUT_STEPPED) begin
      home_index = add_set(mirrored_set(home));
      offer(home_index);
    end
    if (kind == KIND_OTHER_SET) begin
      select_mirror = 8'(OTHER_SET);
      other_index   = add_set(mirrored_set(OTHER_SET));
      offer(other_index);
      u_ahb.write(SELECT_ADDR, 32'(home));
      select_mirror = 8'(home);
      set_record(1'b0);
      core_cycles(40);
      if (active_set == other_index)
        other_set_seen = other_set_seen + 1;
      else if (outcome == OUT_STEPPED && active_set != home_index)
        fail($sformatf("SET_SELECT write at %0d ns: the swapped set is neither entry", lead_ns));
      set_record(1'b1);
    end

    // The next step leaves its set pending before the next trial
    wait_status(32'h2, 32'h2, 3000, "set pending counts_after a step trial");
  endtask

  // Outcomes of one kind of write over consecutive landing cycles: at least
  // one cancelled step, and all cancellations in one run of cycles
  task automatic check_window(int outcomes [], int first_ns, string what);
    int cancels;
    int runs;
    cancels = 0;
    runs    = 0;
    for (int i = 0; i < outcomes.size(); i++) begin
      if (outcomes[i] == OUT_CANCELLED) begin
        cancels = cancels + 1;
        if (i == 0 || outcomes[i - 1] != OUT_CANCELLED)
          runs = runs + 1;
      end
    end
    if (cancels == 0)
      fail($sformatf("%s: no step cancelled over %0d to %0d ns", what, first_ns, first_ns + outcomes.size() - 1));
    if (runs > 1)
      fail($sformatf("%s: cancellations split into %0d runs", what, runs));
  endtask

  task automatic test_estimator();
    coef_set_t   old_set;
    coef_set_t   new_set;
    coef_set_t   tie;
    int          steps;
    int          index;
    int          outcome;
    bit          moved;
    int          low;
    int          high;
    int          middle;
    int          window;
    int          outcomes [];
    logic [31:0] value;
    logic [31:0] est_ctrl;

    // Lane 2 too large and lane 5 offset upwards
    amplitude       = 600;
    lane_gain_q8[2] = 768;
    lane_offset[5]  = 150;
    start_stream(50.0, 50.0, 50.0);
    write_taps(1, unity_set());
    write_offsets(unity_set());
    set_count = 0;
    load_and_swap(1);
    check_enable = 1'b1;
    u_ahb.write(CTRL_ADDR, ALIGN_EN);
    wait_aligned(3000);
    gap_allowed = 1'b0;

    // A long record: one step, then nothing until the swap
    est_ctrl = 32'h0102_0302;
    set_record(1'b1);
    u_ahb.write(EST_CTRL_ADDR, est_ctrl);
    u_ahb.write(CTRL_ADDR, ALIGN_EN | EST_EN);
    u_ahb.expect_read(STATUS_ADDR, 32'h0, 32'h4, "EST_BUSY clear while the first block is captured");
    wait_steps(1, 4000, steps);
    if (steps != 1)
      fail($sformatf("estimator took %0d steps, expected 1", steps));
    u_ahb.expect_read(STATUS_ADDR, 32'h6, 32'h6, "estimator step leaves a pending set with EST_BUSY");
    #(2000);
    u_ahb.expect_read(EST_STATUS_ADDR, 32'h1, 32'hffff, "no second step inside one record");
    u_ahb.expect_read(STATUS_ADDR, 32'h6, 32'h6, "EST_BUSY held until the swap");
    old_set = sets[active_set];
    check_exact_step(old_set, est_ctrl, "first step", new_set);
    for (int p = 0; p < 8; p++) begin
      if (tap_value(new_set.taps[p], TAPS / 2) != 16384 + (p == 2 ? -2 : 2))
        fail($sformatf("phase %0d gain tap %0d after one step", p, tap_value(new_set.taps[p], TAPS / 2)));
    end
    if (int'($signed(new_set.offsets[5])) != -3)
      fail($sformatf("phase 5 offset %0d after one step, expected -3", int'($signed(new_set.offsets[5]))));
    for (int p = 0; p < 8; p++) begin
      sram_mirror[p][1] = new_set.taps[p];
      offset_mirror[p]  = new_set.offsets[p];
    end
    index = add_set(new_set);
    offer(index);

    // The record ends: the step is swapped in, then one more block and step
    set_record(1'b0);
    core_cycles(40);
    if (active_set != index)
      fail("estimator's set not swapped in at the end of the record");
    u_ahb.expect_read(STATUS_ADDR, 32'h0, 32'h6, "EST_BUSY clear once the step's set is swapped");
    set_record(1'b1);
    wait_steps(2, 4000, steps);
    if (steps != 2)
      fail($sformatf("estimator took %0d steps after the swap, expected 2", steps));
    #(1000);
    u_ahb.expect_read(EST_STATUS_ADDR, 32'h2, 32'hffff, "no third step inside one record");
    old_set = new_set;
    read_set(1, new_set);
    check_step(old_set, new_set, 2, 1, 3);
    for (int p = 0; p < 8; p++) begin
      sram_mirror[p][1] = new_set.taps[p];
      offset_mirror[p]  = new_set.offsets[p];
    end
    index = add_set(new_set);
    offer(index);
    set_record(1'b0);
    core_cycles(40);
    if (active_set != index)
      fail("second step not swapped in");

    // ---------------------------------------------------------------------------
    // Host writes swept across the step, one core cycle apart
    // ---------------------------------------------------------------------------
    // Only the offsets step, so the coefficient entries stay as written.
    write_taps(OTHER_SET, random_set());
    u_ahb.write(EST_CTRL_ADDR, SWEEP_CTRL);
    set_record(1'b1);
    wait_status(32'h2, 32'h2, 4000, "step before the sweep");
    read_set(select_mirror, new_set);
    for (int p = 0; p < 8; p++) begin
      sram_mirror[p][select_mirror] = new_set.taps[p];
      offset_mirror[p]              = new_set.offsets[p];
    end
    step_trial(KIND_NONE, 0, outcome, moved);
    $display("estimator step %0.0f ns after the captured record fall", trial_step_ns);

    // The first landing time at which an OFFSET write is no longer stepped
    low  = int'(trial_step_ns) - 64;
    high = int'(trial_step_ns) + 8;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      step_trial(KIND_OFFSET, middle, outcome, moved);
      if (outcome == OUT_STEPPED && moved)
        low = middle;
      else
        high = middle;
    end
    window = high;

    // Each kind of conflicting write in every cycle around the step
    outcomes = new[6];
    for (int kind = KIND_OFFSET; kind <= KIND_COMMIT; kind++) begin
      for (int i = 0; i < 6; i++) begin
        step_trial(kind, window - 2 + i, outcome, moved);
        outcomes[i] = outcome;
      end
      $display("step window, %s write from %0d ns: %0d %0d %0d %0d %0d %0d (1 = cancelled)",
               kind == KIND_OFFSET ? "OFFSET" : (kind == KIND_SELECT ? "SET_SELECT" : "COEF commit"), window - 2,
               outcomes[0], outcomes[1], outcomes[2], outcomes[3], outcomes[4], outcomes[5]);
      check_window(outcomes, window - 2, kind == KIND_OFFSET ? "OFFSET write" : (kind == KIND_SELECT ? "SET_SELECT write" : "COEF commit"));
    end

    // SET_SELECT moved while the step's load runs: the load restarts on the new entry
    other_set_seen = 0;
    for (int i = 1; i <= 5; i++)
      step_trial(KIND_OTHER_SET, window + i, outcome, moved);
    $display("SET_SELECT written after the step: %0d of 5 loads restarted on the new entry", other_set_seen);
    if (other_set_seen == 0)
      fail("SET_SELECT written during the step's load never reached the banks");

    // The step after the last trial is pending
    for (int p = 0; p < 8; p++) begin
      read_reg(OFFSET_ADDR + 16'(4 * p), value);
      offset_mirror[p] = value[15:0];
    end
    clear_candidates();
    offer(add_set(mirrored_set(select_mirror)));

    // ---------------------------------------------------------------------------
    // Every phase alike: C_0 to C_6 are equal, so a wrong product flips d
    // ---------------------------------------------------------------------------
    set_record(1'b0);
    core_cycles(40);
    u_ahb.write(CTRL_ADDR, ALIGN_EN);
    core_cycles(100);
    common_from = vector_now() + 64;
    tie = '0;
    for (int p = 0; p < 8; p++) begin
      tie.taps[p][16*(TAPS/2) +: 16] = 16'sd15150;
      tie.offsets[p] = 16'sd11;
    end
    write_taps(4, tie);
    write_offsets(tie);
    clear_candidates();
    load_and_swap(4);
    core_cycles(40);
    set_record(1'b1);
    read_reg(EST_STATUS_ADDR, value);
    u_ahb.write(EST_CTRL_ADDR, est_ctrl);
    u_ahb.write(CTRL_ADDR, ALIGN_EN | EST_EN);
    wait_steps(int'(value[15:0]) + 1, 4000, steps);
    check_exact_step(tie, est_ctrl, "step with every phase alike", new_set);
    for (int p = 0; p < 8; p++) begin
      sram_mirror[p][4] = new_set.taps[p];
      offset_mirror[p]  = new_set.offsets[p];
    end
    offer(add_set(new_set));
    set_record(1'b0);
    core_cycles(40);
    u_ahb.write(CTRL_ADDR, ALIGN_EN);
    steady(200, "after estimator");
  endtask

  // ---------------------------------------------------------------------------
  // test=lane_errors: overflow, underflow, framing, misplaced markers, irq
  // ---------------------------------------------------------------------------
  // The caller has marked the relock count and injected the fault. Every
  // lane is re-armed when one stops, so a fault that moves a lane beyond the
  // allowed skew may also leave the others ready and waiting until they
  // overflow (others_allowed).
  task automatic lane_error_case(int lane, logic [31:0] bit_mask, string what, logic [31:0] others_allowed = 32'h0);
    int          held_latency;
    logic [31:0] errors;
    held_latency = latency_last;
    gap_allowed = 1'b1;
    #(300);
    read_reg(LANE_ERR_ADDR, errors);
    if ((errors & bit_mask) == 0)
      fail($sformatf("%s on lane %0d: LANE_ERR %h lacks %h", what, lane, errors, bit_mask));
    if ((errors & ~(32'h01010101 << lane) & ~others_allowed) != 0)
      fail($sformatf("%s on lane %0d: LANE_ERR %h flags other lanes", what, lane, errors));
    bus_cycles(4);
    if (irq !== 1'b1)
      fail($sformatf("%s: irq low with LANE_ERR %h", what, errors));
    wait_aligned(3000);
    expect_same_latency(held_latency, what);
    u_ahb.write(LANE_ERR_ADDR, errors);
    u_ahb.expect_read(LANE_ERR_ADDR, 32'h0, 32'hffff_ffff, {what, ": LANE_ERR cleared"});
    bus_cycles(4);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq high after clearing", what));
    steady(200, {"after ", what});
  endtask

  task automatic test_lane_errors();
    int     lane;
    int     marker;
    longint home;

    bring_up(ALIGN_EN | IRQ_EN, 1);
    steady(200, "before lane errors");
    if (irq !== 1'b0)
      fail("irq high with no lane error");

    // Framing: rx_valid low for one word
    lane = int'($urandom % 8);
    gap_allowed = 1'b1;
    mark_relock();
    valid_hold[lane] = 1;
    lane_error_case(lane, 32'h0001_0000 << lane, "framing error");

    // Lost marker
    lane = int'($urandom % 8);
    marker = int'((2 * lane_words[lane] / marker_period + 1) * marker_period);
    gap_allowed = 1'b1;
    mark_relock();
    marker_drop[lane] = marker;
    lane_error_case(lane, 32'h0100_0000 << lane, "lost marker");
    marker_drop[lane] = -1;

    // Misplaced marker
    lane = int'($urandom % 8);
    marker = int'((2 * lane_words[lane] / marker_period + 1) * marker_period) + 20;
    gap_allowed = 1'b1;
    mark_relock();
    marker_extra[lane] = marker;
    lane_error_case(lane, 32'h0100_0000 << lane, "misplaced marker");
    marker_extra[lane] = -1;

    // Overflow: the lane's clock runs fast for a while, then returns
    lane = int'($urandom % 8);
    home = skew_ps[lane];
    gap_allowed = 1'b1;
    mark_relock();
    skew_target_ps[lane] = home - 24000;
    #(80);
    skew_target_ps[lane] = home;
    lane_error_case(lane, 32'h0000_0001 << lane, "overflow", 32'h0000_00ff);

    // Underflow: the lane's clock stops for 30 ns, then catches up
    lane = int'($urandom % 8);
    home = skew_ps[lane];
    gap_allowed = 1'b1;
    mark_relock();
    slip_limit_ps[lane]  = 32000;
    skew_target_ps[lane] = home + 30000;
    #(60);
    slip_limit_ps[lane]  = 2000;
    skew_target_ps[lane] = home;
    lane_error_case(lane, 32'h0000_0100 << lane, "underflow", 32'h0000_00ff);

    // Framing on every lane at once: all restart together. Lanes that catch
    // different markers may also overflow once, as the specification allows.
    gap_allowed = 1'b1;
    mark_relock();
    for (int n = 0; n < 8; n++)
      valid_hold[n] = 1;
    #(300);
    expect_lane_errors(32'h00ff_0000, 32'hffff_ff00, "framing error on every lane");
    wait_aligned(3000);
    u_ahb.write(LANE_ERR_ADDR, 32'hffff_ffff);
    steady(200, "after framing on every lane");

    // No interrupt while it is disabled
    u_ahb.write(CTRL_ADDR, ALIGN_EN);
    lane = int'($urandom % 8);
    valid_hold[lane] = 1;
    gap_allowed = 1'b1;
    gap_allowed = 1'b1;
    mark_relock();
    #(300);
    bus_cycles(4);
    if (irq !== 1'b0)
      fail("irq high with IRQ_EN clear");
    expect_lane_errors(32'h0001_0000 << lane, 32'hffff_ffff, "framing error with irq disabled");
    wait_aligned(3000);
    u_ahb.write(LANE_ERR_ADDR, 32'hffff_ffff);

    // Framing error with no read margin left, on every lane
    for (int n = 0; n < 8; n++)
      skew_target_ps[n] = 0;
    gap_allowed = 1'b1;
    mark_relock();
    #(30);
    realign_by_hand();
    for (int n = 0; n < 8; n++)
      margin_sweep(n);
    steady(100, "end of lane errors");
  endtask

  // ---------------------------------------------------------------------------
  // Framing error with no read margin left
  // ---------------------------------------------------------------------------
  // From equal skews, the lane is made later in steps of 0.5 ns, with a
  // framing error after each step, until it underflows. The margin is zero
  // over 1 ns of skew, so one step lands there. The read then needs the
  // missing word in the cycle in which the framing event arrives, and
  // underflow and framing are flagged together. A word written while
  // rx_valid is low would hide the underflow. The sweep starts at 3.25 ns,
  // below the 2 words of margin that the specification gives at worst.
  task automatic realign_by_hand();
    u_ahb.write(CTRL_ADDR, 32'h0);
    u_ahb.write(CTRL_ADDR, ALIGN_EN);
    wait_aligned(3000);
    u_ahb.write(LANE_ERR_ADDR, 32'hffff_ffff);
  endtask

  task automatic margin_trial(int lane, longint late_ps, output logic [31:0] errors);
    longint home;
    home = skew_ps[lane];
    gap_allowed = 1'b1;
    mark_relock();
    slip_limit_ps[lane]  = 500;
    skew_target_ps[lane] = home + late_ps;
    while (skew_ps[lane] != skew_target_ps[lane])
      core_cycles(1);
    core_cycles(8);
    valid_hold[lane] = 1;
    core_cycles(60);
    read_reg(LANE_ERR_ADDR, errors);
    slip_limit_ps[lane]  = 2000;
    skew_target_ps[lane] = home;
    while (skew_ps[lane] != home)
      core_cycles(1);
    realign_by_hand();
  endtask

  task automatic margin_sweep(int lane);
    logic [31:0] errors;
    longint      late_ps;
    string       outcomes;
    late_ps  = 3250;
    outcomes = "";
    do begin
      margin_trial(lane, late_ps, errors);
      outcomes = {outcomes, $sformatf(" %0d:%s%s", late_ps, errors[16 + lane] ? "F" : "", errors[8 + lane] ? "U" : "")};
      late_ps = late_ps + 500;
    end while (errors[8 + lane] == 1'b0 && late_ps < 12000);
    $display("lane %0d made later by ps, F framing, U underflow:%s", lane, outcomes);
    if (errors[8 + lane] == 1'b0)
      fail($sformatf("lane %0d never underflowed when made up to 12 ns later", lane));
    else if (errors[16 + lane] == 1'b0)
      fail($sformatf("lane %0d: no framing error flagged with its underflow at zero read margin", lane));
  endtask

  // ---------------------------------------------------------------------------
  // test=restart: one lane restarts alone, at its old or a later phase
  // ---------------------------------------------------------------------------
  real valid_rise_ns = -1.0;
  real valid_fall_ns = -1.0;

  always @(posedge core_clk) begin
    if (acq_valid === 1'b1 && valid_fall_ns > valid_rise_ns)
      valid_rise_ns = $realtime;
    if (acq_valid !== 1'b1 && valid_rise_ns >= valid_fall_ns)
      valid_fall_ns = $realtime;
  end

  // Skews of every lane, by a full reset of the core
  task automatic full_reset(string what, output int latency);
    gap_allowed = 1'b1;
    mark_relock();
    pulse_core_reset(CORE_RESET_MIN);
    recover_core(ALIGN_EN, what);
    latency = latency_last;
  endtask

  // Lane reset at its minimum length, delay_ns after the lane's marker word
  // is driven. The link comes back move_ps later, while the lane looks for
  // its next marker.
  task automatic restart_round(int lane, longint move_ps, real delay_ns, string what);
    int          latency_restart;
    int          latency_full;
    int          bound_ns;
    real         release_ns;
    logic [31:0] errors;

    gap_allowed = 1'b1;
    mark_relock();
    wait ((2 * lane_words[lane]) % marker_period == 0);
    #(delay_ns);
    pulse_lane_reset(lane, LANE_RESET_MIN);
    release_ns = $realtime;
    if (move_ps != 0) begin
      slip_limit_ps[lane]  = (move_ps > 0) ? move_ps : 2000;
      skew_target_ps[lane] = skew_ps[lane] + move_ps;
    end

    // Output stops, and the lanes run again within one marker period and
    // the specification's margin of the release. The first valid word
    // leaves 9 edges after the lanes run, and the monitor sees it one edge
    // later.
    bound_ns = int'(real'(marker_period) * core_period) + RESTART_MARGIN + int'(10.0 * core_period);
    while (!(valid_rise_ns > release_ns) && $realtime - release_ns < real'(bound_ns))
      core_cycles(1);
    slip_limit_ps[lane] = 2000;
    if (!(valid_fall_ns > release_ns - LANE_RESET_MIN))
      fail($sformatf("%s: acq_valid never fell while lane %0d restarted", what, lane));
    if (!(valid_rise_ns > release_ns)) begin
      fail($sformatf("%s: lane %0d hangs, acq_valid not back within %0d ns of its reset release", what, lane, bound_ns));
      // Realign by hand, so that later rounds still run
      u_ahb.write(CTRL_ADDR, 32'h0);
      u_ahb.write(CTRL_ADDR, ALIGN_EN);
    end else begin
      $display("%s: acq_valid back %0.1f ns after the release of lane %0d", what, valid_rise_ns - release_ns, lane);
    end
    wait_aligned(3000);
    latency_restart = latency_last;
    read_reg(LANE_ERR_ADDR, errors);
    u_ahb.write(LANE_ERR_ADDR, 32'hffff_ffff);
    steady(300, what);
    expect_lane_errors(32'h0, 32'hffff_ffff, {what, ", steady traffic"});

    // The same skews after a full reset give the same latency
    full_reset({what, ", full reset"}, latency_full);
    if (latency_restart != latency_full)
      fail($sformatf("%s: pin latency %0d after the restart, %0d after a full reset", what, latency_restart, latency_full));
    $display("%s: skews %0d %0d %0d %0d %0d %0d %0d %0d ps, LANE_ERR %h, pin latency %0d, %0d after a full reset",
             what, skew_ps[0], skew_ps[1], skew_ps[2], skew_ps[3], skew_ps[4], skew_ps[5], skew_ps[6], skew_ps[7],
             errors, latency_restart, latency_full);
  endtask

  function automatic int earliest_lane();
    int lane;
    lane = 0;
    for (int n = 1; n < 8; n++)
      if (skew_ps[n] < skew_ps[lane])
        lane = n;
    return lane;
  endfunction

  task automatic test_restart();
    int  lane;
    int  latency;
    real delay_ns;

    // Equal skews to begin with
    for (int n = 0; n < 8; n++)
      skew_target_ps[n] = 0;
    bring_up(ALIGN_EN, 1);
    steady(200, "before restarts");
    full_reset("first full reset", latency);

    // Old phase, then 12 samples later, then back
    lane = int'($urandom % 8);
    restart_round(lane, 0, 1.0, "equal skews, same phase");
    restart_round(lane, 12000, 1.0, "equal skews, 12 samples later");
    restart_round(lane, -12000, 1.0, "back to equal skews");

    // Random skews; the earliest lane comes back as the latest
    random_skews(12000);
    full_reset("random skews", latency);
    for (int round = 0; round < 3; round++) begin
      lane = earliest_lane();
      delay_ns = real'($urandom % 3000) / 1000.0;
      restart_round(lane, 12000, delay_ns,
                    $sformatf("earliest lane %0d comes back as the latest", lane));
    end

    // Released just after the lane's next marker word, which it misses
    lane = int'($urandom % 8);
    delay_ns = real'(marker_period) * core_period - LANE_RESET_MIN + 0.5;
    restart_round(lane, 0, delay_ns, "released just after a marker");

    // Old phase, reset at random points of the marker period
    for (int round = 0; round < 3; round++) begin
      lane = int'($urandom % 8);
      delay_ns = real'($urandom % 60000) / 1000.0;
      restart_round(lane, 0, delay_ns, $sformatf("same phase, %0.1f ns after a marker", delay_ns));
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=swap_idle: a set swapped while idle is in place from the first word
  // of the next record
  // ---------------------------------------------------------------------------
  // Polls STATUS after the swap request and raises record-active at the first
  // core edge after the read that shows SWAP_BUSY clear. From then on every
  // record word must carry set index. An idle swap can end before the first
  // read returns, so a read of SWAP_BUSY at 1 is not required here.
  task automatic record_after_swap(int index, string what);
    poll_swap_busy(what);
    set_record(1'b1);
    record_expected = index;
    check_enable    = 1'b1;
    gap_allowed     = 1'b0;
  endtask

  task automatic end_record(int index, string what);
    int checked_before;
    checked_before = checked;
    core_cycles(150 + int'($urandom % 150));
    set_record(1'b0);
    record_expected = -1;
    if (checked - checked_before < 100)
      fail($sformatf("%s: only %0d record words checked", what, checked - checked_before));
    if (active_set != index)
      fail($sformatf("%s: set %0d active at the record end, expected %0d", what, active_set, index));
    core_cycles(RECORD_LOW_MIN + int'($urandom % 20));
  endtask

  task automatic test_swap_idle();
    coef_set_t set;
    int        index;
    int        address;

    // Aligned after power-up, banks as they came up, output not checked
    start_stream(CORE_RESET_MIN, BUS_RESET_MIN, LANE_RESET_MIN);
    u_ahb.expect_read(ID_ADDR, ID_VALUE, 32'hffff_ffff, "ID");
    u_ahb.write(CTRL_ADDR, ALIGN_EN);
    wait_status(32'h0000_ff01, 32'h0000_ff01, 3000, "alignment before the first set");

    // First set, and the first record right after SWAP_BUSY clears
    address = 8'h15;
    set     = random_set();
    write_taps(address, set);
    write_offsets(set);
    u_ahb.write(SELECT_ADDR, 32'(address));
    select_mirror = 8'(address);
    set_count  = 0;
    index      = add_set(mirrored_set(address));
    active_set = index;
    clear_candidates();
    expect_swap_now(-1);
    u_ahb.write(CMD_ADDR, LOAD | SWAP_NOW);
    record_after_swap(index, "first set after power-up");
    end_record(index, "first record after power-up");

    // Range changed between records, by one write or two
    for (int trial = 0; trial < 6; trial++) begin
      address = ((trial + 2) << 4) | int'($urandom % 16);
      set     = random_set();
      write_taps(address, set);
      write_offsets(set);
      u_ahb.write(SELECT_ADDR, 32'(address));
      select_mirror = 8'(address);
      index = add_set(mirrored_set(address));
      offer(index);
      bus_cycles(int'($urandom % 4));
      if (trial % 2 == 0) begin
        u_ahb.write(CMD_ADDR, LOAD | SWAP_NOW);
      end else begin
        u_ahb.write(CMD_ADDR, LOAD);
        u_ahb.write(CMD_ADDR, SWAP_NOW);
      end
      record_after_swap(index, $sformatf("range %0d selected while idle", address >> 4));
      end_record(index, $sformatf("record after range %0d", address >> 4));
    end

    // SWAP_NOW with no set pending keeps SWAP_BUSY up until a set is loaded
    // and swapped
    address = 8'h93;
    set     = random_set();
    write_taps(address, set);
    u_ahb.write(CMD_ADDR, SWAP_NOW);
    u_ahb.expect_read(STATUS_ADDR, SWAP_BUSY, SWAP_BUSY | PENDING, "SWAP_NOW with no set pending");
    core_cycles(200);
    u_ahb.expect_read(STATUS_ADDR, SWAP_BUSY, SWAP_BUSY | PENDING, "SWAP_NOW still waiting for a set");
    u_ahb.write(SELECT_ADDR, 32'(address));
    select_mirror = 8'(address);
    index = add_set(mirrored_set(address));
    offer(index);
    u_ahb.write(CMD_ADDR, LOAD);
    record_after_swap(index, "set loaded after SWAP_NOW");
    end_record(index, "record after SWAP_NOW ahead of the load");

    // A set loaded during a record keeps SWAP_BUSY up until it is swapped at
    // the record end, and the next record follows the busy status
    set_record(1'b1);
    address = 8'ha6;
    set     = random_set();
    write_taps(address, set);
    write_offsets(set);
    u_ahb.write(SELECT_ADDR, 32'(address));
    select_mirror = 8'(address);
    index = add_set(mirrored_set(address));
    u_ahb.write(CMD_ADDR, LOAD);
    wait_status(PENDING, PENDING, 2000, "load during a record");
    offer(index);
    u_ahb.expect_read(STATUS_ADDR, SWAP_BUSY | PENDING, SWAP_BUSY | PENDING, "set pending during a record");
    core_cycles(100);
    if (active_set == index)
      fail("set loaded during a record swapped inside it");
    set_record(1'b0);
    record_after_swap(index, "set swapped at the record end");
    end_record(index, "record after a swap at the record end");
    steady(100, "after the idle swaps");
  endtask

  // ---------------------------------------------------------------------------
  // acq_valid from a core reset to the first applied swap
  // ---------------------------------------------------------------------------
  // Sets of the tests below, each at its own address, so that every swap
  // changes the words
  localparam int          VALID_SETS = 4;
  localparam logic [7:0]  VALID_BASE = 8'h70;
  localparam logic [31:0] STEP_CTRL  = 32'h0102_0302;

  bit valid_sets_written = 1'b0;
  int valid_next = 0;

  task automatic write_valid_sets();
    for (int i = 0; i < VALID_SETS; i++)
      write_taps(VALID_BASE + i, random_set());
    valid_sets_written = 1'b1;
  endtask

  function automatic int next_valid_address();
    valid_next = (valid_next + 1) % VALID_SETS;
    return VALID_BASE + valid_next;
  endfunction

  // Core reset whose port falls 50 ps after the given number of core edges,
  // so that the flops behind it are cleared at the third edge after that
  task automatic core_reset_after_edges(int edges, int cycles);
    mark_relock();
    core_cycles(edges);
    #0.05;
    core_rst_n = 1'b0;
    core_cycles(cycles);
    #0.05;
    core_rst_n = 1'b1;
  endtask

  // Registers, alignment, and the words followed while acq_valid is low
  task automatic restart_core(logic [31:0] ctrl, string what);
    logic [31:0] status;
    wait_core_ready();
    configure(ctrl);
    wait_status(32'h0000_ff01, 32'h0000_ff01, 3000, {what, ": alignment"});
    u_ahb.write(LANE_ERR_ADDR, 32'hffff_ffff);
    read_reg(STATUS_ADDR, status);
    if ((status & (SWAP_BUSY | PENDING)) != 0)
      fail($sformatf("%s: STATUS %h after a core reset, expected no set pending and SWAP_BUSY clear", what, status));
    core_cycles(20);
    if (active_set >= 0 && !word_tracked)
      fail($sformatf("%s: output words of set %0d not found after alignment", what, active_set));
  endtask

  // Bring-up order of the interface with a set of the host's own: taps,
  // SET_SELECT and OFFSET, then LOAD and SWAP_NOW in one write or two, then
  // STATUS until SWAP_BUSY is 0
  task automatic host_start(string what, bit two_writes, output int index);
    int address;
    address = next_valid_address();
    write_offsets(random_set());
    u_ahb.write(SELECT_ADDR, 32'(address));
    select_mirror = 8'(address);
    index = add_set(mirrored_set(address));
    offer(index);
    expect_swap_now(index);
    if (two_writes) begin
      u_ahb.write(CMD_ADDR, LOAD);
      u_ahb.write(CMD_ADDR, SWAP_NOW);
    end else begin
      u_ahb.write(CMD_ADDR, LOAD | SWAP_NOW);
    end
    poll_swap_busy(what);
    if (active_set != index)
      fail($sformatf("%s: set %0d active after the swap, expected %0d", what, active_set, index));
  endtask

  // Next set loaded during a record, left pending for the record end
  task automatic load_for_record_end(string what, output int index);
    int address;
    address = next_valid_address();
    u_ahb.write(SELECT_ADDR, 32'(address));
    select_mirror = 8'(address);
    index = add_set(mirrored_set(address));
    u_ahb.write(CMD_ADDR, LOAD);
    wait_status(PENDING, PENDING, 2000, what);
    offer(index);
    expect_swap_at_fall(index);
  endtask

  task automatic expect_rises(int expected, string what);
    if (valid_rises != expected)
      fail($sformatf("%s: acq_valid rose %0d times after core resets, expected %0d", what, valid_rises, expected));
  endtask

  // acq_valid held at 0 since the count of rises was taken, then raised by
  // a host start, and traffic with it at 1
  task automatic rise_by_host(int rises, string what);
    int index;
    expect_rises(rises, {what, ", before the swap"});
    host_start(what, 1'b0, index);
    expect_rises(rises + 1, what);
    gap_allowed = 1'b0;
    steady(200, {"after ", what});
  endtask

  // Every test below starts after power-up or after the core reset between
  // tests, and needs the words of the active set to be known
  task automatic valid_begin(string what);
    int index;
    if (!stream_ready) begin
      start_stream(CORE_RESET_MIN, BUS_RESET_MIN, LANE_RESET_MIN);
      u_ahb.expect_read(ID_ADDR, ID_VALUE, 32'hffff_ffff, "ID");
    end
    if (!valid_sets_written)
      write_valid_sets();
    check_enable = 1'b1;
    gap_allowed  = 1'b1;
    dark_track   = 1'b1;
    restart_core(ALIGN_EN, what);
    if (active_set < 0) begin
      host_start({what, ": first set"}, 1'b0, index);
      core_reset_after_edges(1, int'(CORE_RESET_MIN));
      restart_core(ALIGN_EN, what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=valid_power_up: low from power-up, raised at F+9 of the first swap
  // ---------------------------------------------------------------------------
  task automatic test_valid_power_up();
    int index;
    start_stream(CORE_RESET_MIN, BUS_RESET_MIN, LANE_RESET_MIN);
    u_ahb.expect_read(ID_ADDR, ID_VALUE, 32'hffff_ffff, "ID");
    if (valid_state != VALID_LOW)
      fail("power-up: the core reset was not seen");

    // Aligned with the banks as they came up, while the sets are written
    u_ahb.write(CTRL_ADDR, ALIGN_EN);
    wait_status(32'h0000_ff01, 32'h0000_ff01, 3000, "alignment after power-up");
    write_valid_sets();
    u_ahb.expect_read(STATUS_ADDR, 32'h0, SWAP_BUSY | PENDING, "no set pending after power-up");

    // The offsets are written as in the bring-up order, since the testbench's
    // mirror of them starts unknown when every variable powers up random.
    write_offsets(random_set());

    // First set swapped at a record end, whose edges the testbench sees
    check_enable = 1'b1;
    dark_track   = 1'b1;
    set_count    = 0;
    active_set   = -1;
    clear_candidates();
    set_record(1'b1);
    load_for_record_end("first set after power-up", index);
    core_cycles(20);
    set_record(1'b0);
    core_cycles(30);
    expect_rises(1, "first swap after power-up");
    if (active_set != index)
      fail($sformatf("first swap after power-up: set %0d active, expected %0d", active_set, index));
    u_ahb.expect_read(STATUS_ADDR, 32'h0, SWAP_BUSY | PENDING, "first swap after power-up done");

    gap_allowed = 1'b0;
    valid_state = VALID_HIGH;
    steady(300, "after the first swap");
    valid_state = VALID_FREE;
  endtask

  // ---------------------------------------------------------------------------
  // test=valid_record_armed: bring-up after core resets, record armed as soon
  // as SWAP_BUSY reads 0
  // ---------------------------------------------------------------------------
  task automatic test_valid_record_armed();
    int index;
    int rises;
    valid_begin("record armed at SWAP_BUSY clear");
    rises = valid_rises;
    for (int round = 0; round < 6; round++) begin
      if (round > 0) begin
        gap_allowed = 1'b1;
        #(real'($urandom % 4000) / 1000.0);
        pulse_core_reset(CORE_RESET_MIN + real'($urandom % 20));
        restart_core(ALIGN_EN, $sformatf("record armed, round %0d", round));
      end
      core_cycles(int'($urandom % 8));
      bus_cycles(int'($urandom % 4));
      host_start($sformatf("record armed, round %0d", round), round % 2 == 1, index);
      set_record(1'b1);
      record_expected = index;
      gap_allowed     = 1'b0;
      end_record(index, $sformatf("record armed, round %0d", round));
      expect_rises(rises + round + 1, $sformatf("record armed, round %0d", round));
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=valid_cancel: a swap cancelled at the banks leaves acq_valid low
  // ---------------------------------------------------------------------------
  task automatic test_valid_cancel();
    int          index;
    int          old_set;
    int          rises;
    int          cancels;
    int          swaps;
    valid_begin("cancelled swap");
    rises   = valid_rises;
    cancels = cancels_at_fall;
    swaps   = swaps_at_fall;
    old_set = active_set;
    set_record(1'b1);
    load_for_record_end("cancelled swap", index);

    // One low sample: the record is sampled again at F+1
    for (int trial = 1; trial <= 2; trial++) begin
      core_cycles(20 + int'($urandom % 20));
      set_record(1'b0);
      set_record(1'b1);
      core_cycles(60);
      if (cancels_at_fall != cancels + trial || swaps_at_fall != swaps)
        fail($sformatf("cancelled swap %0d: %0d cancels and %0d swaps at record ends", trial,
                       cancels_at_fall - cancels, swaps_at_fall - swaps));
      u_ahb.expect_read(STATUS_ADDR, SWAP_BUSY | PENDING, SWAP_BUSY | PENDING, "set still pending after a cancelled swap");
      if (active_set != old_set)
        fail($sformatf("cancelled swap %0d: set %0d reached acq_data", trial, active_set));
    end
    expect_rises(rises, "cancelled swaps");

    // The record ends for good, and the set pending since is applied
    core_cycles(30);
    set_record(1'b0);
    core_cycles(30);
    expect_rises(rises + 1, "swap after the cancelled ones");
    if (active_set != index)
      fail($sformatf("swap after the cancelled ones: set %0d active, expected %0d", active_set, index));
    u_ahb.expect_read(STATUS_ADDR, 32'h0, SWAP_BUSY | PENDING, "swap after the cancelled ones done");
    gap_allowed = 1'b0;
    steady(200, "after the cancelled swaps");

    // Two low samples apply the swap, which then lands inside the record
    gap_allowed = 1'b1;
    pulse_core_reset(CORE_RESET_MIN);
    restart_core(ALIGN_EN, "swap at two low samples");
    set_record(1'b1);
    load_for_record_end("swap at two low samples", index);
    core_cycles(20);
    record_check = 1'b0;
    set_record(1'b0);
    core_cycles(1);
    set_record(1'b1);
    core_cycles(30);
    record_check = 1'b1;
    expect_rises(rises + 2, "swap at two low samples");
    if (active_set != index)
      fail($sformatf("swap at two low samples: set %0d active, expected %0d", active_set, index));
    set_record(1'b0);
    steady(100, "after the swap at two low samples");
  endtask

  // ---------------------------------------------------------------------------
  // test=valid_reset_record: core reset in mid-record
  // ---------------------------------------------------------------------------
  task automatic test_valid_reset_record();
    int          index;
    int          rises;
    logic [31:0] value;
    valid_begin("core reset in a record");
    host_start("core reset in a record, first set", 1'b0, index);
    gap_allowed = 1'b0;
    set_record(1'b1);
    core_cycles(100 + int'($urandom % 100));

    // The record goes on through the reset and after it
    gap_allowed = 1'b1;
    rises = valid_rises;
    #(real'($urandom % 1000) / 1000.0);
    pulse_core_reset(CORE_RESET_MIN + real'($urandom % 20));
    restart_core(ALIGN_EN, "core reset in a record");
    core_cycles(200);

    // Its end finds no set pending, so nothing is swapped
    set_record(1'b0);
    core_cycles(100);
    read_reg(STATUS_ADDR, value);
    if ((value & (SWAP_BUSY | PENDING)) != 0)
      fail($sformatf("record end after a core reset: STATUS %h", value));
    rise_by_host(rises, "swap after a core reset in a record");
  endtask

  // ---------------------------------------------------------------------------
  // test=valid_reset_settling: core reset in each settling cycle of a swap
  // ---------------------------------------------------------------------------
  // The record falls at F and the reset port 50 ps after edge F+k-3, so
  // that the core flops are cleared at edge F+k. The banks take the set at
  // F+4, so from k = 4 on it is active after the reset. At k = 10 acq_valid
  // is 1 for the one word launched at F+9.
  task automatic test_valid_reset_settling();
    int index;
    int rises;
    valid_begin("core reset in a swap's settling");
    for (int k = 4; k <= 10; k++) begin
      gap_allowed = 1'b1;
      if (k > 4) begin
        pulse_core_reset(CORE_RESET_MIN);
        restart_core(ALIGN_EN, $sformatf("reset at F+%0d", k));
      end
      rises = valid_rises;
      set_record(1'b1);
      load_for_record_end($sformatf("reset at F+%0d", k), index);
      core_cycles(20 + int'($urandom % 10));
      set_record(1'b0);
      core_reset_after_edges(k - 2, int'(CORE_RESET_MIN) + int'($urandom % 8));
      expect_rises(rises + (k == 10 ? 1 : 0), $sformatf("reset at F+%0d", k));

      restart_core(ALIGN_EN, $sformatf("reset at F+%0d", k));
      if (active_set != index)
        fail($sformatf("reset at F+%0d: set %0d active after the reset, expected %0d", k, active_set, index));
      core_cycles(100);
      rise_by_host(rises + (k == 10 ? 1 : 0), $sformatf("swap after the reset at F+%0d", k));
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=valid_host_reset: hresetn alone leaves acq_valid as it is
  // ---------------------------------------------------------------------------
  task automatic test_valid_host_reset();
    int index;
    int rises;
    valid_begin("host reset");

    // acq_valid at 1
    host_start("host reset, valid", 1'b0, index);
    gap_allowed = 1'b0;
    valid_state = VALID_HIGH;
    steady(100, "before host resets");
    pulse_bus_reset(BUS_RESET_MIN);
    bus_cycles(8);
    u_ahb.expect_read(CTRL_ADDR, ALIGN_EN, 32'hffff_ffff, "CTRL kept over a host reset");
    #(real'($urandom % 4000) / 1000.0);
    pulse_bus_reset(200.0);
    steady(300, "after host resets with acq_valid at 1");
    valid_state = VALID_FREE;

    // acq_valid at 0 after a core reset
    gap_allowed = 1'b1;
    pulse_core_reset(CORE_RESET_MIN);
    restart_core(ALIGN_EN, "host reset, no valid");
    rises = valid_rises;
    pulse_bus_reset(BUS_RESET_MIN);
    bus_cycles(8);
    #(real'($urandom % 4000) / 1000.0);
    pulse_bus_reset(200.0);
    bus_cycles(8);
    u_ahb.expect_read(CTRL_ADDR, ALIGN_EN, 32'hffff_ffff, "CTRL kept over host resets");
    core_cycles(500);
    rise_by_host(rises, "swap after host resets with acq_valid at 0");
  endtask

  // ---------------------------------------------------------------------------
  // test=valid_estimator: estimator swap after a host start
  // ---------------------------------------------------------------------------
  task automatic test_valid_estimator();
    coef_set_t   old_set;
    coef_set_t   new_set;
    int          index;
    int          steps;
    int          swaps;
    valid_begin("estimator after a host start");
    host_start("estimator after a host start", 1'b0, index);
    old_set = sets[index];
    gap_allowed = 1'b0;
    valid_state = VALID_HIGH;

    // One block and one step inside a record
    set_record(1'b1);
    u_ahb.write(EST_CTRL_ADDR, STEP_CTRL);
    u_ahb.write(CTRL_ADDR, ALIGN_EN | EST_EN);
    wait_steps(1, 4000, steps);
    if (steps != 1)
      fail($sformatf("estimator after a host start took %0d steps, expected 1", steps));
    wait_status(32'h6, 32'h6, 2000, "estimator step pending");
    read_set(select_mirror, new_set);
    check_step(old_set, new_set, 2, 1, 3);
    for (int p = 0; p < 8; p++) begin
      sram_mirror[p][select_mirror] = new_set.taps[p];
      offset_mirror[p]              = new_set.offsets[p];
    end
    index = add_set(new_set);
    offer(index);
    expect_swap_at_fall(index);

    // Swapped at the record end, with acq_valid held
    swaps = swaps_at_fall;
    core_cycles(20);
    set_record(1'b0);
    core_cycles(30);
    if (swaps_at_fall != swaps + 1 || active_set != index)
      fail($sformatf("estimator's set %0d not swapped at the record end (set %0d active)", index, active_set));
    u_ahb.expect_read(STATUS_ADDR, 32'h0, 32'h4, "EST_BUSY clear once the step's set is swapped");
    u_ahb.write(CTRL_ADDR, ALIGN_EN);
    steady(100, "after the estimator's swap");
    valid_state = VALID_FREE;
  endtask

  // ---------------------------------------------------------------------------
  // test=valid_swap_now_alone: SWAP_NOW with the estimator enabled waits for
  // a host load
  // ---------------------------------------------------------------------------
  task automatic read_pairs(output logic [63:0] words [8]);
    logic [31:0] half;
    for (int i = 0; i < 8; i++) begin
      u_ahb.read(BLOCK_ADDR | 16'((i / 4) << 11) | 16'((i % 4) << 3), half);
      words[i][31:0] = half;
      u_ahb.read(BLOCK_ADDR | 16'((i / 4) << 11) | 16'((i % 4) << 3) | 16'h4, half);
      words[i][63:32] = half;
    end
  endtask

  task automatic test_valid_swap_now_alone();
    logic [63:0] first_words [8];
    logic [63:0] later_words [8];
    int          index;
    int          address;
    int          rises;
    int          steps;
    valid_begin("SWAP_NOW alone");
    read_pairs(first_words);

    // Only SWAP_NOW after the core reset
    rises = valid_rises;
    u_ahb.write(EST_CTRL_ADDR, STEP_CTRL);
    u_ahb.write(CTRL_ADDR, ALIGN_EN | EST_EN);
    u_ahb.write(CMD_ADDR, SWAP_NOW);
    u_ahb.expect_read(STATUS_ADDR, SWAP_BUSY, SWAP_BUSY | PENDING | 32'h4, "SWAP_NOW alone, at once");
    core_cycles(2000);
    u_ahb.expect_read(STATUS_ADDR, SWAP_BUSY, SWAP_BUSY | PENDING | 32'h4, "SWAP_NOW alone, 2 us later");
    u_ahb.expect_read(EST_STATUS_ADDR, 32'h0, 32'hffff_ffff, "no step after SWAP_NOW alone");
    read_pairs(later_words);
    for (int i = 0; i < 8; i++)
      if (later_words[i] !== first_words[i])
        fail($sformatf("SWAP_NOW alone: block %0d word %0d changed from %h to %h", i / 4, i % 4, first_words[i], later_words[i]));
    expect_rises(rises, "SWAP_NOW alone");

    // A host load is swapped at once and starts the estimator
    address = next_valid_address();
    u_ahb.write(SELECT_ADDR, 32'(address));
    select_mirror = 8'(address);
    index = add_set(mirrored_set(address));
    offer(index);
    expect_swap_now(index);
    u_ahb.write(CMD_ADDR, LOAD);
    poll_swap_busy("host load after SWAP_NOW alone");
    expect_rises(rises + 1, "host load after SWAP_NOW alone");
    if (active_set != index)
      fail($sformatf("host load after SWAP_NOW alone: set %0d active, expected %0d", active_set, index));
    gap_allowed = 1'b0;
    wait_steps(1, 4000, steps);
    if (steps != 1)
      fail($sformatf("estimator took %0d steps after the host load, expected 1", steps));
    u_ahb.expect_read(STATUS_ADDR, 32'h6, 32'h6, "estimator's set pending after the host load");
    read_pairs(later_words);
    if (later_words[0] === first_words[0] && later_words[1] === first_words[1])
      fail("host load after SWAP_NOW alone: block 0 not captured");
    u_ahb.write(CTRL_ADDR, ALIGN_EN);
    steady(100, "after the host load");
  endtask

  // ---------------------------------------------------------------------------
  // Tests after the first in a run
  // ---------------------------------------------------------------------------
  // Each starts after a core reset, with the banks and SRAMs as the last
  // test left them
  task automatic next_test();
    set_record(1'b0);
    record_expected = -1;
    record_check    = 1'b1;
    window_open     = 1'b0;
    dark_track      = 1'b0;
    gap_allowed     = 1'b1;
    core_cycles(RECORD_LOW_MIN);
    pulse_core_reset(CORE_RESET_MIN);
    wait_core_ready();
    check_enable = 1'b0;
    clear_candidates();
  endtask

  // ---------------------------------------------------------------------------
  // test=golden: the reference model's vectors
  // ---------------------------------------------------------------------------
  task automatic test_golden();
    logic [127:0] coef_lines   [8];
    logic [15:0]  offset_lines [8];
    coef_set_t    set;
    int           checked_before;
    $readmemh("tests/cases/fir_golden/coef.mem", coef_lines);
    $readmemh("tests/cases/fir_golden/offsets.mem", offset_lines);
    $readmemh("tests/cases/fir_golden/input.mem", golden_input);
    $readmemh("tests/cases/fir_golden/expected.mem", golden_expected, 0, GOLDEN_VECTORS - 3);
    for (int p = 0; p < 8; p++) begin
      set.taps[p]    = coef_lines[p];
      set.offsets[p] = offset_lines[p];
      if ($isunknown(coef_lines[p]) || $isunknown(offset_lines[p]))
        fail("golden coefficients not read");
    end
    if ($isunknown(golden_input[GOLDEN_VECTORS - 1]) || $isunknown(golden_expected[GOLDEN_VECTORS - 3]))
      fail("golden vectors not read");
    golden_mode = 1'b1;
    sets[0] = set;
    bring_up(ALIGN_EN, 0);
    checked_before = checked;
    steady(1200, "golden vectors");
    if (checked - checked_before < GOLDEN_VECTORS + 100)
      fail("golden run checked less than one period of the vectors");
  endtask

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------
  task automatic finish_bench();
    $display("checked %0d vectors, %0d locks, %0d swaps, pin latency %0d to %0d vectors",
             checked, relocks, swaps_seen, latency_min, latency_max);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d failures)", first_failure, failures);
      $error("bench failed");
    end
    $finish;
  endtask

  initial begin
    #150000;
    fail("watchdog: the run did not finish in 150 us");
    finish_bench();
  end

  task automatic run_test(string name);
    int failures_before;
    failures_before = failures;
    shown = 0;
    $display("[%0t] test %s", $realtime, name);
    case (name)
      "workload":             test_workload();
      "deskew":               test_deskew();
      "resets":               test_resets();
      "reset_min":            test_reset_min();
      "ahb":                  test_ahb();
      "swap":                 test_swap();
      "estimator":            test_estimator();
      "lane_errors":          test_lane_errors();
      "golden":               test_golden();
      "restart":              test_restart();
      "swap_idle":            test_swap_idle();
      "valid_power_up":       test_valid_power_up();
      "valid_record_armed":   test_valid_record_armed();
      "valid_cancel":         test_valid_cancel();
      "valid_reset_record":   test_valid_reset_record();
      "valid_reset_settling": test_valid_reset_settling();
      "valid_host_reset":     test_valid_host_reset();
      "valid_estimator":      test_valid_estimator();
      "valid_swap_now_alone": test_valid_swap_now_alone();
      default:                fail($sformatf("unknown test %s", name));
    endcase
    $display("[%0t] test %s: %0d failures", $realtime, name, failures - failures_before);
  endtask

  // +test takes one name or several, separated by commas
  initial begin
    int    first;
    string name;
    #0.002;
    random_skews(12000);
    select_mirror = 8'h0;
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name.getc(i) == ",") begin
        name = test_name.substr(first, i - 1);
        if (first > 0)
          next_test();
        run_test(name);
        first = i + 1;
      end
    end
    if (checked == 0)
      fail("no output vector was checked");
    finish_bench();
  end

endmodule
