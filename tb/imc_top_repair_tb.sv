// ---------------------------------------------------------------------------
// imc_top_repair_tb.sv
// Estimator sweeps and the top at six taps
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module imc_top_repair_tb #(
  parameter int TAPS = 8
);

  import imc_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [15:0] CTRL_ADDR       = 16'h0004;
  localparam logic [15:0] STATUS_ADDR     = 16'h0008;
  localparam logic [15:0] LANE_ERR_ADDR   = 16'h000C;
  localparam logic [15:0] SELECT_ADDR     = 16'h0014;
  localparam logic [15:0] CMD_ADDR        = 16'h0018;
  localparam logic [15:0] EST_CTRL_ADDR   = 16'h001C;
  localparam logic [15:0] EST_STATUS_ADDR = 16'h0020;
  localparam logic [15:0] OFFSET_ADDR     = 16'h0040;
  localparam logic [15:0] BLOCK_ADDR      = 16'h4000;
  localparam logic [15:0] COEF_ADDR       = 16'h8000;

  localparam logic [31:0] ALIGN_EN = 32'h1;
  localparam logic [31:0] EST_EN   = 32'h2;
  localparam logic [31:0] LOAD     = 32'h1;
  localparam logic [31:0] SWAP_NOW = 32'h2;

  localparam logic [31:0] PENDING   = 32'h2;
  localparam logic [31:0] EST_BUSY  = 32'h4;
  localparam logic [31:0] SWAP_BUSY = 32'h8;

  // ---------------------------------------------------------------------------
  // Trial settings
  // ---------------------------------------------------------------------------
  // DECIM 2 in each. The block trials take non-zero steps, so a stepped set
  // differs from the unstepped one at least in OFFSET[5].
  localparam logic [31:0] EST_CTRL_BLOCK  = 32'h0102_0302;
  localparam int          OFF_STEP        = int'(EST_CTRL_BLOCK[11:8]);
  localparam int          GAIN_STEP       = int'(EST_CTRL_BLOCK[19:16]);
  localparam int          TIME_STEP       = int'(EST_CTRL_BLOCK[27:24]);
  localparam logic [31:0] EST_CTRL_BUSY   = 32'h0000_0302;
  localparam logic [31:0] EST_CTRL_CANCEL = 32'h0001_0302;

  // DECIM 4, lowered to DECIM 2 inside the block
  localparam logic [31:0] EST_CTRL_PAIR  = 32'h0000_0304;
  localparam logic [31:0] EST_CTRL_SHORT = 32'h0000_0302;

  localparam int HOME        = 1;
  localparam int SWEEP_PHASE = 5;
  localparam int GAIN_TAP    = TAPS / 2;
  localparam int RECORD_LOW  = 20;
  localparam int FALL_BASE   = 48;

  // Kinds of host write
  localparam int KIND_NONE      = 0;
  localparam int KIND_LOAD      = 1;
  localparam int KIND_LOAD_SWAP = 2;
  localparam int KIND_TWO_LOADS = 3;
  localparam int KIND_EST_OFF   = 4;
  localparam int KIND_OFFSET    = 5;
  localparam int KIND_SELECT    = 6;
  localparam int KIND_COMMIT    = 7;
  localparam int KIND_DECIM     = 8;

  // Trial outcomes
  localparam int OUT_INVALID   = -1;
  localparam int OUT_DISCARDED = 0;
  localparam int OUT_STEPPED   = 1;
  localparam int OUT_CANCELLED = 2;
  localparam int OUT_BEFORE    = 3;
  localparam int OUT_AFTER     = 4;

  // Sweeps, in core cycles from the record fall to the write's address phase
  localparam int BLOCK_LOW   = 200;
  localparam int BLOCK_HIGH  = 330;
  localparam int BLOCK_SPAN  = 10;
  localparam int BLOCK_LATE  = 20;
  localparam int BUSY_FIRST  = -18;
  localparam int BUSY_SPAN   = 17;
  localparam int CANCEL_LOW  = 200;
  localparam int CANCEL_HIGH = 350;
  localparam int CANCEL_SPAN = 10;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  // hclk is exactly four core cycles at a fixed phase, so a host write
  // reaches the register file at a fixed core edge after its address phase
  localparam real CORE_PERIOD = 1.0;
  localparam real BUS_PERIOD  = 4.0;
  localparam real BUS_PHASE   = 0.2;

  logic       core_clk   = 1'b0;
  logic       hclk       = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       hresetn    = 1'b0;
  logic [7:0] rx_rst_n   = 8'h00;

  string test_name = "block_end";
  int    seed      = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stream_seed = seed;
    vector_ps   = longint'(CORE_PERIOD * 1000.0);
  end

  initial begin
    #0.001;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(0.001 + BUS_PHASE);
    forever #(BUS_PERIOD / 2.0) hclk = ~hclk;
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
  imc_top #(
    .TAPS (TAPS)
  ) dut (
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
  // Bench mirror of the selected entries and the offset registers
  // ---------------------------------------------------------------------------
  logic [127:0] entry_mirror  [8];
  logic [15:0]  offset_mirror [8];

  // ---------------------------------------------------------------------------
  // Small steps
  // ---------------------------------------------------------------------------
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Inputs change 50 ps after the edge, so no edge samples them twice
  task automatic set_record(bit value);
    @(posedge core_clk);
    #0.05;
    acq_record_active = value;
  endtask

  function automatic logic [15:0] coef_address(int phase, int word);
    return COEF_ADDR | 16'(phase << 12) | 16'(HOME << 4) | 16'(word << 2);
  endfunction

  function automatic logic [15:0] block_address(int block, int word);
    return BLOCK_ADDR | 16'(block << 11) | 16'(word << 3);
  endfunction

  function automatic coef_set_t mirrored_set();
    coef_set_t set;
    for (int p = 0; p < 8; p++) begin
      set.taps[p]    = entry_mirror[p];
      set.offsets[p] = offset_mirror[p];
    end
    return set;
  endfunction

  function automatic int tap_value(logic [127:0] word, int k);
    return int'($signed(word[16*k +: 16]));
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_NONE:      return "no write";
      KIND_LOAD:      return "LOAD";
      KIND_LOAD_SWAP: return "LOAD with SWAP_NOW";
      KIND_TWO_LOADS: return "two LOAD writes";
      KIND_EST_OFF:   return "EST_EN clear";
      KIND_OFFSET:    return "OFFSET[5] write";
      KIND_SELECT:    return "SET_SELECT write";
      KIND_DECIM:     return "EST_CTRL write";
      default:        return "COEF commit";
    endcase
  endfunction

  function automatic string outcome_letter(int outcome);
    case (outcome)
      OUT_DISCARDED: return "D";
      OUT_STEPPED:   return "S";
      OUT_CANCELLED: return "C";
      OUT_BEFORE:    return "B";
      OUT_AFTER:     return "A";
      default:       return "?";
    endcase
  endfunction

  task automatic read_reg(logic [15:0] addr, output logic [31:0] value);
    u_ahb.read(addr, value);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit_ns, string what);
    logic [31:0] status;
    real         start;
    start = $realtime;
    forever begin
      read_reg(STATUS_ADDR, status);
      if ((status & mask) == value)
        break;
      if ($realtime - start > real'(limit_ns)) begin
        fail($sformatf("%s: STATUS %h never reached %h under mask %h", what, status, value, mask));
        break;
      end
    end
  endtask

  task automatic wait_steps(int target, string what);
    logic [31:0] value;
    real         start;
    start = $realtime;
    forever begin
      read_reg(EST_STATUS_ADDR, value);
      if (int'(value[15:0]) >= target)
        break;
      if ($realtime - start > 4000.0) begin
        fail($sformatf("%s: EST_STATUS %h, STEPS never reached %0d", what, value, target));
        break;
      end
    end
  endtask

  // Entries of every phase at HOME and the offset registers
  task automatic read_registers();
    logic [31:0] value;
    for (int p = 0; p < 8; p++) begin
      for (int w = 0; w < 4; w++) begin
        read_reg(coef_address(p, w), value);
        entry_mirror[p][32*w +: 32] = value;
      end
      read_reg(OFFSET_ADDR + 16'(4 * p), value);
      offset_mirror[p] = value[15:0];
    end
  endtask

  // Lane sources running, resets released. Lane 2 runs at three times the
  // gain and lane 5 with an offset, so the step's signs for these phases
  // never vanish.
  task automatic start_stream();
    amplitude       = 600;
    lane_gain_q8[2] = 768;
    lane_offset[5]  = 150;
    skew_target_ps  = '{0, 5000, 12000, 3000, 8000, 1000, 10000, 6000};
    for (int n = 0; n < 8; n++)
      skew_ps[n] = skew_target_ps[n];
    stream_ready = 1'b1;
    #50;
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    rx_rst_n   = 8'hff;
    repeat (4) @(posedge hclk);
  endtask

  // ---------------------------------------------------------------------------
  // Bring-up: unity set at HOME, lanes aligned, estimator running in a record
  // ---------------------------------------------------------------------------
  task automatic bring_up(logic [31:0] est_ctrl);
    logic [31:0] status;
    real         start;
    int          relocks_before;

    start_stream();

    for (int p = 0; p < 8; p++) begin
      entry_mirror[p]                    = '0;
      entry_mirror[p][16*GAIN_TAP +: 16] = 16'sd16384;
      offset_mirror[p]                   = '0;
      for (int w = 0; w < 4; w++)
        u_ahb.write(coef_address(p, w), entry_mirror[p][32*w +: 32]);
      u_ahb.write(OFFSET_ADDR + 16'(4 * p), 32'h0);
    end
    u_ahb.write(SELECT_ADDR, 32'(HOME));
    set_count  = 0;
    active_set = add_set(mirrored_set());

    // Load and swap with no record, as the bring-up order gives
    expect_swap_now(-1);
    u_ahb.write(CMD_ADDR, LOAD | SWAP_NOW);
    start = $realtime;
    forever begin
      read_reg(STATUS_ADDR, status);
      if ((status & (PENDING | SWAP_BUSY)) == 0)
        break;
      if ($realtime - start > 3000.0) begin
        fail($sformatf("bring-up: STATUS %h, the first set was never swapped", status));
        break;
      end
    end
    swap_busy_clear("bring-up");
    check_enable = 1'b1;
    gap_allowed  = 1'b1;

    relocks_before = relocks;
    u_ahb.write(CTRL_ADDR, ALIGN_EN);
    wait_status(32'h0000_ff01, 32'h0000_ff01, 3000, "alignment");
    start = $realtime;
    while (relocks == relocks_before && $realtime - start < 3000.0)
      core_cycles(4);
    if (relocks == relocks_before)
      fail("no valid output after alignment");
    core_cycles(4);
    u_ahb.write(LANE_ERR_ADDR, 32'hffff_ffff);
    gap_allowed = 1'b0;

    // First block and step inside a record, which keeps its set pending
    u_ahb.write(EST_CTRL_ADDR, est_ctrl);
    set_record(1'b1);
    u_ahb.write(CTRL_ADDR, ALIGN_EN | EST_EN);
    wait_steps(1, "first step");
    wait_status(PENDING, PENDING, 2000, "first step's set");
  endtask

  // ---------------------------------------------------------------------------
  // Record fall and host write at a chosen distance
  // ---------------------------------------------------------------------------
  // The fall and the write's address phase are both counted from one hclk
  // edge. Since hclk is four core cycles, distance + 1 moves the write one
  // core edge later against the fall, and so against every event that the
  // fall starts (swap, block, step).
  logic [127:0] commit_entry;
  logic [15:0]  host_offset;
  logic [31:0]  trial_status;
  bit           status_after_write = 1'b0;
  real          fall_time;

  task automatic host_write(int kind);
    case (kind)
      KIND_LOAD:      u_ahb.write(CMD_ADDR, LOAD);
      KIND_LOAD_SWAP: u_ahb.write(CMD_ADDR, LOAD | SWAP_NOW);
      KIND_TWO_LOADS: begin
        u_ahb.write(CMD_ADDR, LOAD);
        u_ahb.write(CMD_ADDR, LOAD);
      end
      KIND_EST_OFF:   u_ahb.write(CTRL_ADDR, ALIGN_EN);
      KIND_OFFSET:    u_ahb.write(OFFSET_ADDR + 16'(4 * SWEEP_PHASE), {16'h0, host_offset});
      KIND_SELECT:    u_ahb.write(SELECT_ADDR, 32'(HOME));
      KIND_COMMIT:    u_ahb.write(coef_address(SWEEP_PHASE, 3), commit_entry[127:96]);
      KIND_DECIM:     u_ahb.write(EST_CTRL_ADDR, EST_CTRL_SHORT);
      default:        ;
    endcase
  endtask

  task automatic fall_and_write(int distance, int kind);
    int  shift;
    int  lead;
    real hclk_edge;
    shift = ((-distance) % 4 + 4) % 4;
    lead  = (distance + shift) / 4 + FALL_BASE / 4;
    @(posedge hclk);
    hclk_edge = $realtime;
    fork
      begin
        repeat (FALL_BASE + shift) @(posedge core_clk);
        #0.05;
        acq_record_active = 1'b0;
        fall_time = $realtime;
        core_cycles(RECORD_LOW);
        #0.05;
        acq_record_active = 1'b1;
      end
      begin
        #(hclk_edge + 4.0 * real'(lead) - 2.0 - $realtime);
        host_write(kind);
        if (status_after_write) begin
          core_cycles(30);
          read_reg(STATUS_ADDR, trial_status);
        end
      end
    join
  endtask

  // Ends the record for RECORD_LOW cycles, so a pending set is swapped
  task automatic record_gap();
    set_record(1'b0);
    core_cycles(RECORD_LOW);
    set_record(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Block SRAM filled last
  // ---------------------------------------------------------------------------
  // Word 2 of pair 63 holds phases 0 to 3 of the block's last vector. The
  // output vector that it matches tells how recent each block is.
  function automatic logic [63:0] low_phases(int m);
    logic [63:0] word;
    logic [16:0] one;
    for (int p = 0; p < 4; p++) begin
      one = filter_output(sets[active_set], m, p);
      word[16*p +: 16] = one[15:0];
    end
    return word;
  endfunction

  task automatic newest_block(output int block, output int last_vector [2]);
    logic [31:0] low_half;
    logic [31:0] high_half;
    logic        error;
    logic [63:0] word;
    int          now_vector;
    now_vector = int'(($realtime * 1000.0 - real'(origin_ps)) / real'(vector_ps));
    for (int b = 0; b < 2; b++) begin
      u_ahb.access(1'b0, block_address(b, 63 * 4 + 2), 32'h0, low_half, error);
      u_ahb.access(1'b0, block_address(b, 63 * 4 + 2) | 16'h4, 32'h0, high_half, error);
      word = {high_half, low_half};
      last_vector[b] = -1;
      for (int m = now_vector; m > now_vector - 6000 && m > 0; m--) begin
        if (low_phases(m) === word) begin
          last_vector[b] = m;
          break;
        end
      end
    end
    block = (last_vector[1] > last_vector[0]) ? 1 : 0;
    if (last_vector[0] < 0 && last_vector[1] < 0)
      fail("neither block SRAM holds a recent output vector in pair 63");
  endtask

  // ---------------------------------------------------------------------------
  // test=block_end: host requests swept across the end of a block
  // ---------------------------------------------------------------------------
  localparam int OFFSET_PHASE    = 5;
  localparam int GAIN_PHASE      = 2;

  int last_block;

  // Step's load request while a load runs
  int step_restarts = 0;

  always @(negedge core_clk)
    if (dut.u_estimator.load_step === 1'b1 && dut.u_loader.loading === 1'b1)
      step_restarts++;

  function automatic bit within_step(int change, int size);
    return change == 0 || change == size || change == -size;
  endfunction

  // Lane 5's offset and lane 2's gain fix two signs of every step, so
  // OFFSET[5] and phase 2's gain tap always go down. The timing taps move
  // in opposite directions.
  function automatic void check_block_step(string what, coef_set_t unstepped, coef_set_t stepped);
    int change;
    int early;
    int late;
    for (int p = 0; p < 8; p++) begin
      change = int'($signed(stepped.offsets[p])) - int'($signed(unstepped.offsets[p]));
      if ((p == OFFSET_PHASE) ? change != -OFF_STEP : !within_step(change, OFF_STEP))
        fail($sformatf("%s: step moved OFFSET[%0d] by %0d", what, p, change));
      for (int k = 0; k < TAPS; k++) begin
        change = tap_value(stepped.taps[p], k) - tap_value(unstepped.taps[p], k);
        if (k == GAIN_TAP) begin
          if ((p == GAIN_PHASE) ? change != -GAIN_STEP : !within_step(change, GAIN_STEP))
            fail($sformatf("%s: step moved gain tap %0d of phase %0d by %0d", what, k, p, change));
        end else if (k == GAIN_TAP - 1 || k == GAIN_TAP + 1) begin
          if (!within_step(change, TIME_STEP))
            fail($sformatf("%s: step moved timing tap %0d of phase %0d by %0d", what, k, p, change));
        end else if (change != 0) begin
          fail($sformatf("%s: step moved tap %0d of phase %0d by %0d", what, k, p, change));
        end
      end
      early = tap_value(stepped.taps[p], GAIN_TAP - 1) - tap_value(unstepped.taps[p], GAIN_TAP - 1);
      late  = tap_value(stepped.taps[p], GAIN_TAP + 1) - tap_value(unstepped.taps[p], GAIN_TAP + 1);
      if (early != -late)
        fail($sformatf("%s: timing taps of phase %0d moved by %0d and %0d", what, p, early, late));
    end
  endfunction

  function automatic string set_name(coef_set_t set, coef_set_t unstepped, coef_set_t stepped);
    if (set === unstepped)
      return "the unstepped set";
    if (set === stepped)
      return "the stepped set";
    return "a set the bench does not know";
  endfunction

  // The record fall swaps the pending set, which starts a block at a fixed
  // cycle. A block that is stepped must have been completed in its SRAM, and
  // one that is discarded must be written again into the same SRAM. The
  // swap at the next record gap shows which set the last load left pending.
  task automatic block_trial(int kind, int distance, output int outcome);
    logic [31:0] counts_before;
    logic [31:0] counts_after;
    logic [31:0] status;
    coef_set_t   unstepped;
    coef_set_t   after_block;
    coef_set_t   expected;
    int          unstepped_index;
    int          steps;
    int          cancels;
    int          block;
    int          expected_block;
    int          last_vector [2];
    string       what;
    string       verdict;
    string       held;

    what    = $sformatf("block_end, %s at distance %0d", kind_name(kind), distance);
    outcome = OUT_INVALID;
    if (set_count > MAX_SETS - 2) begin
      fail($sformatf("%s: the scoreboard holds %0d sets, no room for two more", what, set_count));
      return;
    end

    // Set that the fall swaps in
    read_registers();
    unstepped       = mirrored_set();
    unstepped_index = add_set(unstepped);
    clear_candidates();
    offer(unstepped_index);

    read_reg(EST_STATUS_ADDR, counts_before);
    fall_and_write(distance, kind);
    core_cycles(150);
    read_reg(EST_STATUS_ADDR, counts_after);
    read_reg(STATUS_ADDR, status);
    steps   = int'(counts_after[15:0]) - int'(counts_before[15:0]);
    cancels = int'(counts_after[31:16]) - int'(counts_before[31:16]);

    if (cancels != 0 || (steps != 0 && steps != 1))
      fail($sformatf("%s: EST_STATUS went from %h to %h", what, counts_before, counts_after));
    else
      outcome = (steps == 1) ? OUT_STEPPED : OUT_DISCARDED;

    // With EST_EN clear, EST_BUSY falls once the step's load has started
    if (kind == KIND_EST_OFF) begin
      if (status[1] !== (steps == 1))
        fail($sformatf("%s: STATUS %h with STEPS +%0d, PENDING must be set by the step's load only", what, status, steps));
      if (status[2] !== 1'b0)
        fail($sformatf("%s: STATUS %h, EST_BUSY set with EST_EN clear", what, status));
    end else begin
      if (status[1] !== 1'b1)
        fail($sformatf("%s: STATUS %h, no set pending after the host's load", what, status));
      if (status[2] !== (steps == 1))
        fail($sformatf("%s: STATUS %h with STEPS +%0d, EST_BUSY must be set exactly when the block is stepped",
                       what, status, steps));
    end

    // Registers after the block
    read_registers();
    after_block = mirrored_set();
    expected    = unstepped;
    if (outcome == OUT_STEPPED) begin
      check_block_step(what, unstepped, after_block);
      expected = after_block;
      offer(add_set(after_block));
    end else if (after_block !== unstepped) begin
      fail($sformatf("%s: STEPS +%0d, yet the registers changed, OFFSET[5] from %0d to %0d", what, steps,
                     $signed(unstepped.offsets[OFFSET_PHASE]), $signed(after_block.offsets[OFFSET_PHASE])));
    end

    // Set in the banks after the swap at the record gap
    if (kind == KIND_EST_OFF)
      u_ahb.write(CTRL_ADDR, ALIGN_EN | EST_EN);
    record_gap();
    held = word_tracked ? set_name(sets[active_set], unstepped, after_block) : "words that match no set";
    if (!word_tracked || sets[active_set] !== expected)
      fail($sformatf("%s: STEPS +%0d, yet the banks hold %s after the swap, expected %s", what, steps, held,
                     set_name(expected, unstepped, after_block)));

    // The next block, then which SRAM it went to
    wait_steps(int'(counts_after[15:0]) + 1, {what, ": next block"});
    wait_status(PENDING, PENDING, 2000, {what, ": next step's set"});
    newest_block(block, last_vector);
    expected_block = (outcome == OUT_DISCARDED) ? 1 - last_block : last_block;
    $display("%s: STEPS +%0d CANCELLED +%0d STATUS %h, OFFSET[5] %0d to %0d, banks hold %s, next block in SRAM %0d (pair 63 at vectors %0d and %0d)",
             what, steps, cancels, status[3:0], $signed(unstepped.offsets[OFFSET_PHASE]),
             $signed(after_block.offsets[OFFSET_PHASE]), held, block, last_vector[0], last_vector[1]);
    verdict = "did not alternate";
    if (block == last_block)
      verdict = "alternated";
    if (outcome != OUT_INVALID && block != expected_block)
      fail($sformatf("%s: STEPS +%0d, yet the next block went to SRAM %0d after SRAM %0d, so the SRAMs %s",
                     what, steps, block, last_block, verdict));
    last_block = block;
  endtask

  // Discarded up to one distance, stepped from the next one on
  task automatic check_block_sweep(int kind, int first, int outcomes []);
    string line;
    int    changes;
    int    discarded;
    int    stepped;
    line      = "";
    changes   = 0;
    discarded = 0;
    stepped   = 0;
    for (int i = 0; i < outcomes.size(); i++) begin
      line = {line, outcome_letter(outcomes[i])};
      if (outcomes[i] == OUT_DISCARDED)
        discarded++;
      if (outcomes[i] == OUT_STEPPED)
        stepped++;
      if (i > 0 && outcomes[i] != outcomes[i - 1])
        changes++;
      if (outcomes[i] == OUT_STEPPED && i < outcomes.size() - 1 && outcomes[i + 1] == OUT_DISCARDED)
        fail($sformatf("block_end, %s: distance %0d stepped and %0d discarded", kind_name(kind), first + i, first + i + 1));
    end
    $display("block_end, %s from distance %0d: %s (D discarded, S stepped)", kind_name(kind), first, line);
    if (discarded < 2 || stepped < 2 || changes != 1)
      fail($sformatf("block_end, %s: outcomes %s do not change once from discarded to stepped", kind_name(kind), line));
  endtask

  // Every late LOAD is stepped, and in at least one trial the step's load
  // request meets the host's load still running
  task automatic check_late_sweep(int first, int outcomes [], bit restarted []);
    string line;
    string letter;
    int    restarts;
    line     = "";
    restarts = 0;
    for (int i = 0; i < outcomes.size(); i++) begin
      letter = outcome_letter(outcomes[i]);
      if (outcomes[i] == OUT_STEPPED && restarted[i]) begin
        letter = "R";
        restarts++;
      end
      line = {line, letter};
      if (outcomes[i] != OUT_STEPPED)
        fail($sformatf("block_end, LOAD at distance %0d: outcome %s after the block end, expected stepped", first + i, letter));
    end
    $display("block_end, LOAD from distance %0d: %s (S stepped, R stepped with the step's load restarting the host's)",
             first, line);
    if (restarts == 0)
      fail($sformatf("block_end, LOAD from distance %0d: %s, no step's load met a running host load", first, line));
  endtask

  task automatic test_block_end();
    int outcome;
    int low;
    int high;
    int kind;
    int index;
    int distance;
    int boundary;
    int restarts_before;
    bit late;
    int last_vector [2];
    int outcomes [];
    int late_outcomes [];
    bit restarted [];

    bring_up(EST_CTRL_BLOCK);
    newest_block(last_block, last_vector);
    if (last_block != 0)
      fail("the first block after the core reset was not written to block 0");

    // Bisection for the first stepped distance, then each kind around it,
    // then LOAD on through the step's own load. Every trial runs from one
    // call site, because the simulator compiles a task afresh at every call
    // site.
    low           = BLOCK_LOW;
    high          = BLOCK_HIGH;
    kind          = KIND_LOAD;
    index         = -1;
    boundary      = 0;
    late          = 1'b0;
    outcomes      = new[BLOCK_SPAN];
    late_outcomes = new[BLOCK_LATE];
    restarted     = new[BLOCK_LATE];
    forever begin
      distance = boundary - BLOCK_SPAN / 2 + index;
      if (index < 0)
        distance = (low + high) / 2;
      else if (late)
        distance = boundary + BLOCK_SPAN / 2 + index;
      restarts_before = step_restarts;
      block_trial(kind, distance, outcome);
      if (index < 0) begin
        if (outcome == OUT_STEPPED)
          high = distance;
        else
          low = distance;
        if (high - low <= 1) begin
          boundary = high;
          index    = 0;
        end
      end else if (late) begin
        late_outcomes[index] = outcome;
        restarted[index]     = step_restarts != restarts_before;
        index++;
        if (index == BLOCK_LATE) begin
          check_late_sweep(boundary + BLOCK_SPAN / 2, late_outcomes, restarted);
          break;
        end
      end else begin
        outcomes[index] = outcome;
        index++;
        if (index == BLOCK_SPAN) begin
          check_block_sweep(kind, boundary - BLOCK_SPAN / 2, outcomes);
          index = 0;
          kind++;
          if (kind > KIND_EST_OFF) begin
            kind = KIND_LOAD;
            late = 1'b1;
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=est_busy: a LOAD swept across the record end that swaps the step
  // ---------------------------------------------------------------------------
  int pending_index;

  // The step's set is pending in a record, and the record end swaps it
  // unless the load runs at the decision. acq_data shows whether it was
  // swapped.
  task automatic busy_trial(int distance, output bit swapped, output logic [31:0] status);
    logic [31:0] counts;
    string       what;

    what = $sformatf("est_busy, LOAD at distance %0d", distance);
    read_reg(EST_STATUS_ADDR, counts);
    status_after_write = 1'b1;
    fall_and_write(distance, KIND_LOAD);
    status_after_write = 1'b0;
    status  = trial_status;
    swapped = (active_set == pending_index);
    if (status[1] !== 1'b1)
      fail($sformatf("%s: STATUS %h, the host's load left no set pending", what, status));
    if (swapped && status[2] !== 1'b0)
      fail($sformatf("%s: STATUS %h, EST_BUSY still set after the swap of the step's own set", what, status));
    if (!swapped && status[2] !== 1'b1)
      fail($sformatf("%s: STATUS %h, EST_BUSY clear while the step's set waits for its swap", what, status));

    // The next record end swaps the host's set, and the estimator steps again
    record_gap();
    core_cycles(20);
    if (active_set != pending_index)
      fail($sformatf("%s: the step's set not swapped at the next record end", what));
    wait_steps(int'(counts[15:0]) + 1, {what, ": next step"});
    wait_status(PENDING, PENDING, 2000, {what, ": next step's set"});
    read_registers();
    pending_index = add_set(mirrored_set());
    clear_candidates();
    offer(pending_index);
  endtask

  task automatic test_est_busy();
    bit          swapped [BUSY_SPAN];
    logic [31:0] status  [BUSY_SPAN];
    int          first_swap;
    int          changes;
    int          label;
    string       line;
    string       sign;
    string       letter;
    string       event_name;

    bring_up(EST_CTRL_BUSY);
    read_registers();
    pending_index = add_set(mirrored_set());
    clear_candidates();
    offer(pending_index);

    for (int i = 0; i < BUSY_SPAN; i++)
      busy_trial(BUSY_FIRST + i, swapped[i], status[i]);

    // The first trial whose record end still swaps the step's set has its
    // load land at F+1, just after the swap decision
    first_swap = -1;
    changes    = 0;
    line       = "";
    for (int i = 0; i < BUSY_SPAN; i++) begin
      if (swapped[i] && first_swap < 0)
        first_swap = i;
      if (i > 0 && swapped[i] != swapped[i - 1])
        changes++;
      letter = "n";
      if (swapped[i])
        letter = "W";
      line = {line, letter};
    end
    $display("est_busy from distance %0d: %s (W swapped at the record end, n not)", BUSY_FIRST, line);
    if (first_swap < 5 || BUSY_SPAN - first_swap < 8 || changes != 1) begin
      fail($sformatf("est_busy: swaps %s do not cover F-4 to F+8 with one change", line));
    end else begin
      for (int i = first_swap - 5; i <= first_swap + 7; i++) begin
        label = i - first_swap + 1;
        sign       = "+";
        event_name = "no swap at the record end";
        if (label < 0)
          sign = "-";
        if (swapped[i])
          event_name = "step's set swapped at the record end";
        $display("est_busy, LOAD landing at F%s%0d: %s, STATUS %h, EST_BUSY %b", sign, (label < 0) ? -label : label,
                 event_name, status[i][3:0], status[i][2]);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=cancel_window: conflicting writes swept across the step
  // ---------------------------------------------------------------------------
  // The banks are loaded again from the registers before each record end, so
  // the swapped set is the one that the bench has read back.
  task automatic cancel_trial(int kind, int distance, output int outcome);
    logic [31:0]  counts_before;
    logic [31:0]  counts_after;
    logic [127:0] base_entry  [8];
    logic [15:0]  base_offset [8];
    int           steps;
    int           cancels;
    int           change;
    bit           stepped_from_host;
    string        what;

    what = $sformatf("cancel_window, %s at distance %0d", kind_name(kind), distance);
    read_registers();
    u_ahb.write(CMD_ADDR, LOAD);
    core_cycles(40);
    clear_candidates();
    offer(add_set(mirrored_set()));

    // The host's values
    for (int p = 0; p < 8; p++) begin
      base_entry[p]  = entry_mirror[p];
      base_offset[p] = offset_mirror[p];
    end
    host_offset  = offset_mirror[SWEEP_PHASE] + ((distance % 2 == 0) ? 16'd40 : -16'd40);
    commit_entry = entry_mirror[SWEEP_PHASE];
    commit_entry[15:0] = commit_entry[15:0] + 16'd5;
    if (kind == KIND_OFFSET)
      base_offset[SWEEP_PHASE] = host_offset;
    if (kind == KIND_COMMIT) begin
      base_entry[SWEEP_PHASE] = commit_entry;
      for (int w = 0; w < 3; w++)
        u_ahb.write(coef_address(SWEEP_PHASE, w), commit_entry[32*w +: 32]);
    end

    read_reg(EST_STATUS_ADDR, counts_before);
    fall_and_write(distance, kind);
    forever begin
      read_reg(EST_STATUS_ADDR, counts_after);
      if (counts_after !== counts_before || $realtime - fall_time > 3000.0)
        break;
    end

    // A cancelled step starts a new block at once, so the estimator is held
    // until the registers have been read
    if (counts_after[31:16] != counts_before[31:16])
      u_ahb.write(CTRL_ADDR, ALIGN_EN);
    steps   = int'(counts_after[15:0]) - int'(counts_before[15:0]);
    cancels = int'(counts_after[31:16]) - int'(counts_before[31:16]);
    read_registers();

    outcome = OUT_INVALID;
    if (steps == 0 && cancels == 1) begin
      outcome = OUT_CANCELLED;
      for (int p = 0; p < 8; p++) begin
        if (offset_mirror[p] !== base_offset[p])
          fail($sformatf("%s: cancelled step left OFFSET[%0d] at %0d, expected %0d", what, p,
                         $signed(offset_mirror[p]), $signed(base_offset[p])));
        if (entry_mirror[p] !== base_entry[p])
          fail($sformatf("%s: cancelled step left phase %0d's entry at %h, expected %h", what, p,
                         entry_mirror[p], base_entry[p]));
      end
    end else if (steps == 1 && cancels == 0) begin
      outcome = OUT_STEPPED;

      // Offsets by OFF_STEP at most, the gain tap by GAIN_STEP at most
      for (int p = 0; p < 8; p++) begin
        change = int'($signed(offset_mirror[p])) - int'($signed(base_offset[p]));
        if (p != SWEEP_PHASE && change != 0 && change != 3 && change != -3)
          fail($sformatf("%s: step moved OFFSET[%0d] by %0d", what, p, change));
        for (int k = 0; k < TAPS; k++) begin
          change = tap_value(entry_mirror[p], k) - tap_value(base_entry[p], k);
          if (!(p == SWEEP_PHASE && kind == KIND_COMMIT) &&
              !((k == GAIN_TAP && (change == 1 || change == -1 || change == 0)) || change == 0))
            fail($sformatf("%s: step moved tap %0d of phase %0d by %0d", what, k, p, change));
        end
      end

      // Phase 5 carries an input offset, so its offset always steps down
      stepped_from_host = 1'b0;
      case (kind)
        KIND_OFFSET: begin
          change = int'($signed(offset_mirror[SWEEP_PHASE])) - int'($signed(host_offset));
          if (change == -3)
            stepped_from_host = 1'b1;
          else if (change != 0)
            fail($sformatf("%s: OFFSET[5] %0d, neither the host's %0d stepped nor the host's value", what,
                           $signed(offset_mirror[SWEEP_PHASE]), $signed(host_offset)));
          outcome = stepped_from_host ? OUT_BEFORE : OUT_AFTER;
        end
        KIND_COMMIT: begin
          change = int'($signed(offset_mirror[SWEEP_PHASE])) - int'($signed(base_offset[SWEEP_PHASE]));
          if (change != -3)
            fail($sformatf("%s: step moved OFFSET[5] by %0d, expected -3", what, change));
          for (int k = 0; k < TAPS; k++) begin
            change = tap_value(entry_mirror[SWEEP_PHASE], k) - tap_value(commit_entry, k);
            if (k == GAIN_TAP && (change == 1 || change == -1))
              stepped_from_host = 1'b1;
            else if (change != 0)
              fail($sformatf("%s: phase 5's entry %h, neither the host's %h stepped nor the host's entry", what,
                             entry_mirror[SWEEP_PHASE], commit_entry));
          end
          outcome = stepped_from_host ? OUT_BEFORE : OUT_AFTER;
        end
        default: begin
          change = int'($signed(offset_mirror[SWEEP_PHASE])) - int'($signed(base_offset[SWEEP_PHASE]));
          if (change != -3)
            fail($sformatf("%s: step moved OFFSET[5] by %0d, expected -3", what, change));
        end
      endcase
    end else begin
      fail($sformatf("%s: EST_STATUS went from %h to %h", what, counts_before, counts_after));
    end
    $display("%s: STEPS +%0d CANCELLED +%0d, OFFSET[5] %0d, outcome %s", what, steps, cancels,
             $signed(offset_mirror[SWEEP_PHASE]), outcome_letter(outcome));

    // The next step leaves its set pending before the next trial
    if (cancels != 0)
      u_ahb.write(CTRL_ADDR, ALIGN_EN | EST_EN);
    wait_status(PENDING, PENDING, 4000, {what, ": next step's set"});
  endtask

  // Exactly two consecutive landing cycles cancel, every other one steps,
  // a write before them is stepped and one after them stands
  task automatic check_cancel_sweep(int kind, int first, int outcomes []);
    string line;
    int    cancels;
    int    first_cancel;
    int    last_cancel;
    line         = "";
    cancels      = 0;
    first_cancel = -1;
    last_cancel  = -1;
    for (int i = 0; i < outcomes.size(); i++) begin
      line = {line, outcome_letter(outcomes[i])};
      if (outcomes[i] == OUT_CANCELLED) begin
        cancels++;
        if (first_cancel < 0)
          first_cancel = i;
        last_cancel = i;
      end
    end
    $display("cancel_window, %s from distance %0d: %s (C cancelled, B host's value stepped, A host's value after the step, S stepped)",
             kind_name(kind), first, line);
    if (cancels != 2 || last_cancel != first_cancel + 1) begin
      fail($sformatf("cancel_window, %s: %0d cancelling landing cycles in %s, expected exactly two in a row",
                     kind_name(kind), cancels, line));
      return;
    end
    if (first_cancel == 0 || last_cancel == outcomes.size() - 1)
      fail($sformatf("cancel_window, %s: the sweep %s does not reach past both ends of the window", kind_name(kind), line));
    for (int i = 0; i < outcomes.size(); i++) begin
      if (outcomes[i] == OUT_INVALID)
        fail($sformatf("cancel_window, %s at distance %0d: no valid outcome", kind_name(kind), first + i));
      if (i < first_cancel && outcomes[i] == OUT_AFTER)
        fail($sformatf("cancel_window, %s at distance %0d: a write before the window replaced the stepped value",
                       kind_name(kind), first + i));
      if (i > last_cancel && outcomes[i] == OUT_BEFORE)
        fail($sformatf("cancel_window, %s at distance %0d: a write after the window was stepped", kind_name(kind), first + i));
    end
  endtask

  task automatic test_cancel_window();
    int outcome;
    int low;
    int high;
    int kind;
    int index;
    int distance;
    int window;
    int outcomes [];

    bring_up(EST_CTRL_CANCEL);

    // Bisection for the first OFFSET write that is not stepped, then each
    // kind around it
    low      = CANCEL_LOW;
    high     = CANCEL_HIGH;
    kind     = KIND_OFFSET;
    index    = -1;
    window   = 0;
    outcomes = new[CANCEL_SPAN];
    forever begin
      distance = (index < 0) ? (low + high) / 2 : window - CANCEL_SPAN / 2 + 1 + index;
      cancel_trial(kind, distance, outcome);
      if (index < 0) begin
        if (outcome == OUT_BEFORE)
          low = distance;
        else
          high = distance;
        if (high - low <= 1) begin
          window = high;
          index  = 0;
        end
      end else begin
        outcomes[index] = outcome;
        index++;
        if (index == CANCEL_SPAN) begin
          check_cancel_sweep(kind, window - CANCEL_SPAN / 2 + 1, outcomes);
          if (kind == KIND_COMMIT)
            break;
          kind++;
          index = 0;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=decim_pair: DECIM lowered at every count of pair 16
  // ---------------------------------------------------------------------------
  // The EST_CTRL write at distance PAIR_DISTANCE + k reaches the decimator at
  // count k of pair 16, which every trial checks
  localparam int BLOCK_PAIRS   = 64;
  localparam int LONG_SPACING  = 16;
  localparam int SHORT_SPACING = 4;
  localparam int CHANGE_PAIR   = 16;
  localparam int PAIR_SWEEPS   = 4;
  localparam int PAIR_DISTANCE = 254;

  // Capture strobes of the decimator. Every two consecutive vectors of the
  // stream sum to 0, so a pair index taken twice leaves the offsets at 0 and
  // is only seen here.
  bit          probe_enable  = 1'b0;
  bit          probe_open    = 1'b0;
  bit          probe_waiting = 1'b0;
  int          probe_pairs   = 0;
  int          probe_blocks  = 0;
  longint      probe_edge    = 0;
  longint      probe_starts [BLOCK_PAIRS + 8];
  int          change_count  = -1;
  int          change_pair   = -1;
  logic [11:0] mask_before;
  string       probe_what    = "decim_pair";

  always @(negedge core_clk) begin
    probe_edge++;
    if (probe_enable) begin
      if (dut.u_estimator.u_decimator.first_loaded === 1'b1) begin
        if (dut.u_estimator.u_decimator.block_first === 1'b1) begin
          if (probe_open)
            fail($sformatf("%s: block restarted after %0d pairs", probe_what, probe_pairs));
          probe_open  = 1'b1;
          probe_pairs = 0;
        end else if (!probe_open) begin
          fail($sformatf("%s: pair taken outside a block", probe_what));
        end
        if (probe_waiting)
          fail($sformatf("%s: pair %0d has no second vector", probe_what, probe_pairs - 1));
        if (probe_pairs < $size(probe_starts))
          probe_starts[probe_pairs] = probe_edge;
        probe_pairs++;
        probe_waiting = 1'b1;
      end

      if (dut.u_estimator.u_decimator.second_loaded === 1'b1) begin
        if (!probe_waiting)
          fail($sformatf("%s: second vector without its first, after pair %0d", probe_what, probe_pairs - 1));
        else if (probe_pairs <= $size(probe_starts) && probe_edge != probe_starts[probe_pairs - 1] + 1)
          fail($sformatf("%s: pair %0d's second vector %0d vectors after its first", probe_what, probe_pairs - 1,
                         probe_edge - probe_starts[probe_pairs - 1]));
        probe_waiting = 1'b0;
      end

      if (dut.u_estimator.u_decimator.block_done === 1'b1) begin
        if (probe_pairs != BLOCK_PAIRS || probe_waiting)
          fail($sformatf("%s: block completed after %0d pairs, expected %0d", probe_what, probe_pairs, BLOCK_PAIRS));
        probe_open = 1'b0;
        probe_blocks++;
      end

      // The vector after this edge is the first one that meets the new spacing
      if (probe_open && change_count < 0 && dut.u_estimator.u_decimator.spacing_mask !== mask_before) begin
        change_pair  = probe_pairs - 1;
        change_count = int'(probe_edge + 1 - probe_starts[change_pair]);
        if (change_count >= LONG_SPACING) begin
          change_pair++;
          change_count -= LONG_SPACING;
        end
      end
    end
    mask_before = dut.u_estimator.u_decimator.spacing_mask;
  end

  // Pairs 1 to 16 start 16 vectors apart and pairs 18 to 63 four apart.
  // Pair 16 keeps both vectors and ends at count 3 or at the count where
  // DECIM 2 took effect, whichever is later.
  function automatic void check_spacing(string what);
    longint gap;
    int     expected;
    for (int k = 1; k < probe_pairs && k < $size(probe_starts); k++) begin
      expected = (k <= CHANGE_PAIR) ? LONG_SPACING : SHORT_SPACING;
      if (k == CHANGE_PAIR + 1 && change_count >= SHORT_SPACING)
        expected = change_count + 1;
      gap = probe_starts[k] - probe_starts[k - 1];
      if (gap != longint'(expected)) begin
        fail($sformatf("%s: pair %0d starts %0d vectors after pair %0d, expected %0d", what, k, gap, k - 1, expected));
        break;
      end
    end
  endfunction

  task automatic pair_trial(int sweep, int trial, int count, output bit stopped);
    logic [31:0] counts_before;
    logic [31:0] counts_after;
    logic [31:0] value;
    int          blocks_before;
    bit          moved;
    string       what;
    string       offsets;
    string       at;

    what          = $sformatf("decim_pair, sweep %0d trial %0d", sweep, trial);
    probe_what    = what;
    change_count  = -1;
    change_pair   = -1;
    blocks_before = probe_blocks;
    read_reg(EST_STATUS_ADDR, counts_before);
    fall_and_write(PAIR_DISTANCE + count, KIND_DECIM);
    wait_steps(int'(counts_before[15:0]) + 1, what);
    read_reg(EST_STATUS_ADDR, counts_after);
    stopped = (counts_after[15:0] == counts_before[15:0]);
    if (stopped)
      return;
    if (counts_after[31:16] != counts_before[31:16])
      fail($sformatf("%s: EST_STATUS went from %h to %h, a step was cancelled", what, counts_before, counts_after));

    // Block seen by the probe
    at = "unknown";
    if (change_count >= 0)
      at = $sformatf("%0d", change_count);
    if (probe_blocks != blocks_before + 1)
      fail($sformatf("%s: %0d blocks completed for one step", what, probe_blocks - blocks_before));
    if (change_pair != CHANGE_PAIR || change_count != count)
      fail($sformatf("%s: DECIM 2 took effect at count %s of pair %0d, expected count %0d of pair %0d", what, at,
                     change_pair, count, CHANGE_PAIR));
    else
      check_spacing(what);

    // Every S_p is 0, so no offset moves
    moved   = 1'b0;
    offsets = "";
    for (int p = 0; p < 8; p++) begin
      read_reg(OFFSET_ADDR + 16'(4 * p), value);
      offsets = {offsets, $sformatf(" %0d", $signed(value[15:0]))};
      if (value[15:0] !== 16'h0)
        moved = 1'b1;
    end
    $display("%s: DECIM 2 from count %s of pair %0d, %0d pairs, OFFSET%s", what, at, change_pair, probe_pairs, offsets);
    if (moved)
      fail($sformatf("%s: DECIM 2 at count %s left OFFSET%s, expected all 0", what, at, offsets));

    // Unity set again for the next trial
    u_ahb.write(EST_CTRL_ADDR, EST_CTRL_PAIR);
    for (int p = 0; p < 8; p++)
      u_ahb.write(OFFSET_ADDR + 16'(4 * p), 32'h0);
    u_ahb.write(CMD_ADDR, LOAD);
    core_cycles(40);
    wait_status(PENDING, PENDING, 2000, {what, ": unity set"});
  endtask

  task automatic test_decim_pair();
    logic [11:0] level;
    int          start;
    bit          stopped;

    // Every lane +1000 in odd vectors and -1000 in even ones
    for (int i = 0; i < GOLDEN_VECTORS; i++) begin
      level = (i % 2 == 1) ? 12'd1000 : -12'd1000;
      golden_input[i] = {8{level}};
      golden_expected[i] = {8'h00, {8{(i % 2 == 0) ? 16'd16000 : -16'd16000}}};
    end
    golden_mode = 1'b1;

    bring_up(EST_CTRL_PAIR);
    probe_enable = 1'b1;

    // Each sweep starts at a count taken from the seed and wraps
    for (int sweep = 0; sweep < PAIR_SWEEPS; sweep++) begin
      start = int'(mix(32'(seed) * 32'd4 + 32'(sweep)) % 32'(LONG_SPACING));
      for (int trial = 0; trial < LONG_SPACING; trial++) begin
        pair_trial(sweep, trial, (start + trial) % LONG_SPACING, stopped);
        if (stopped)
          return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=taps6_top: host sets and a step through the top at TAPS 6
  // ---------------------------------------------------------------------------
  localparam int SET_VECTORS = 200;

  bit          scoring         = 1'b0;
  bit          scored_locked   = 1'b0;
  int          scored_misses   = 0;
  int          scored_vector   = 0;
  int          scored_set      = -1;
  int          scored_next     = -1;
  int          scored_reports  = 0;
  int          unity_index     = -1;
  int          scored_words [MAX_SETS];
  string       scored_what     = "bring-up";
  int unsigned draw_count      = 0;

  function automatic int unsigned draw();
    draw_count++;
    return mix(32'(seed) * 32'h85eb_ca6b + draw_count);
  endfunction

  function automatic int draw_between(int low, int high);
    return low + int'(draw() % 32'(high - low + 1));
  endfunction

  // Filter formula at the bench's TAPS
  function automatic logic [135:0] tap_vector(int set_index, int m);
    return filter_vector(sets[set_index], m, TAPS);
  endfunction

  // 16 x[8m+p] in every phase
  function automatic logic [135:0] unity_vector(int m);
    logic [135:0] vector;
    vector = '0;
    for (int p = 0; p < 8; p++)
      vector[16*p +: 16] = 16'(16 * sample(m, p));
    return vector;
  endfunction

  // Sample that a unity output came from, for the report
  function automatic string unity_source(int m, int phase, logic [15:0] value);
    int index;
    for (int shift = -4; shift <= 4; shift++) begin
      index = phase + shift;
      if (shift != 0 && value === 16'(16 * sample_at(8 * m + index)))
        return $sformatf(", which is 16 x[8m%s%0d]", (index < 0) ? "-" : "+", (index < 0) ? -index : index);
    end
    return "";
  endfunction

  function automatic string phase_mismatch(logic [135:0] seen, logic [135:0] expected, int m);
    string first;
    string line;
    first = "";
    for (int p = 0; p < 8; p++) begin
      if ({seen[128 + p], seen[16*p +: 16]} !== {expected[128 + p], expected[16*p +: 16]}) begin
        line = $sformatf("phase %0d %0d/%b, expected %0d/%b", p, $signed(seen[16*p +: 16]), seen[128 + p],
                         $signed(expected[16*p +: 16]), expected[128 + p]);
        if (scored_set == unity_index)
          line = {line, unity_source(m, p, seen[16*p +: 16])};
        if (first == "")
          first = line;
        if (scored_reports < 3)
          $display("    vector %0d %s", m, line);
      end
    end
    scored_reports++;
    return first;
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard of acq_data at the bench's TAPS
  // ---------------------------------------------------------------------------
  // The next set may replace the active one only outside a record
  always @(negedge core_clk) begin
    logic [135:0] seen;
    logic [135:0] expected;
    int           now_vector;
    int           found;
    if (scoring) begin
      seen       = {acq_overrange, acq_data};
      now_vector = int'(($realtime * 1000.0 - real'(origin_ps)) / real'(vector_ps));
      if (acq_valid !== 1'b1) begin
        if (scored_locked)
          fail($sformatf("taps6_top, %s: acq_valid %b after vector %0d", scored_what, acq_valid, scored_vector - 1));
        scored_locked = 1'b0;
      end else begin
        // Lock
        if (!scored_locked) begin
          found = -1;
          for (int m = now_vector; m > now_vector - 64 && found < 0; m--)
            if (seen === tap_vector(scored_set, m))
              found = m;
          if (found >= 0) begin
            scored_locked = 1'b1;
            scored_vector = found;
            scored_misses = 0;
          end else begin
            scored_misses++;
            if (scored_misses == 3)
              fail($sformatf("taps6_top, %s: acq_data at vector time %0d matches no recent vector filtered with set %0d",
                             scored_what, now_vector, scored_set));
          end
        end

        // Active set, else the next one
        if (scored_locked) begin
          expected = tap_vector(scored_set, scored_vector);
          if (seen !== expected && scored_next >= 0 && seen === tap_vector(scored_next, scored_vector)) begin
            if (acq_record_active === 1'b1)
              fail($sformatf("taps6_top, %s: set %0d replaced set %0d inside a record at vector %0d", scored_what,
                             scored_next, scored_set, scored_vector));
            scored_set  = scored_next;
            scored_next = -1;
            swaps_seen++;
            expected    = seen;
          end
          if (seen !== expected) begin
            fail($sformatf("taps6_top, %s: vector %0d, %s (set %0d)", scored_what, scored_vector,
                           phase_mismatch(seen, expected, scored_vector), scored_set));
          end else if (scored_set == unity_index && seen !== unity_vector(scored_vector)) begin
            fail($sformatf("taps6_top, %s: vector %0d, %s", scored_what, scored_vector,
                           phase_mismatch(seen, unity_vector(scored_vector), scored_vector)));
          end else begin
            checked++;
            scored_words[scored_set]++;
          end
          scored_vector++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sets
  // ---------------------------------------------------------------------------
  function automatic void unity_entries();
    for (int p = 0; p < 8; p++) begin
      entry_mirror[p]                    = '0;
      entry_mirror[p][16*(TAPS/2) +: 16] = 16'sd16384;
      offset_mirror[p]                   = '0;
    end
  endfunction

  // Kind 0 has a gain tap near unity and small neighbours, kind 1 any taps.
  // The taps above TAPS (beat 3 at six taps) carry a non-zero pattern, so a
  // design that loads that beat fails.
  function automatic void random_entries(int kind);
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 8; k++) begin
        if (k >= TAPS)
          entry_mirror[p][16*k +: 16] = 16'(draw()) | 16'h0101;
        else if (kind == 1)
          entry_mirror[p][16*k +: 16] = 16'(draw());
        else if (k == TAPS / 2)
          entry_mirror[p][16*k +: 16] = 16'(draw_between(12000, 20000));
        else
          entry_mirror[p][16*k +: 16] = 16'(draw_between(-3000, 3000));
      end
      offset_mirror[p] = (kind == 1) ? 16'(draw_between(-2000, 2000)) : 16'(draw_between(-400, 400));
    end
  endfunction

  task automatic write_entries();
    for (int p = 0; p < 8; p++) begin
      for (int w = 0; w < 4; w++)
        u_ahb.write(coef_address(p, w), entry_mirror[p][32*w +: 32]);
      u_ahb.write(OFFSET_ADDR + 16'(4 * p), {16'h0, offset_mirror[p]});
    end
  endtask

  // Ends the record and follows acq_data until the set has been checked
  task automatic swap_checked(int target);
    int earlier;
    scored_next = target;
    earlier     = scored_words[target];
    record_gap();
    core_cycles(SET_VECTORS + 30);
    if (scored_set != target)
      fail($sformatf("taps6_top, %s: set %0d never reached acq_data after the record end", scored_what, target));
    else if (scored_words[target] - earlier < SET_VECTORS)
      fail($sformatf("taps6_top, %s: only %0d vectors of set %0d checked", scored_what,
                     scored_words[target] - earlier, target));
    $display("taps6_top, %s: set %0d, %0d vectors checked", scored_what, target, scored_words[target] - earlier);
  endtask

  // Host set loaded in a record, which must hold the active set until it ends
  task automatic host_set(output int target);
    target      = add_set(mirrored_set());
    scored_next = target;
    write_entries();
    u_ahb.write(CMD_ADDR, LOAD);
    wait_status(PENDING, PENDING, 2000, {"taps6_top, ", scored_what});
    core_cycles(60);
    swap_checked(target);
  endtask

  // ---------------------------------------------------------------------------
  // Step against the unity set
  // ---------------------------------------------------------------------------
  // Lane 2 runs at three times the gain, so the gain tap of phase 2 steps
  // down and every other phase's steps up. Lane 5's input offset steps its
  // offset down.
  function automatic void check_step(int base);
    int change [8];
    int expected_gain;
    int offset_change;
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 8; k++)
        change[k] = tap_value(entry_mirror[p], k) - tap_value(sets[base].taps[p], k);
      expected_gain = (p == 2) ? -GAIN_STEP : GAIN_STEP;
      if (change[TAPS/2] != expected_gain)
        fail($sformatf("taps6_top, step: gain tap %0d of phase %0d moved by %0d, expected %0d", TAPS / 2, p,
                       change[TAPS/2], expected_gain));
      if (change[TAPS/2 + 1] != -change[TAPS/2 - 1] || (change[TAPS/2 + 1] != 0 && change[TAPS/2 + 1] != TIME_STEP &&
                                                       change[TAPS/2 + 1] != -TIME_STEP))
        fail($sformatf("taps6_top, step: timing taps %0d and %0d of phase %0d moved by %0d and %0d", TAPS / 2 - 1,
                       TAPS / 2 + 1, p, change[TAPS/2 - 1], change[TAPS/2 + 1]));
      for (int k = 0; k < 8; k++)
        if ((k < TAPS / 2 - 1 || k > TAPS / 2 + 1) && change[k] != 0)
          fail($sformatf("taps6_top, step: tap %0d of phase %0d moved by %0d", k, p, change[k]));
      offset_change = int'($signed(offset_mirror[p])) - int'($signed(sets[base].offsets[p]));
      if ((p == 5 && offset_change != -OFF_STEP) ||
          (offset_change != 0 && offset_change != OFF_STEP && offset_change != -OFF_STEP))
        fail($sformatf("taps6_top, step: OFFSET[%0d] moved by %0d", p, offset_change));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Run of the test
  // ---------------------------------------------------------------------------
  task automatic test_taps6_top();
    int          target;
    logic [31:0] value;

    if (TAPS != 6) begin
      fail($sformatf("taps6_top: bench built with TAPS %0d, expected 6", TAPS));
      return;
    end

    // Bring-up with random set 1 by SWAP_NOW
    start_stream();

    scored_what = "random set 1";
    random_entries(0);
    write_entries();
    u_ahb.write(SELECT_ADDR, 32'(HOME));
    set_count  = 0;
    scored_set = add_set(mirrored_set());
    expect_swap_now(-1);
    u_ahb.write(CMD_ADDR, LOAD | SWAP_NOW);
    wait_status(PENDING | SWAP_BUSY, 0, 3000, "taps6_top, bring-up");
    swap_busy_clear("taps6_top, bring-up");
    u_ahb.write(CTRL_ADDR, ALIGN_EN);
    wait_status(32'h0000_ff01, 32'h0000_ff01, 3000, "taps6_top, alignment");
    scoring = 1'b1;
    core_cycles(SET_VECTORS + 60);
    if (scored_words[scored_set] < SET_VECTORS)
      fail($sformatf("taps6_top, %s: only %0d vectors checked", scored_what, scored_words[scored_set]));
    $display("taps6_top, %s: set %0d, %0d vectors checked", scored_what, scored_set, scored_words[scored_set]);

    // Unity set, swapped at a record end
    set_record(1'b1);
    scored_what = "unity set";
    unity_entries();
    unity_index = set_count;
    host_set(target);

    // One estimator step from the unity set, swapped at a record end
    scored_what = "stepped set";
    u_ahb.write(EST_CTRL_ADDR, EST_CTRL_BLOCK);
    u_ahb.write(CTRL_ADDR, ALIGN_EN | EST_EN);
    wait_steps(1, "taps6_top, step");
    wait_status(PENDING, PENDING, 2000, "taps6_top, step's set");
    u_ahb.write(CTRL_ADDR, ALIGN_EN);
    read_registers();
    check_step(unity_index);
    swap_checked(add_set(mirrored_set()));

    // Random set 2, any taps, swapped at a record end
    scored_what = "random set 2";
    random_entries(1);
    host_set(target);

    // Beat 3 pattern as held in the SRAMs
    for (int p = 0; p < 8; p++) begin
      read_reg(coef_address(p, 0), value);
      read_reg(coef_address(p, 3), value);
      if (value !== entry_mirror[p][127:96])
        fail($sformatf("taps6_top: word 3 of phase %0d reads %h, %h was written", p, value, entry_mirror[p][127:96]));
    end
    scoring = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    #400000;
    fail("watchdog: the run did not finish in 400 us");
    $display("BENCH FAIL %s (%0d failures)", first_failure, failures);
    $finish;
  end

  initial begin
    #0.002;
    $display("[%0t] test %s", $realtime, test_name);
    case (test_name)
      "block_end":     test_block_end();
      "est_busy":      test_est_busy();
      "cancel_window": test_cancel_window();
      "decim_pair":    test_decim_pair();
      "taps6_top":     test_taps6_top();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    if (checked == 0)
      fail("no output vector was checked");
    $display("checked %0d vectors, %0d swaps seen", checked, swaps_seen);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d failures)", first_failure, failures);
      $error("bench failed");
    end
    $finish;
  end

endmodule
