// ---------------------------------------------------------------------------
// imc_tb_pkg.sv
// Testbench stream, filter and scoreboard state
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
package imc_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int TAPS           = 8;
  localparam int LANES          = 8;
  localparam int GOLDEN_VECTORS = 512;
  localparam int MAX_SETS       = 256;

  typedef struct packed {
    logic [7:0][15:0]  offsets;
    logic [7:0][127:0] taps;
  } coef_set_t;

  // ---------------------------------------------------------------------------
  // Sample stream
  // ---------------------------------------------------------------------------
  int unsigned stream_seed   = 1;
  int          marker_period = 64;
  int          amplitude     = 1800;
  bit          golden_mode   = 1'b0;
  int          lane_gain_q8   [LANES] = '{default: 256};
  int          lane_offset    [LANES] = '{default: 0};
  int          common_from    = -1;

  logic [95:0]  golden_input    [GOLDEN_VECTORS];
  logic [135:0] golden_expected [GOLDEN_VECTORS];

  // Timing of the stream: vector m is due at the pins at origin_ps + m * vector_ps
  longint origin_ps = 20000;
  longint vector_ps = 1000;

  bit     stream_ready = 1'b0;

  // Lane delays and faults, by lane
  longint skew_ps          [LANES] = '{default: 0};
  longint skew_target_ps   [LANES] = '{default: 0};
  longint slip_limit_ps    [LANES] = '{default: 2000};
  int     marker_drop      [LANES] = '{default: -1};
  int     marker_extra     [LANES] = '{default: -1};
  int     valid_hold       [LANES] = '{default: 0};
  longint lane_words       [LANES] = '{default: 0};

  function automatic int unsigned mix(int unsigned value);
    int unsigned h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7feb352d;
    h = h ^ (h >> 15);
    h = h * 32'h846ca68b;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic int clip12(int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  function automatic int golden_index(int m);
    int index;
    index = m % GOLDEN_VECTORS;
    if (index < 0)
      index = index + GOLDEN_VECTORS;
    return index;
  endfunction

  // Sample x[8m+n], 12-bit signed
  function automatic int sample(int m, int n);
    int unsigned h;
    int          raw;
    logic [11:0] field;
    if (golden_mode) begin
      field = golden_input[golden_index(m)][12*n +: 12];
      return int'($signed(field));
    end
    // From vector common_from on every lane carries the sample of lane 0
    if (common_from >= 0 && m >= common_from) begin
      h = mix(stream_seed * 32'h9e3779b9 ^ (int'(m) * 8));
      return clip12(int'(h % (2 * amplitude + 1)) - amplitude);
    end
    h   = mix(stream_seed * 32'h9e3779b9 ^ (int'(m) * 8 + n));
    raw = int'(h % (2 * amplitude + 1)) - amplitude;
    return clip12((raw * lane_gain_q8[n]) / 256 + lane_offset[n]);
  endfunction

  function automatic int sample_at(int index);
    return sample(index >>> 3, index & 7);
  endfunction

  function automatic bit marker_at(int m);
    int period;
    period = golden_mode ? 64 : marker_period;
    return (m >= 0) && (m % period == 0);
  endfunction

  // ---------------------------------------------------------------------------
  // Filter of one phase, from the specification's formula
  // ---------------------------------------------------------------------------
  function automatic logic [16:0] filter_output(coef_set_t set, int m, int phase, int taps = TAPS);
    longint sum;
    longint shifted;
    logic [15:0] tap;
    logic [15:0] offset;
    sum = 0;
    for (int k = 0; k < taps; k++) begin
      tap = set.taps[phase][16*k +: 16];
      sum = sum + longint'($signed(tap)) * longint'(sample_at(8 * m + phase + k - taps / 2));
    end
    offset  = set.offsets[phase];
    sum     = sum + longint'($signed(offset)) * 1024 + 512;
    shifted = sum >>> 10;
    if (shifted > 32767)
      return {1'b1, 16'h7fff};
    if (shifted < -32768)
      return {1'b1, 16'h8000};
    return {1'b0, shifted[15:0]};
  endfunction

  // {overrange[7:0], data[127:0]}
  function automatic logic [135:0] filter_vector(coef_set_t set, int m, int taps = TAPS);
    logic [135:0] vector;
    logic [16:0]  one;
    vector = '0;
    for (int p = 0; p < LANES; p++) begin
      one                  = filter_output(set, m, p, taps);
      vector[16*p +: 16]   = one[15:0];
      vector[128 + p]      = one[16];
    end
    return vector;
  endfunction

  // Positions 0 and N-1 of the periodic golden stream straddle the wrap
  function automatic bit golden_checked(int m);
    int index;
    index = golden_index(m);
    return (index != 0) && (index != GOLDEN_VECTORS - 1);
  endfunction

  function automatic logic [135:0] golden_vector(int m);
    return golden_expected[golden_index(m) - 1];
  endfunction

  // ---------------------------------------------------------------------------
  // Coefficient sets known to the scoreboard
  // ---------------------------------------------------------------------------
  coef_set_t sets [MAX_SETS];
  int        set_count = 0;

  function automatic int add_set(coef_set_t set);
    sets[set_count] = set;
    set_count       = set_count + 1;
    return set_count - 1;
  endfunction

  function automatic logic [15:0] tap_of(coef_set_t set, int phase, int k);
    return set.taps[phase][16*k +: 16];
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard control and results
  // ---------------------------------------------------------------------------
  bit     check_enable   = 1'b0;
  bit     gap_allowed    = 1'b1;
  bit     record_check   = 1'b1;
  int     record_expected = -1;
  int     active_set     = -1;
  int     candidates [4] = '{default: -1};
  int     failures       = 0;
  int     checked        = 0;
  int     swaps_seen     = 0;
  int     relocks        = 0;
  int     latency_first  = -1;
  int     latency_last   = -1;
  int     latency_min    = 1 << 30;
  int     latency_max    = -1;
  longint valid_cycles   = 0;
  longint window_cycles  = 0;
  bit     window_open    = 1'b0;
  int     last_vector    = 0;
  int     swap_vector    = -1;
  real    marker_out_ns  = 0.0;
  int     marker_out_vector = -1;

  string  first_failure  = "";
  int     shown          = 0;

  // Up to 20 lines for each test of a run
  function automatic void fail(string message);
    if (shown < 20)
      $display("[%0t] FAIL %s", $realtime, message);
    shown = shown + 1;
    if (failures == 0)
      first_failure = message;
    failures = failures + 1;
  endfunction

  function automatic void clear_candidates();
    for (int i = 0; i < 4; i++)
      candidates[i] = -1;
  endfunction

  function automatic void offer(int set_index);
    for (int i = 0; i < 4; i++) begin
      if (candidates[i] < 0) begin
        candidates[i] = set_index;
        return;
      end
    end
  endfunction

  function automatic bit any_candidate();
    for (int i = 0; i < 4; i++)
      if (candidates[i] >= 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference of acq_valid
  // ---------------------------------------------------------------------------
  // LOW: cleared by a core reset, with no swap applied since. WAIT: a swap
  // was requested whose edge the testbench cannot see. RISING: as WAIT, with
  // the rise due exactly on the first word of swap_set. FREE: acq_valid
  // follows the alignment. HIGH: the lanes stay aligned, so it must be 1.
  localparam int VALID_UNKNOWN = 0;
  localparam int VALID_LOW     = 1;
  localparam int VALID_WAIT    = 2;
  localparam int VALID_RISING  = 3;
  localparam int VALID_FREE    = 4;
  localparam int VALID_HIGH    = 5;

  // Edges from the captured record fall (F) to the first word of the new
  // set, and from a core reset port's fall to the cleared flops
  localparam int FALL_TO_WORD   = 9;
  localparam int RESET_TO_CLEAR = 3;

  int     valid_state     = VALID_UNKNOWN;
  bit     dark_track      = 1'b0;
  bit     word_tracked    = 1'b0;
  int     swap_set        = -1;
  bit     swap_at_fall    = 1'b0;
  int     swaps_at_fall   = 0;
  int     cancels_at_fall = 0;
  int     valid_rises     = 0;
  longint rise_edge       = -1;

  // SWAP_NOW after a core reset. Given a set whose words differ from the
  // active set's and words that are followed while acq_valid is low, the
  // rise is due on the first word of that set, else when SWAP_BUSY clears.
  function automatic void expect_swap_now(int set_index);
    swap_set = set_index;
    if (valid_state == VALID_LOW)
      valid_state = (set_index >= 0 && dark_track) ? VALID_RISING : VALID_WAIT;
  endfunction

  // A set is pending and no load runs, so the next record end swaps it
  // unless a record is sampled again in the cycle after the fall
  function automatic void expect_swap_at_fall(int set_index);
    swap_set     = set_index;
    swap_at_fall = 1'b1;
  endfunction

  function automatic void swap_busy_clear(string what);
    if (valid_state == VALID_RISING) begin
      fail($sformatf("%s: SWAP_BUSY reads 0 before acq_valid rose", what));
      valid_state = VALID_FREE;
    end
    if (valid_state == VALID_WAIT)
      valid_state = VALID_FREE;
  endfunction

endpackage
