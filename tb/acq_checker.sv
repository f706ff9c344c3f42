// ---------------------------------------------------------------------------
// acq_checker.sv
// Scoreboard of the acquisition output port
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module acq_checker (
  input  logic         core_clk,
  input  logic [127:0] acq_data,
  input  logic [7:0]   acq_overrange,
  input  logic         acq_valid,
  input  logic         acq_record_active,
  input  logic         core_rst_n
);

  import imc_tb_pkg::*;

  localparam int SEARCH = 64;

  bit     locked = 1'b0;
  bit     valid_locked = 1'b0;
  int     lock_misses = 0;
  int     next_vector;
  int     current_vector;
  int     found;
  int     record_set;
  bit     in_record;
  int     word_set = -1;
  int     word_set_before;
  int     word_vector;
  longint now_ps;
  real    now_ns;
  logic [135:0] seen;

  // Vector index that is due at the pins now
  function automatic int vector_now();
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    return int'((now_ps - origin_ps) / vector_ps);
  endfunction

  function automatic bit fits(int set_index, int m);
    if (set_index < 0)
      return 1'b0;
    if (golden_mode && !golden_checked(m))
      return 1'b1;
    if (golden_mode)
      return (seen === golden_vector(m)) && (seen === filter_vector(sets[set_index], m));
    return seen === filter_vector(sets[set_index], m);
  endfunction

  // Index of the set that explains vector m: the active one, else a candidate
  function automatic int explain(int m);
    if (fits(active_set, m))
      return active_set;
    for (int i = 0; i < 4; i++)
      if (fits(candidates[i], m))
        return candidates[i];
    return -1;
  endfunction

  function automatic bit lock_at(int m);
    return (!golden_mode || golden_checked(m)) && explain(m) >= 0;
  endfunction

  // Vector of the last pin latency first, since a run of equal golden
  // vectors also matches at later ones, else the latest that a set explains.
  // Words without acq_valid are looked for around that latency only, since
  // most of them match nothing.
  function automatic int search(bit valid_word);
    int first;
    int last;
    if (latency_last >= 0 && lock_at(current_vector - latency_last))
      return current_vector - latency_last;
    first = current_vector;
    last  = current_vector - SEARCH + 1;
    if (!valid_word && latency_last >= 0) begin
      first = current_vector - latency_last + 2;
      last  = current_vector - latency_last - 2;
    end
    for (int m = first; m >= last; m--)
      if (lock_at(m))
        return m;
    return -1;
  endfunction

  function automatic void report_mismatch(int m);
    logic [135:0] expected;
    expected = filter_vector(sets[active_set < 0 ? 0 : active_set], m);
    if (golden_mode)
      expected = golden_vector(m);
    for (int p = 0; p < LANES; p++) begin
      if ({seen[128 + p], seen[16*p +: 16]} !== {expected[128 + p], expected[16*p +: 16]})
        $display("    vector %0d phase %0d: got %h/%b, expected %h/%b (set %0d)", m, p,
                 seen[16*p +: 16], seen[128 + p], expected[16*p +: 16], expected[128 + p], active_set);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Edges seen by the design
  // ---------------------------------------------------------------------------
  // The reset port is taken at the falling edge, so a fall 50 ps after a
  // rising edge clears the flops at the third rising edge after it, and a
  // fall at any other time is never counted early.
  longint edge_index  = 0;
  longint fall_edge   = -1;
  int     reset_edges = 0;
  bit     reset_seen  = 1'b0;
  bit     record_sampled = 1'b0;
  bit     record_before  = 1'b0;

  always @(posedge core_clk) begin
    edge_index = edge_index + 1;
    if (reset_seen)
      reset_edges = reset_edges + 1;
    else
      reset_edges = 0;

    // Capture flop beside the pin
    record_before  = record_sampled;
    record_sampled = (acq_record_active === 1'b1);

    if (reset_edges == RESET_TO_CLEAR) begin
      valid_state  = VALID_LOW;
      swap_at_fall = 1'b0;
      fall_edge    = -1;
      if (rise_edge >= edge_index)
        rise_edge = -1;
    end else if (swap_at_fall && reset_edges == 0) begin
      if (fall_edge < 0 && record_before && !record_sampled) begin
        fall_edge = edge_index;
      end else if (fall_edge >= 0) begin
        // The banks use the copy sampled at F+1
        if (record_sampled) begin
          cancels_at_fall = cancels_at_fall + 1;
        end else begin
          rise_edge     = fall_edge + FALL_TO_WORD;
          swap_at_fall  = 1'b0;
          swaps_at_fall = swaps_at_fall + 1;
        end
        fall_edge = -1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Words and flags
  // ---------------------------------------------------------------------------
  // Sampled at the falling edge, where the values that the next rising edge
  // presents are settled. The word seen was launched at edge edge_index.
  always @(negedge core_clk) begin
    seen = {acq_overrange, acq_data};
    current_vector  = vector_now();
    reset_seen      = (core_rst_n !== 1'b1);
    word_set_before = word_set;
    word_set        = -1;
    word_vector     = -1;
    if (window_open) begin
      window_cycles = window_cycles + 1;
      if (acq_valid === 1'b1)
        valid_cycles = valid_cycles + 1;
    end

    if (check_enable && $isunknown(acq_valid))
      fail("acq_valid unknown");

    if (!check_enable) begin
      locked       = 1'b0;
      valid_locked = 1'b0;
      in_record    = 1'b0;
    end else begin
      if (acq_valid !== 1'b1) begin
        if (valid_locked && !gap_allowed)
          fail($sformatf("output gap after vector %0d", last_vector));
        valid_locked = 1'b0;
        if (!dark_track)
          locked = 1'b0;
      end

      // Words without acq_valid are followed too while dark_track is set
      if (acq_valid === 1'b1 || dark_track) begin
        // Lock onto the stream after a start or a gap
        if (!locked) begin
          found = search(acq_valid === 1'b1);
          // A golden vector at the wrap cannot be told apart, so try the next one
          if (found < 0 && acq_valid === 1'b1) begin
            lock_misses = lock_misses + 1;
            if (lock_misses == 3)
              fail($sformatf("output at vector time %0d matches no recent input vector", current_vector));
          end else if (found >= 0) begin
            lock_misses = 0;
            locked      = 1'b1;
            next_vector = found;
          end
        end

        if (locked) begin
          found = explain(next_vector);
          if (found < 0) begin
            if (acq_valid === 1'b1) begin
              fail($sformatf("output vector %0d matches neither the active set %0d nor a pending one", next_vector, active_set));
              report_mismatch(next_vector);
            end
            locked       = 1'b0;
            valid_locked = 1'b0;
          end else begin
            if (found != active_set) begin
              active_set  = found;
              swap_vector = next_vector;
              swaps_seen  = swaps_seen + 1;
              clear_candidates();
            end
            word_set    = found;
            word_vector = next_vector;
            if (acq_valid === 1'b1) begin
              if (!valid_locked) begin
                valid_locked = 1'b1;
                relocks      = relocks + 1;
                latency_last = current_vector - next_vector;
                if (latency_first < 0)
                  latency_first = latency_last;
                if (latency_last < latency_min)
                  latency_min = latency_last;
                if (latency_last > latency_max)
                  latency_max = latency_last;
              end
              checked = checked + 1;
              if (marker_at(next_vector)) begin
                marker_out_ns     = $realtime;
                marker_out_vector = next_vector;
              end
            end
            last_vector = next_vector;
            next_vector = next_vector + 1;
          end
        end
      end

      // Every vector of a record carries one set
      if (acq_valid === 1'b1) begin
        if (acq_record_active === 1'b1) begin
          if (in_record && record_check && record_set != active_set)
            fail($sformatf("coefficient set changed from %0d to %0d inside a record at vector %0d", record_set, active_set, last_vector));
          record_set = active_set;
          in_record = 1'b1;
        end else begin
          in_record = 1'b0;
        end
      end
    end
    word_tracked = locked;

    // Every word of a record from its first one, with no gap, from one set
    if (record_expected >= 0 && acq_record_active === 1'b1) begin
      if (acq_valid !== 1'b1)
        fail($sformatf("record word at vector time %0d without acq_valid", current_vector));
      else if (word_set != record_expected)
        fail($sformatf("record word at vector time %0d is not filtered with set %0d (%0s)", current_vector,
                       record_expected, word_set < 0 ? "no set explains it" : $sformatf("set %0d", word_set)));
    end

    check_valid();
  end

  // ---------------------------------------------------------------------------
  // acq_valid against the reference
  // ---------------------------------------------------------------------------
  // A swap applied at a record end launches the first word of its set at
  // F+9, where acq_valid rises if a core reset cleared it. A swap by
  // SWAP_NOW shows its edge only in the data, so the rise is due on the
  // first word of the new set.
  function automatic void check_valid();
    if (edge_index == rise_edge) begin
      if (word_vector < 0)
        fail($sformatf("word launched at F+9 of a swap to set %0d was not followed", swap_set));
      else if (!fits(swap_set, word_vector))
        fail($sformatf("word launched at F+9 (vector %0d) is not filtered with the swapped set %0d", word_vector, swap_set));
      if (word_set_before == swap_set)
        fail($sformatf("set %0d reached acq_data before F+9", swap_set));
      if (valid_state == VALID_LOW) begin
        if (acq_valid !== 1'b1)
          fail($sformatf("acq_valid %b at F+9 of the first swap after a core reset, expected 1", acq_valid));
        valid_rises = valid_rises + 1;
        valid_state = VALID_FREE;
      end
      rise_edge = -1;
    end

    if (valid_state == VALID_RISING) begin
      if (word_vector >= 0 && word_set == swap_set) begin
        if (acq_valid !== 1'b1)
          fail($sformatf("acq_valid %b on the first word of set %0d (vector %0d), expected 1", acq_valid, swap_set, word_vector));
        valid_rises = valid_rises + 1;
        valid_state = VALID_FREE;
      end else if (acq_valid === 1'b1) begin
        fail($sformatf("acq_valid rose at vector time %0d, before the first word of set %0d", current_vector, swap_set));
        valid_state = VALID_FREE;
      end
    end

    if (valid_state == VALID_LOW && acq_valid !== 1'b0)
      fail($sformatf("acq_valid %b at vector time %0d with no swap applied since the core reset", acq_valid, current_vector));
    if (valid_state == VALID_HIGH && acq_valid !== 1'b1)
      fail($sformatf("acq_valid %b at vector time %0d, expected to stay 1", acq_valid, current_vector));
  endfunction

endmodule
