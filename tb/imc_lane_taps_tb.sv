// ---------------------------------------------------------------------------
// imc_lane_taps_tb.sv
// Lane partition filter at six taps
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module imc_lane_taps_tb;

  localparam int TAPS  = 6;
  localparam int LANES = 8;
  localparam int BEATS = TAPS / 2;

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------
  string test_name = "taps6";
  int    seed      = 1;

  int unsigned random_state;
  int          failures = 0;
  string       first_failure = "";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'd2654435761);
    if (random_state == 0)
      random_state = 1;
  end

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic void fail(string message);
    if (failures < 12)
      $display("[%0t] FAIL %s", $realtime, message);
    if (failures == 0)
      first_failure = message;
    failures = failures + 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic rx_clk   = 1'b0;

  initial begin
    #0.001;
    forever #0.5 core_clk = ~core_clk;
  end

  // Locked at half the core rate, away from the core edges
  initial begin
    #0.401;
    forever #1.0 rx_clk = ~rx_clk;
  end

  // ---------------------------------------------------------------------------
  // Partitions, one for every lane_index
  // ---------------------------------------------------------------------------
  logic        rx_rst_n      = 1'b0;
  logic        core_rst_n    = 1'b0;
  logic [95:0] bcast_data    = '0;
  logic        bcast_valid   = 1'b0;
  logic [31:0] coef_data     = '0;
  logic [2:0]  coef_index    = '0;
  logic        coef_valid    = 1'b0;
  logic        coef_swap     = 1'b0;
  logic        record_active = 1'b0;

  logic [15:0] out_data      [LANES];
  logic        out_overrange [LANES];
  logic        out_valid     [LANES];

  for (genvar phase = 0; phase < LANES; phase++) begin : g_lane
    logic [1:0]  scan_out;
    logic [11:0] lane_sample;
    logic        lane_marker;
    logic        lane_valid;
    logic        lane_ready;
    logic [3:0]  lane_status;

    imc_lane #(
      .TAPS (TAPS)
    ) dut (
      .rx_clk        (rx_clk),
      .rx_rst_n      (rx_rst_n),
      .rx_data       (24'h0),
      .rx_marker     (1'b0),
      .rx_valid      (1'b0),
      .scan_in       (2'b00),
      .scan_out      (scan_out),
      .scan_en       (1'b0),
      .test_mode     (1'b0),
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .lane_index    (3'(phase)),
      .lane_sample   (lane_sample),
      .lane_marker   (lane_marker),
      .lane_valid    (lane_valid),
      .lane_ready    (lane_ready),
      .lane_status   (lane_status),
      .eb_start      (1'b0),
      .eb_rearm      (1'b0),
      .bcast_data    (bcast_data),
      .bcast_valid   (bcast_valid),
      .coef_data     (coef_data),
      .coef_index    (coef_index),
      .coef_valid    (coef_valid),
      .coef_swap     (coef_swap),
      .record_active (record_active),
      .out_data      (out_data[phase]),
      .out_overrange (out_overrange[phase]),
      .out_valid     (out_valid[phase])
    );
  end

  // Inputs change a tenth of a period after the core edge
  task automatic core_step(int count = 1);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  // ---------------------------------------------------------------------------
  // Filter of one phase at six taps
  // ---------------------------------------------------------------------------
  // Tap k of phase p reads j = p + k - TAPS/2 from vectors m-1, m and m+1
  function automatic logic [16:0] filter_expect(
    logic [95:0] newest,
    logic [95:0] current,
    logic [95:0] previous,
    int          phase,
    logic [TAPS-1:0][15:0] taps,
    logic [15:0] offset
  );
    longint      sum;
    longint      scaled;
    int          index;
    logic [11:0] sample;
    sum = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      index = phase + tap - TAPS / 2;
      if (index < 0)
        sample = previous[12 * (index + 8) +: 12];
      else if (index > 7)
        sample = newest[12 * (index - 8) +: 12];
      else
        sample = current[12 * index +: 12];
      sum = sum + longint'($signed(taps[tap])) * longint'($signed(sample));
    end
    sum    = sum + longint'($signed(offset)) * 1024 + 512;
    scaled = sum >>> 10;
    if (scaled > 32767)
      return {1'b1, 16'h7fff};
    if (scaled < -32768)
      return {1'b1, 16'h8000};
    return {1'b0, scaled[15:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Partition reference, one step per core edge
  // ---------------------------------------------------------------------------
  // Pin registers, shadow and active bank, the three-vector window and four
  // output stages, as the interface and the pipeline table give them
  logic [31:0]            pin_data;
  logic [2:0]             pin_index;
  bit                     pin_valid           = 1'b0;
  bit                     pin_swap            = 1'b0;
  bit                     pin_recording       = 1'b0;
  logic [BEATS-1:0][31:0] shadow_pairs;
  bit   [BEATS-1:0]       shadow_known        = '0;
  logic [15:0]            shadow_offset;
  bit                     shadow_offset_known = 1'b0;
  logic [TAPS-1:0][15:0]  active_taps;
  logic [15:0]            active_offset;
  bit                     bank_known          = 1'b0;

  logic [95:0] window_newest;
  logic [95:0] window_current;
  logic [95:0] window_previous;
  bit   [2:0]  window_valid = '0;
  bit   [2:0]  window_known = '0;

  logic [16:0] stage_result [4][LANES];
  bit          stage_known  [4];
  bit          stage_valid  [4];
  logic [95:0] stage_vector [4][3];
  bit          model_reset = 1'b1;

  initial begin
    for (int stage = 0; stage < 4; stage++) begin
      stage_known[stage] = 1'b0;
      stage_valid[stage] = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    // Output stages
    for (int stage = 3; stage > 0; stage--) begin
      stage_result[stage] = stage_result[stage - 1];
      stage_known[stage]  = stage_known[stage - 1];
      stage_valid[stage]  = !model_reset && stage_valid[stage - 1];
      stage_vector[stage] = stage_vector[stage - 1];
    end

    // Products with the bank active before this edge
    for (int phase = 0; phase < LANES; phase++)
      stage_result[0][phase] = filter_expect(window_newest, window_current, window_previous, phase,
                                             active_taps, active_offset);
    stage_known[0]  = (&window_known) && bank_known;
    stage_valid[0]  = !model_reset && (&window_valid);
    stage_vector[0] = '{window_previous, window_current, window_newest};

    // Window
    window_previous = window_current;
    window_current  = window_newest;
    window_newest   = bcast_data;
    window_known    = {window_known[1:0], 1'b1};
    window_valid    = model_reset ? 3'b000 : {window_valid[1:0], bcast_valid};

    // Active bank, then shadow, then pin registers
    if (pin_swap && !pin_recording) begin
      for (int beat = 0; beat < BEATS; beat++)
        active_taps[2 * beat +: 2] = shadow_pairs[beat];
      active_offset = shadow_offset;
      bank_known    = (&shadow_known) && shadow_offset_known;
    end
    for (int beat = 0; beat < BEATS; beat++) begin
      if (pin_valid && pin_index == 3'(beat)) begin
        shadow_pairs[beat] = pin_data;
        shadow_known[beat] = 1'b1;
      end
    end
    if (pin_valid && pin_index == 3'd4) begin
      shadow_offset       = pin_data[15:0];
      shadow_offset_known = 1'b1;
    end
    pin_data      = coef_data;
    pin_index     = coef_index;
    pin_valid     = coef_valid;
    pin_swap      = coef_swap;
    pin_recording = record_active;
  end

  // ---------------------------------------------------------------------------
  // Output check in the middle of every core cycle
  // ---------------------------------------------------------------------------
  bit check_on = 1'b0;
  bit unity_on = 1'b0;
  int checked  [LANES] = '{default: 0};

  // Which sample the unity tap really read, for the report
  function automatic string unity_source(int phase, logic [15:0] value, logic [95:0] vectors [3]);
    int    index;
    string sign;
    for (int shift = -4; shift <= 4; shift++) begin
      index = phase + shift + 8;
      sign  = "+";
      if (phase + shift < 0)
        sign = "-";
      if (shift != 0 && value == 16'($signed(vectors[index / 8][12 * (index % 8) +: 12]) * 16))
        return $sformatf(", which is 16 x[8m%s%0d]", sign, (phase + shift < 0) ? -(phase + shift) : phase + shift);
    end
    return "";
  endfunction

  always @(negedge core_clk) begin
    string label;
    string source;
    if (check_on) begin
      for (int phase = 0; phase < LANES; phase++) begin
        if (out_valid[phase] !== stage_valid[3]) begin
          fail($sformatf("lane_index %0d: out_valid %b, expected %b", phase, out_valid[phase], stage_valid[3]));
        end else if (stage_known[3] && stage_valid[3]) begin
          checked[phase]++;
          if ({out_overrange[phase], out_data[phase]} !== stage_result[3][phase]) begin
            label  = "";
            source = "";
            if (unity_on) begin
              label  = " (unity set)";
              source = unity_source(phase, out_data[phase], stage_vector[3]);
            end
            fail($sformatf("lane_index %0d%s: out_data %0d overrange %b, expected %0d overrange %b%s", phase, label,
                           $signed(out_data[phase]), out_overrange[phase], $signed(stage_result[3][phase][15:0]),
                           stage_result[3][phase][16], source));
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [TAPS-1:0][15:0] taps;
    logic [15:0]           offset;
  } coef_set_t;

  function automatic coef_set_t unity_set();
    coef_set_t set;
    set.taps           = '0;
    set.taps[TAPS / 2] = 16'sd16384;
    set.offset         = '0;
    return set;
  endfunction

  // Kind 0: a gain tap near unity and small neighbours. Kind 1: any value.
  function automatic coef_set_t random_set(int kind);
    coef_set_t set;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (kind == 1)
        set.taps[tap] = 16'(next_random());
      else if (tap == TAPS / 2)
        set.taps[tap] = 16'(random_range(12000, 20000));
      else
        set.taps[tap] = 16'(random_range(-3000, 3000));
    end
    set.offset = (kind == 1) ? 16'(next_random()) : 16'(random_range(-400, 400));
    return set;
  endfunction

  // Small samples keep products of any tap value away from saturation. Size
  // 3 leaves out the two extremes, which would make the report ambiguous.
  function automatic logic [11:0] random_sample(int size);
    int chance;
    chance = random_range(0, 99);
    if (size == 3)
      return 12'(random_range(-2047, 2046));
    if (size == 0 && chance < 5)
      return 12'h800;
    if (size == 0 && chance < 10)
      return 12'h7ff;
    if (size == 0)
      return 12'(next_random());
    if (size == 1)
      return 12'(random_range(-256, 255));
    return 12'(random_range(-16, 15));
  endfunction

  int sample_size = 0;

  // A new vector with bcast_valid on every cycle once streaming
  bit streaming = 1'b0;

  initial begin
    forever begin
      core_step();
      if (streaming) begin
        for (int lane = 0; lane < 8; lane++)
          bcast_data[12 * lane +: 12] = random_sample(sample_size);
        bcast_valid = 1'b1;
      end
    end
  end

  // Beats 0, 1, 2 and 4 in consecutive cycles, then the swap one cycle later
  task automatic load_and_swap(coef_set_t set);
    for (int beat = 0; beat < BEATS; beat++) begin
      coef_valid = 1'b1;
      coef_index = 3'(beat);
      coef_data  = {set.taps[2 * beat + 1], set.taps[2 * beat]};
      core_step();
    end
    coef_valid = 1'b1;
    coef_index = 3'd4;
    coef_data  = {16'h0, set.offset};
    core_step();
    coef_valid = 1'b0;
    coef_index = 3'd0;
    coef_data  = '0;
    core_step();
    coef_swap     = 1'b1;
    record_active = 1'b0;
    core_step();
    coef_swap = 1'b0;
  endtask

  task automatic run_set(string what, coef_set_t set, int size, int cycles);
    int earlier [LANES];
    for (int phase = 0; phase < LANES; phase++)
      earlier[phase] = checked[phase];
    sample_size = size;
    load_and_swap(set);
    core_step(cycles);
    for (int phase = 0; phase < LANES; phase++)
      if (checked[phase] - earlier[phase] < cycles - 16)
        fail($sformatf("%s: only %0d outputs of lane_index %0d checked", what, checked[phase] - earlier[phase], phase));
  endtask

  // ---------------------------------------------------------------------------
  // test=taps6
  // ---------------------------------------------------------------------------
  task automatic test_taps6();
    core_step(4);
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
    core_step(8);
    model_reset = 1'b0;
    streaming   = 1'b1;
    core_step(2);
    check_on = 1'b1;

    unity_on = 1'b1;
    run_set("unity set", unity_set(), 3, 80);
    unity_on = 1'b0;
    for (int round = 0; round < 8; round++)
      run_set($sformatf("random set %0d", round), random_set(round % 2), (round % 2 == 0) ? 0 : 1 + round % 4 / 2, 80);
    unity_on = 1'b1;
    run_set("unity set again", unity_set(), 3, 40);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    #0.01;
    case (test_name)
      "taps6": test_taps6();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    core_step(2);
    for (int phase = 0; phase < LANES; phase++)
      $display("lane_index %0d: %0d outputs checked", phase, checked[phase]);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d failures)", first_failure, failures);
      $error("bench failed");
    end
    $finish;
  end

  initial begin
    #20000;
    fail("watchdog: the run did not finish in 20 us");
    $display("BENCH FAIL %s (%0d failures)", first_failure, failures);
    $finish;
  end

endmodule
