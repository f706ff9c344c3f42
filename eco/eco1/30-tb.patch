diff -ruN a/tb/acq_checker.sv b/tb/acq_checker.sv
--- a/tb/acq_checker.sv
+++ b/tb/acq_checker.sv
@@ -8,7 +8,8 @@
   input  logic [127:0] acq_data,
   input  logic [7:0]   acq_overrange,
   input  logic         acq_valid,
-  input  logic         acq_record_active
+  input  logic         acq_record_active,
+  input  logic         core_rst_n
 );
 
   import imc_tb_pkg::*;
@@ -16,13 +17,16 @@
   localparam int SEARCH = 64;
 
   bit     locked = 1'b0;
+  bit     valid_locked = 1'b0;
   int     lock_misses = 0;
   int     next_vector;
   int     current_vector;
   int     found;
   int     record_set;
   bit     in_record;
-  int     word_set;
+  int     word_set = -1;
+  int     word_set_before;
+  int     word_vector;
   longint now_ps;
   real    now_ns;
   logic [135:0] seen;
@@ -54,6 +58,31 @@
     return -1;
   endfunction
 
+  function automatic bit lock_at(int m);
+    return (!golden_mode || golden_checked(m)) && explain(m) >= 0;
+  endfunction
+
+  // Vector of the last pin latency first, since a run of equal golden
+  // vectors also matches at later ones, else the latest that a set explains.
+  // Words without acq_valid are looked for around that latency only, since
+  // most of them match nothing.
+  function automatic int search(bit valid_word);
+    int first;
+    int last;
+    if (latency_last >= 0 && lock_at(current_vector - latency_last))
+      return current_vector - latency_last;
+    first = current_vector;
+    last  = current_vector - SEARCH + 1;
+    if (!valid_word && latency_last >= 0) begin
+      first = current_vector - latency_last + 2;
+      last  = current_vector - latency_last - 2;
+    end
+    for (int m = first; m >= last; m--)
+      if (lock_at(m))
+        return m;
+    return -1;
+  endfunction
+
   function automatic void report_mismatch(int m);
     logic [135:0] expected;
     expected = filter_vector(sets[active_set < 0 ? 0 : active_set], m);
@@ -66,12 +95,65 @@
     end
   endfunction
 
+  // ---------------------------------------------------------------------------
+  // Edges seen by the design
+  // ---------------------------------------------------------------------------
+  // The reset port is taken at the falling edge, so a fall 50 ps after a
+  // rising edge clears the flops at the third rising edge after it, and a
+  // fall at any other time is never counted early.
+  longint edge_index  = 0;
+  longint fall_edge   = -1;
+  int     reset_edges = 0;
+  bit     reset_seen  = 1'b0;
+  bit     record_sampled = 1'b0;
+  bit     record_before  = 1'b0;
+
+  always @(posedge core_clk) begin
+    edge_index = edge_index + 1;
+    if (reset_seen)
+      reset_edges = reset_edges + 1;
+    else
+      reset_edges = 0;
+
+    // Capture flop beside the pin
+    record_before  = record_sampled;
+    record_sampled = (acq_record_active === 1'b1);
+
+    if (reset_edges == RESET_TO_CLEAR) begin
+      valid_state  = VALID_LOW;
+      swap_at_fall = 1'b0;
+      fall_edge    = -1;
+      if (rise_edge >= edge_index)
+        rise_edge = -1;
+    end else if (swap_at_fall && reset_edges == 0) begin
+      if (fall_edge < 0 && record_before && !record_sampled) begin
+        fall_edge = edge_index;
+      end else if (fall_edge >= 0) begin
+        // The banks use the copy sampled at F+1
+        if (record_sampled) begin
+          cancels_at_fall = cancels_at_fall + 1;
+        end else begin
+          rise_edge     = fall_edge + FALL_TO_WORD;
+          swap_at_fall  = 1'b0;
+          swaps_at_fall = swaps_at_fall + 1;
+        end
+        fall_edge = -1;
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Words and flags
+  // ---------------------------------------------------------------------------
   // Sampled at the falling edge, where the values that the next rising edge
-  // presents are settled
+  // presents are settled. The word seen was launched at edge edge_index.
   always @(negedge core_clk) begin
     seen = {acq_overrange, acq_data};
-    current_vector = vector_now();
-    word_set = -1;
+    current_vector  = vector_now();
+    reset_seen      = (core_rst_n !== 1'b1);
+    word_set_before = word_set;
+    word_set        = -1;
+    word_vector     = -1;
     if (window_open) begin
       window_cycles = window_cycles + 1;
       if (acq_valid === 1'b1)
@@ -82,74 +164,90 @@
       fail("acq_valid unknown");
 
     if (!check_enable) begin
-      locked    = 1'b0;
-      in_record = 1'b0;
-    end else if (acq_valid === 1'b1) begin
-      // Lock onto the stream after a start or a gap
-      if (!locked) begin
-        found = -1;
-        for (int m = current_vector; m > current_vector - SEARCH && found < 0; m--) begin
-          if ((!golden_mode || golden_checked(m)) && explain(m) >= 0)
-            found = m;
-        end
-        // A golden vector at the wrap cannot be told apart, so try the next one
-        if (found < 0) begin
-          lock_misses = lock_misses + 1;
-          if (lock_misses == 3)
-            fail($sformatf("output at vector time %0d matches no recent input vector", current_vector));
-        end else begin
-          lock_misses = 0;
-          locked      = 1'b1;
-          next_vector = found;
-          relocks     = relocks + 1;
-          latency_last = current_vector - found;
-          if (latency_first < 0)
-            latency_first = latency_last;
-          if (latency_last < latency_min)
-            latency_min = latency_last;
-          if (latency_last > latency_max)
-            latency_max = latency_last;
-        end
+      locked       = 1'b0;
+      valid_locked = 1'b0;
+      in_record    = 1'b0;
+    end else begin
+      if (acq_valid !== 1'b1) begin
+        if (valid_locked && !gap_allowed)
+          fail($sformatf("output gap after vector %0d", last_vector));
+        valid_locked = 1'b0;
+        if (!dark_track)
+          locked = 1'b0;
       end
 
-      if (locked) begin
-        found = explain(next_vector);
-        if (found < 0) begin
-          fail($sformatf("output vector %0d matches neither the active set %0d nor a pending one", next_vector, active_set));
-          report_mismatch(next_vector);
-          locked = 1'b0;
-        end else begin
-          if (found != active_set) begin
-            active_set  = found;
-            swap_vector = next_vector;
-            swaps_seen  = swaps_seen + 1;
-            clear_candidates();
+      // Words without acq_valid are followed too while dark_track is set
+      if (acq_valid === 1'b1 || dark_track) begin
+        // Lock onto the stream after a start or a gap
+        if (!locked) begin
+          found = search(acq_valid === 1'b1);
+          // A golden vector at the wrap cannot be told apart, so try the next one
+          if (found < 0 && acq_valid === 1'b1) begin
+            lock_misses = lock_misses + 1;
+            if (lock_misses == 3)
+              fail($sformatf("output at vector time %0d matches no recent input vector", current_vector));
+          end else if (found >= 0) begin
+            lock_misses = 0;
+            locked      = 1'b1;
+            next_vector = found;
           end
-          word_set    = found;
-          checked     = checked + 1;
-          if (marker_at(next_vector)) begin
-            marker_out_ns     = $realtime;
-            marker_out_vector = next_vector;
+        end
+
+        if (locked) begin
+          found = explain(next_vector);
+          if (found < 0) begin
+            if (acq_valid === 1'b1) begin
+              fail($sformatf("output vector %0d matches neither the active set %0d nor a pending one", next_vector, active_set));
+              report_mismatch(next_vector);
+            end
+            locked       = 1'b0;
+            valid_locked = 1'b0;
+          end else begin
+            if (found != active_set) begin
+              active_set  = found;
+              swap_vector = next_vector;
+              swaps_seen  = swaps_seen + 1;
+              clear_candidates();
+            end
+            word_set    = found;
+            word_vector = next_vector;
+            if (acq_valid === 1'b1) begin
+              if (!valid_locked) begin
+                valid_locked = 1'b1;
+                relocks      = relocks + 1;
+                latency_last = current_vector - next_vector;
+                if (latency_first < 0)
+                  latency_first = latency_last;
+                if (latency_last < latency_min)
+                  latency_min = latency_last;
+                if (latency_last > latency_max)
+                  latency_max = latency_last;
+              end
+              checked = checked + 1;
+              if (marker_at(next_vector)) begin
+                marker_out_ns     = $realtime;
+                marker_out_vector = next_vector;
+              end
+            end
+            last_vector = next_vector;
+            next_vector = next_vector + 1;
           end
-          last_vector = next_vector;
-          next_vector = next_vector + 1;
         end
       end
 
       // Every vector of a record carries one set
-      if (acq_record_active === 1'b1) begin
-        if (in_record && record_check && record_set != active_set)
-          fail($sformatf("coefficient set changed from %0d to %0d inside a record at vector %0d", record_set, active_set, last_vector));
-        record_set = active_set;
-        in_record = 1'b1;
-      end else begin
-        in_record = 1'b0;
+      if (acq_valid === 1'b1) begin
+        if (acq_record_active === 1'b1) begin
+          if (in_record && record_check && record_set != active_set)
+            fail($sformatf("coefficient set changed from %0d to %0d inside a record at vector %0d", record_set, active_set, last_vector));
+          record_set = active_set;
+          in_record = 1'b1;
+        end else begin
+          in_record = 1'b0;
+        end
       end
-    end else begin
-      if (locked && !gap_allowed)
-        fail($sformatf("output gap after vector %0d", last_vector));
-      locked = 1'b0;
     end
+    word_tracked = locked;
 
     // Every word of a record from its first one, with no gap, from one set
     if (record_expected >= 0 && acq_record_active === 1'b1) begin
@@ -159,6 +257,50 @@
         fail($sformatf("record word at vector time %0d is not filtered with set %0d (%0s)", current_vector,
                        record_expected, word_set < 0 ? "no set explains it" : $sformatf("set %0d", word_set)));
     end
+
+    check_valid();
   end
 
+  // ---------------------------------------------------------------------------
+  // acq_valid against the reference
+  // ---------------------------------------------------------------------------
+  // A swap applied at a record end launches the first word of its set at
+  // F+9, where acq_valid rises if a core reset cleared it. A swap by
+  // SWAP_NOW shows its edge only in the data, so the rise is due on the
+  // first word of the new set.
+  function automatic void check_valid();
+    if (edge_index == rise_edge) begin
+      if (word_vector < 0)
+        fail($sformatf("word launched at F+9 of a swap to set %0d was not followed", swap_set));
+      else if (!fits(swap_set, word_vector))
+        fail($sformatf("word launched at F+9 (vector %0d) is not filtered with the swapped set %0d", word_vector, swap_set));
+      if (word_set_before == swap_set)
+        fail($sformatf("set %0d reached acq_data before F+9", swap_set));
+      if (valid_state == VALID_LOW) begin
+        if (acq_valid !== 1'b1)
+          fail($sformatf("acq_valid %b at F+9 of the first swap after a core reset, expected 1", acq_valid));
+        valid_rises = valid_rises + 1;
+        valid_state = VALID_FREE;
+      end
+      rise_edge = -1;
+    end
+
+    if (valid_state == VALID_RISING) begin
+      if (word_vector >= 0 && word_set == swap_set) begin
+        if (acq_valid !== 1'b1)
+          fail($sformatf("acq_valid %b on the first word of set %0d (vector %0d), expected 1", acq_valid, swap_set, word_vector));
+        valid_rises = valid_rises + 1;
+        valid_state = VALID_FREE;
+      end else if (acq_valid === 1'b1) begin
+        fail($sformatf("acq_valid rose at vector time %0d, before the first word of set %0d", current_vector, swap_set));
+        valid_state = VALID_FREE;
+      end
+    end
+
+    if (valid_state == VALID_LOW && acq_valid !== 1'b0)
+      fail($sformatf("acq_valid %b at vector time %0d with no swap applied since the core reset", acq_valid, current_vector));
+    if (valid_state == VALID_HIGH && acq_valid !== 1'b1)
+      fail($sformatf("acq_valid %b at vector time %0d, expected to stay 1", acq_valid, current_vector));
+  endfunction
+
 endmodule
diff -ruN a/tb/ahb_master.sv b/tb/ahb_master.sv
--- a/tb/ahb_master.sv
+++ b/tb/ahb_master.sv
@@ -85,8 +85,27 @@
   endtask
 
   // As run, with the first address phase driven at once, so that the next
-  // hclk edge samples it
+  // hclk edge samples it. The simulator compiles a task afresh at every call
+  // site, so the transfers are served by one process and a call only hands
+  // over its count, in the same time step.
+  bit serve_request = 1'b0;
+  int serve_count   = 0;
+
   task automatic run_driven(int count);
+    serve_count   = count;
+    serve_request = 1'b1;
+    wait (serve_request == 1'b0);
+  endtask
+
+  initial begin
+    forever begin
+      wait (serve_request == 1'b1);
+      serve(serve_count);
+      serve_request = 1'b0;
+    end
+  end
+
+  task automatic serve(int count);
     int   address_index;
     int   data_index;
     int   cycles;
diff -ruN a/tb/imc_tb_pkg.sv b/tb/imc_tb_pkg.sv
--- a/tb/imc_tb_pkg.sv
+++ b/tb/imc_tb_pkg.sv
@@ -192,10 +192,13 @@
   int     marker_out_vector = -1;
 
   string  first_failure  = "";
+  int     shown          = 0;
 
+  // Up to 20 lines for each test of a run
   function automatic void fail(string message);
-    if (failures < 20)
+    if (shown < 20)
       $display("[%0t] FAIL %s", $realtime, message);
+    shown = shown + 1;
     if (failures == 0)
       first_failure = message;
     failures = failures + 1;
@@ -222,4 +225,58 @@
     return 1'b0;
   endfunction
 
+  // ---------------------------------------------------------------------------
+  // Reference of acq_valid
+  // ---------------------------------------------------------------------------
+  // LOW: cleared by a core reset, with no swap applied since. WAIT: a swap
+  // was requested whose edge the testbench cannot see. RISING: as WAIT, with
+  // the rise due exactly on the first word of swap_set. FREE: acq_valid
+  // follows the alignment. HIGH: the lanes stay aligned, so it must be 1.
+  localparam int VALID_UNKNOWN = 0;
+  localparam int VALID_LOW     = 1;
+  localparam int VALID_WAIT    = 2;
+  localparam int VALID_RISING  = 3;
+  localparam int VALID_FREE    = 4;
+  localparam int VALID_HIGH    = 5;
+
+  // Edges from the captured record fall (F) to the first word of the new
+  // set, and from a core reset port's fall to the cleared flops
+  localparam int FALL_TO_WORD   = 9;
+  localparam int RESET_TO_CLEAR = 3;
+
+  int     valid_state     = VALID_UNKNOWN;
+  bit     dark_track      = 1'b0;
+  bit     word_tracked    = 1'b0;
+  int     swap_set        = -1;
+  bit     swap_at_fall    = 1'b0;
+  int     swaps_at_fall   = 0;
+  int     cancels_at_fall = 0;
+  int     valid_rises     = 0;
+  longint rise_edge       = -1;
+
+  // SWAP_NOW after a core reset. Given a set whose words differ from the
+  // active set's and words that are followed while acq_valid is low, the
+  // rise is due on the first word of that set, else when SWAP_BUSY clears.
+  function automatic void expect_swap_now(int set_index);
+    swap_set = set_index;
+    if (valid_state == VALID_LOW)
+      valid_state = (set_index >= 0 && dark_track) ? VALID_RISING : VALID_WAIT;
+  endfunction
+
+  // A set is pending and no load runs, so the next record end swaps it
+  // unless a record is sampled again in the cycle after the fall
+  function automatic void expect_swap_at_fall(int set_index);
+    swap_set     = set_index;
+    swap_at_fall = 1'b1;
+  endfunction
+
+  function automatic void swap_busy_clear(string what);
+    if (valid_state == VALID_RISING) begin
+      fail($sformatf("%s: SWAP_BUSY reads 0 before acq_valid rose", what));
+      valid_state = VALID_FREE;
+    end
+    if (valid_state == VALID_WAIT)
+      valid_state = VALID_FREE;
+  endfunction
+
 endpackage
diff -ruN a/tb/imc_top_tb.sv b/tb/imc_top_tb.sv
--- a/tb/imc_top_tb.sv
+++ b/tb/imc_top_tb.sv
@@ -136,7 +136,8 @@
     .acq_data          (acq_data),
     .acq_overrange     (acq_overrange),
     .acq_valid         (acq_valid),
-    .acq_record_active (acq_record_active)
+    .acq_record_active (acq_record_active),
+    .core_rst_n        (core_rst_n)
   );
 
   // ---------------------------------------------------------------------------
@@ -297,6 +298,33 @@
     end
   endtask
 
+  // Polls STATUS until SWAP_BUSY reads 0. While acq_valid is due on the
+  // first word of a new set, a read that returns 1 must have started before
+  // that word, and one that returns 0 ends after it.
+  task automatic poll_swap_busy(string what);
+    logic [31:0] status;
+    bit          exact;
+    bit          risen;
+    real         start;
+    exact = (valid_state == VALID_RISING);
+    start = $realtime;
+    forever begin
+      risen = exact && (valid_state != VALID_RISING);
+      read_reg(STATUS_ADDR, status);
+      if ((status & SWAP_BUSY) == 0)
+        break;
+      if (risen)
+        fail($sformatf("%s: SWAP_BUSY reads 1 after acq_valid rose with the new set", what));
+      if ($realtime - start > 3000.0) begin
+        fail($sformatf("%s: SWAP_BUSY still set 3 us after the swap request", what));
+        return;
+      end
+    end
+    if ((status & PENDING) != 0)
+      fail($sformatf("%s: STATUS %h, SWAP_BUSY clear with a set pending", what, status));
+    swap_busy_clear(what);
+  endtask
+
   // Load from SET_SELECT and swap at once, with record-active low
   task automatic load_and_swap(int set_address);
     int index;
@@ -309,8 +337,22 @@
       active_set = index;
     else
       offer(index);
+    expect_swap_now(-1);
     u_ahb.write(CMD_ADDR, SWAP_NOW);
     wait_status(32'h2, 32'h0, 2000, "swap");
+    poll_swap_busy("swap");
+  endtask
+
+  // Bring-up order after a core reset: the selected set is loaded again and
+  // swapped, since acq_valid stays 0 until a swap is applied
+  task automatic restart_swap(string what);
+    coef_set_t set;
+    set = mirrored_set(select_mirror);
+    if (active_set < 0 || sets[active_set] !== set)
+      offer(add_set(set));
+    expect_swap_now(-1);
+    u_ahb.write(CMD_ADDR, LOAD | SWAP_NOW);
+    poll_swap_busy({what, ": bring-up swap"});
   endtask
 
   // ---------------------------------------------------------------------------
@@ -437,12 +479,13 @@
       u_ahb.expect_read(OFFSET_ADDR + 16'(4 * p), 32'h0, 32'hffff_ffff, {what, ": OFFSET"});
   endtask
 
-  // After a core reset the registers are reprogrammed and the lanes realign.
-  // The coefficient banks keep the active set.
+  // After a core reset the registers are reprogrammed, the set is swapped in
+  // again and the lanes realign. The coefficient banks keep the active set.
   task automatic recover_core(logic [31:0] ctrl, string what);
     wait_core_ready();
     expect_reset_values(what);
     configure(ctrl);
+    restart_swap(what);
     wait_aligned(3000);
     u_ahb.write(LANE_ERR_ADDR, 32'hffff_ffff);
     steady(200, what);
@@ -555,6 +598,7 @@
           pulse_core_reset(40.0 + real'($urandom % 20));
           wait_core_ready();
           configure(ALIGN_EN);
+          restart_swap($sformatf("deskew round %0d", round));
         end
         1: begin
           rx_rst_n = 8'h00;
@@ -2119,20 +2163,7 @@
   // record word must carry set index. An idle swap can end before the first
   // read returns, so a read of SWAP_BUSY at 1 is not required here.
   task automatic record_after_swap(int index, string what);
-    logic [31:0] status;
-    real         start;
-    start = $realtime;
-    forever begin
-      read_reg(STATUS_ADDR, status);
-      if ((status & SWAP_BUSY) == 0)
-        break;
-      if ($realtime - start > 3000.0) begin
-        fail($sformatf("%s: SWAP_BUSY still set 3 us after the swap request", what));
-        break;
-      end
-    end
-    if ((status & PENDING) != 0)
-      fail($sformatf("%s: STATUS %h, SWAP_BUSY clear with a set pending", what, status));
+    poll_swap_busy(what);
     set_record(1'b1);
     record_expected = index;
     check_enable    = 1'b1;
@@ -2174,6 +2205,7 @@
     index      = add_set(mirrored_set(address));
     active_set = index;
     clear_candidates();
+    expect_swap_now(-1);
     u_ahb.write(CMD_ADDR, LOAD | SWAP_NOW);
     record_after_swap(index, "first set after power-up");
     end_record(index, "first record after power-up");
@@ -2240,6 +2272,488 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // acq_valid from a core reset to the first applied swap
+  // ---------------------------------------------------------------------------
+  // Sets of the tests below, each at its own address, so that every swap
+  // changes the words
+  localparam int          VALID_SETS = 4;
+  localparam logic [7:0]  VALID_BASE = 8'h70;
+  localparam logic [31:0] STEP_CTRL  = 32'h0102_0302;
+
+  bit valid_sets_written = 1'b0;
+  int valid_next = 0;
+
+  task automatic write_valid_sets();
+    for (int i = 0; i < VALID_SETS; i++)
+      write_taps(VALID_BASE + i, random_set());
+    valid_sets_written = 1'b1;
+  endtask
+
+  function automatic int next_valid_address();
+    valid_next = (valid_next + 1) % VALID_SETS;
+    return VALID_BASE + valid_next;
+  endfunction
+
+  // Core reset whose port falls 50 ps after the given number of core edges,
+  // so that the flops behind it are cleared at the third edge after that
+  task automatic core_reset_after_edges(int edges, int cycles);
+    mark_relock();
+    core_cycles(edges);
+    #0.05;
+    core_rst_n = 1'b0;
+    core_cycles(cycles);
+    #0.05;
+    core_rst_n = 1'b1;
+  endtask
+
+  // Registers, alignment, and the words followed while acq_valid is low
+  task automatic restart_core(logic [31:0] ctrl, string what);
+    logic [31:0] status;
+    wait_core_ready();
+    configure(ctrl);
+    wait_status(32'h0000_ff01, 32'h0000_ff01, 3000, {what, ": alignment"});
+    u_ahb.write(LANE_ERR_ADDR, 32'hffff_ffff);
+    read_reg(STATUS_ADDR, status);
+    if ((status & (SWAP_BUSY | PENDING)) != 0)
+      fail($sformatf("%s: STATUS %h after a core reset, expected no set pending and SWAP_BUSY clear", what, status));
+    core_cycles(20);
+    if (active_set >= 0 && !word_tracked)
+      fail($sformatf("%s: output words of set %0d not found after alignment", what, active_set));
+  endtask
+
+  // Bring-up order of the interface with a set of the host's own: taps,
+  // SET_SELECT and OFFSET, then LOAD and SWAP_NOW in one write or two, then
+  // STATUS until SWAP_BUSY is 0
+  task automatic host_start(string what, bit two_writes, output int index);
+    int address;
+    address = next_valid_address();
+    write_offsets(random_set());
+    u_ahb.write(SELECT_ADDR, 32'(address));
+    select_mirror = 8'(address);
+    index = add_set(mirrored_set(address));
+    offer(index);
+    expect_swap_now(index);
+    if (two_writes) begin
+      u_ahb.write(CMD_ADDR, LOAD);
+      u_ahb.write(CMD_ADDR, SWAP_NOW);
+    end else begin
+      u_ahb.write(CMD_ADDR, LOAD | SWAP_NOW);
+    end
+    poll_swap_busy(what);
+    if (active_set != index)
+      fail($sformatf("%s: set %0d active after the swap, expected %0d", what, active_set, index));
+  endtask
+
+  // Next set loaded during a record, left pending for the record end
+  task automatic load_for_record_end(string what, output int index);
+    int address;
+    address = next_valid_address();
+    u_ahb.write(SELECT_ADDR, 32'(address));
+    select_mirror = 8'(address);
+    index = add_set(mirrored_set(address));
+    u_ahb.write(CMD_ADDR, LOAD);
+    wait_status(PENDING, PENDING, 2000, what);
+    offer(index);
+    expect_swap_at_fall(index);
+  endtask
+
+  task automatic expect_rises(int expected, string what);
+    if (valid_rises != expected)
+      fail($sformatf("%s: acq_valid rose %0d times after core resets, expected %0d", what, valid_rises, expected));
+  endtask
+
+  // acq_valid held at 0 since the count of rises was taken, then raised by
+  // a host start, and traffic with it at 1
+  task automatic rise_by_host(int rises, string what);
+    int index;
+    expect_rises(rises, {what, ", before the swap"});
+    host_start(what, 1'b0, index);
+    expect_rises(rises + 1, what);
+    gap_allowed = 1'b0;
+    steady(200, {"after ", what});
+  endtask
+
+  // Every test below starts after power-up or after the core reset between
+  // tests, and needs the words of the active set to be known
+  task automatic valid_begin(string what);
+    int index;
+    if (!stream_ready) begin
+      start_stream(CORE_RESET_MIN, BUS_RESET_MIN, LANE_RESET_MIN);
+      u_ahb.expect_read(ID_ADDR, ID_VALUE, 32'hffff_ffff, "ID");
+    end
+    if (!valid_sets_written)
+      write_valid_sets();
+    check_enable = 1'b1;
+    gap_allowed  = 1'b1;
+    dark_track   = 1'b1;
+    restart_core(ALIGN_EN, what);
+    if (active_set < 0) begin
+      host_start({what, ": first set"}, 1'b0, index);
+      core_reset_after_edges(1, int'(CORE_RESET_MIN));
+      restart_core(ALIGN_EN, what);
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // test=valid_power_up: low from power-up, raised at F+9 of the first swap
+  // ---------------------------------------------------------------------------
+  task automatic test_valid_power_up();
+    int index;
+    start_stream(CORE_RESET_MIN, BUS_RESET_MIN, LANE_RESET_MIN);
+    u_ahb.expect_read(ID_ADDR, ID_VALUE, 32'hffff_ffff, "ID");
+    if (valid_state != VALID_LOW)
+      fail("power-up: the core reset was not seen");
+
+    // Aligned with the banks as they came up, while the sets are written
+    u_ahb.write(CTRL_ADDR, ALIGN_EN);
+    wait_status(32'h0000_ff01, 32'h0000_ff01, 3000, "alignment after power-up");
+    write_valid_sets();
+    u_ahb.expect_read(STATUS_ADDR, 32'h0, SWAP_BUSY | PENDING, "no set pending after power-up");
+
+    // The offsets are written as in the bring-up order, since the testbench's
+    // mirror of them starts unknown when every variable powers up random.
+    write_offsets(random_set());
+
+    // First set swapped at a record end, whose edges the testbench sees
+    check_enable = 1'b1;
+    dark_track   = 1'b1;
+    set_count    = 0;
+    active_set   = -1;
+    clear_candidates();
+    set_record(1'b1);
+    load_for_record_end("first set after power-up", index);
+    core_cycles(20);
+    set_record(1'b0);
+    core_cycles(30);
+    expect_rises(1, "first swap after power-up");
+    if (active_set != index)
+      fail($sformatf("first swap after power-up: set %0d active, expected %0d", active_set, index));
+    u_ahb.expect_read(STATUS_ADDR, 32'h0, SWAP_BUSY | PENDING, "first swap after power-up done");
+
+    gap_allowed = 1'b0;
+    valid_state = VALID_HIGH;
+    steady(300, "after the first swap");
+    valid_state = VALID_FREE;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // test=valid_record_armed: bring-up after core resets, record armed as soon
+  // as SWAP_BUSY reads 0
+  // ---------------------------------------------------------------------------
+  task automatic test_valid_record_armed();
+    int index;
+    int rises;
+    valid_begin("record armed at SWAP_BUSY clear");
+    rises = valid_rises;
+    for (int round = 0; round < 6; round++) begin
+      if (round > 0) begin
+        gap_allowed = 1'b1;
+        #(real'($urandom % 4000) / 1000.0);
+        pulse_core_reset(CORE_RESET_MIN + real'($urandom % 20));
+        restart_core(ALIGN_EN, $sformatf("record armed, round %0d", round));
+      end
+      core_cycles(int'($urandom % 8));
+      bus_cycles(int'($urandom % 4));
+      host_start($sformatf("record armed, round %0d", round), round % 2 == 1, index);
+      set_record(1'b1);
+      record_expected = index;
+      gap_allowed     = 1'b0;
+      end_record(index, $sformatf("record armed, round %0d", round));
+      expect_rises(rises + round + 1, $sformatf("record armed, round %0d", round));
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // test=valid_cancel: a swap cancelled at the banks leaves acq_valid low
+  // ---------------------------------------------------------------------------
+  task automatic test_valid_cancel();
+    int          index;
+    int          old_set;
+    int          rises;
+    int          cancels;
+    int          swaps;
+    valid_begin("cancelled swap");
+    rises   = valid_rises;
+    cancels = cancels_at_fall;
+    swaps   = swaps_at_fall;
+    old_set = active_set;
+    set_record(1'b1);
+    load_for_record_end("cancelled swap", index);
+
+    // One low sample: the record is sampled again at F+1
+    for (int trial = 1; trial <= 2; trial++) begin
+      core_cycles(20 + int'($urandom % 20));
+      set_record(1'b0);
+      set_record(1'b1);
+      core_cycles(60);
+      if (cancels_at_fall != cancels + trial || swaps_at_fall != swaps)
+        fail($sformatf("cancelled swap %0d: %0d cancels and %0d swaps at record ends", trial,
+                       cancels_at_fall - cancels, swaps_at_fall - swaps));
+      u_ahb.expect_read(STATUS_ADDR, SWAP_BUSY | PENDING, SWAP_BUSY | PENDING, "set still pending after a cancelled swap");
+      if (active_set != old_set)
+        fail($sformatf("cancelled swap %0d: set %0d reached acq_data", trial, active_set));
+    end
+    expect_rises(rises, "cancelled swaps");
+
+    // The record ends for good, and the set pending since is applied
+    core_cycles(30);
+    set_record(1'b0);
+    core_cycles(30);
+    expect_rises(rises + 1, "swap after the cancelled ones");
+    if (active_set != index)
+      fail($sformatf("swap after the cancelled ones: set %0d active, expected %0d", active_set, index));
+    u_ahb.expect_read(STATUS_ADDR, 32'h0, SWAP_BUSY | PENDING, "swap after the cancelled ones done");
+    gap_allowed = 1'b0;
+    steady(200, "after the cancelled swaps");
+
+    // Two low samples apply the swap, which then lands inside the record
+    gap_allowed = 1'b1;
+    pulse_core_reset(CORE_RESET_MIN);
+    restart_core(ALIGN_EN, "swap at two low samples");
+    set_record(1'b1);
+    load_for_record_end("swap at two low samples", index);
+    core_cycles(20);
+    record_check = 1'b0;
+    set_record(1'b0);
+    core_cycles(1);
+    set_record(1'b1);
+    core_cycles(30);
+    record_check = 1'b1;
+    expect_rises(rises + 2, "swap at two low samples");
+    if (active_set != index)
+      fail($sformatf("swap at two low samples: set %0d active, expected %0d", active_set, index));
+    set_record(1'b0);
+    steady(100, "after the swap at two low samples");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // test=valid_reset_record: core reset in mid-record
+  // ---------------------------------------------------------------------------
+  task automatic test_valid_reset_record();
+    int          index;
+    int          rises;
+    logic [31:0] value;
+    valid_begin("core reset in a record");
+    host_start("core reset in a record, first set", 1'b0, index);
+    gap_allowed = 1'b0;
+    set_record(1'b1);
+    core_cycles(100 + int'($urandom % 100));
+
+    // The record goes on through the reset and after it
+    gap_allowed = 1'b1;
+    rises = valid_rises;
+    #(real'($urandom % 1000) / 1000.0);
+    pulse_core_reset(CORE_RESET_MIN + real'($urandom % 20));
+    restart_core(ALIGN_EN, "core reset in a record");
+    core_cycles(200);
+
+    // Its end finds no set pending, so nothing is swapped
+    set_record(1'b0);
+    core_cycles(100);
+    read_reg(STATUS_ADDR, value);
+    if ((value & (SWAP_BUSY | PENDING)) != 0)
+      fail($sformatf("record end after a core reset: STATUS %h", value));
+    rise_by_host(rises, "swap after a core reset in a record");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // test=valid_reset_settling: core reset in each settling cycle of a swap
+  // ---------------------------------------------------------------------------
+  // The record falls at F and the reset port 50 ps after edge F+k-3, so
+  // that the core flops are cleared at edge F+k. The banks take the set at
+  // F+4, so from k = 4 on it is active after the reset. At k = 10 acq_valid
+  // is 1 for the one word launched at F+9.
+  task automatic test_valid_reset_settling();
+    int index;
+    int rises;
+    valid_begin("core reset in a swap's settling");
+    for (int k = 4; k <= 10; k++) begin
+      gap_allowed = 1'b1;
+      if (k > 4) begin
+        pulse_core_reset(CORE_RESET_MIN);
+        restart_core(ALIGN_EN, $sformatf("reset at F+%0d", k));
+      end
+      rises = valid_rises;
+      set_record(1'b1);
+      load_for_record_end($sformatf("reset at F+%0d", k), index);
+      core_cycles(20 + int'($urandom % 10));
+      set_record(1'b0);
+      core_reset_after_edges(k - 2, int'(CORE_RESET_MIN) + int'($urandom % 8));
+      expect_rises(rises + (k == 10 ? 1 : 0), $sformatf("reset at F+%0d", k));
+
+      restart_core(ALIGN_EN, $sformatf("reset at F+%0d", k));
+      if (active_set != index)
+        fail($sformatf("reset at F+%0d: set %0d active after the reset, expected %0d", k, active_set, index));
+      core_cycles(100);
+      rise_by_host(rises + (k == 10 ? 1 : 0), $sformatf("swap after the reset at F+%0d", k));
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // test=valid_host_reset: hresetn alone leaves acq_valid as it is
+  // ---------------------------------------------------------------------------
+  task automatic test_valid_host_reset();
+    int index;
+    int rises;
+    valid_begin("host reset");
+
+    // acq_valid at 1
+    host_start("host reset, valid", 1'b0, index);
+    gap_allowed = 1'b0;
+    valid_state = VALID_HIGH;
+    steady(100, "before host resets");
+    pulse_bus_reset(BUS_RESET_MIN);
+    bus_cycles(8);
+    u_ahb.expect_read(CTRL_ADDR, ALIGN_EN, 32'hffff_ffff, "CTRL kept over a host reset");
+    #(real'($urandom % 4000) / 1000.0);
+    pulse_bus_reset(200.0);
+    steady(300, "after host resets with acq_valid at 1");
+    valid_state = VALID_FREE;
+
+    // acq_valid at 0 after a core reset
+    gap_allowed = 1'b1;
+    pulse_core_reset(CORE_RESET_MIN);
+    restart_core(ALIGN_EN, "host reset, no valid");
+    rises = valid_rises;
+    pulse_bus_reset(BUS_RESET_MIN);
+    bus_cycles(8);
+    #(real'($urandom % 4000) / 1000.0);
+    pulse_bus_reset(200.0);
+    bus_cycles(8);
+    u_ahb.expect_read(CTRL_ADDR, ALIGN_EN, 32'hffff_ffff, "CTRL kept over host resets");
+    core_cycles(500);
+    rise_by_host(rises, "swap after host resets with acq_valid at 0");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // test=valid_estimator: estimator swap after a host start
+  // ---------------------------------------------------------------------------
+  task automatic test_valid_estimator();
+    coef_set_t   old_set;
+    coef_set_t   new_set;
+    int          index;
+    int          steps;
+    int          swaps;
+    valid_begin("estimator after a host start");
+    host_start("estimator after a host start", 1'b0, index);
+    old_set = sets[index];
+    gap_allowed = 1'b0;
+    valid_state = VALID_HIGH;
+
+    // One block and one step inside a record
+    set_record(1'b1);
+    u_ahb.write(EST_CTRL_ADDR, STEP_CTRL);
+    u_ahb.write(CTRL_ADDR, ALIGN_EN | EST_EN);
+    wait_steps(1, 4000, steps);
+    if (steps != 1)
+      fail($sformatf("estimator after a host start took %0d steps, expected 1", steps));
+    wait_status(32'h6, 32'h6, 2000, "estimator step pending");
+    read_set(select_mirror, new_set);
+    check_step(old_set, new_set, 2, 1, 3);
+    for (int p = 0; p < 8; p++) begin
+      sram_mirror[p][select_mirror] = new_set.taps[p];
+      offset_mirror[p]              = new_set.offsets[p];
+    end
+    index = add_set(new_set);
+    offer(index);
+    expect_swap_at_fall(index);
+
+    // Swapped at the record end, with acq_valid held
+    swaps = swaps_at_fall;
+    core_cycles(20);
+    set_record(1'b0);
+    core_cycles(30);
+    if (swaps_at_fall != swaps + 1 || active_set != index)
+      fail($sformatf("estimator's set %0d not swapped at the record end (set %0d active)", index, active_set));
+    u_ahb.expect_read(STATUS_ADDR, 32'h0, 32'h4, "EST_BUSY clear once the step's set is swapped");
+    u_ahb.write(CTRL_ADDR, ALIGN_EN);
+    steady(100, "after the estimator's swap");
+    valid_state = VALID_FREE;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // test=valid_swap_now_alone: SWAP_NOW with the estimator enabled waits for
+  // a host load
+  // ---------------------------------------------------------------------------
+  task automatic read_pairs(output logic [63:0] words [8]);
+    logic [31:0] half;
+    for (int i = 0; i < 8; i++) begin
+      u_ahb.read(BLOCK_ADDR | 16'((i / 4) << 11) | 16'((i % 4) << 3), half);
+      words[i][31:0] = half;
+      u_ahb.read(BLOCK_ADDR | 16'((i / 4) << 11) | 16'((i % 4) << 3) | 16'h4, half);
+      words[i][63:32] = half;
+    end
+  endtask
+
+  task automatic test_valid_swap_now_alone();
+    logic [63:0] first_words [8];
+    logic [63:0] later_words [8];
+    int          index;
+    int          address;
+    int          rises;
+    int          steps;
+    valid_begin("SWAP_NOW alone");
+    read_pairs(first_words);
+
+    // Only SWAP_NOW after the core reset
+    rises = valid_rises;
+    u_ahb.write(EST_CTRL_ADDR, STEP_CTRL);
+    u_ahb.write(CTRL_ADDR, ALIGN_EN | EST_EN);
+    u_ahb.write(CMD_ADDR, SWAP_NOW);
+    u_ahb.expect_read(STATUS_ADDR, SWAP_BUSY, SWAP_BUSY | PENDING | 32'h4, "SWAP_NOW alone, at once");
+    core_cycles(2000);
+    u_ahb.expect_read(STATUS_ADDR, SWAP_BUSY, SWAP_BUSY | PENDING | 32'h4, "SWAP_NOW alone, 2 us later");
+    u_ahb.expect_read(EST_STATUS_ADDR, 32'h0, 32'hffff_ffff, "no step after SWAP_NOW alone");
+    read_pairs(later_words);
+    for (int i = 0; i < 8; i++)
+      if (later_words[i] !== first_words[i])
+        fail($sformatf("SWAP_NOW alone: block %0d word %0d changed from %h to %h", i / 4, i % 4, first_words[i], later_words[i]));
+    expect_rises(rises, "SWAP_NOW alone");
+
+    // A host load is swapped at once and starts the estimator
+    address = next_valid_address();
+    u_ahb.write(SELECT_ADDR, 32'(address));
+    select_mirror = 8'(address);
+    index = add_set(mirrored_set(address));
+    offer(index);
+    expect_swap_now(index);
+    u_ahb.write(CMD_ADDR, LOAD);
+    poll_swap_busy("host load after SWAP_NOW alone");
+    expect_rises(rises + 1, "host load after SWAP_NOW alone");
+    if (active_set != index)
+      fail($sformatf("host load after SWAP_NOW alone: set %0d active, expected %0d", active_set, index));
+    gap_allowed = 1'b0;
+    wait_steps(1, 4000, steps);
+    if (steps != 1)
+      fail($sformatf("estimator took %0d steps after the host load, expected 1", steps));
+    u_ahb.expect_read(STATUS_ADDR, 32'h6, 32'h6, "estimator's set pending after the host load");
+    read_pairs(later_words);
+    if (later_words[0] === first_words[0] && later_words[1] === first_words[1])
+      fail("host load after SWAP_NOW alone: block 0 not captured");
+    u_ahb.write(CTRL_ADDR, ALIGN_EN);
+    steady(100, "after the host load");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Tests after the first in a run
+  // ---------------------------------------------------------------------------
+  // Each starts after a core reset, with the banks and SRAMs as the last
+  // test left them
+  task automatic next_test();
+    set_record(1'b0);
+    record_expected = -1;
+    record_check    = 1'b1;
+    window_open     = 1'b0;
+    dark_track      = 1'b0;
+    gap_allowed     = 1'b1;
+    core_cycles(RECORD_LOW_MIN);
+    pulse_core_reset(CORE_RESET_MIN);
+    wait_core_ready();
+    check_enable = 1'b0;
+    clear_candidates();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // test=golden: the reference model's vectors
   // ---------------------------------------------------------------------------
   task automatic test_golden();
@@ -2289,24 +2803,53 @@
     finish_bench();
   end
 
+  task automatic run_test(string name);
+    int failures_before;
+    failures_before = failures;
+    shown = 0;
+    $display("[%0t] test %s", $realtime, name);
+    case (name)
+      "workload":             test_workload();
+      "deskew":               test_deskew();
+      "resets":               test_resets();
+      "reset_min":            test_reset_min();
+      "ahb":                  test_ahb();
+      "swap":                 test_swap();
+      "estimator":            test_estimator();
+      "lane_errors":          test_lane_errors();
+      "golden":               test_golden();
+      "restart":              test_restart();
+      "swap_idle":            test_swap_idle();
+      "valid_power_up":       test_valid_power_up();
+      "valid_record_armed":   test_valid_record_armed();
+      "valid_cancel":         test_valid_cancel();
+      "valid_reset_record":   test_valid_reset_record();
+      "valid_reset_settling": test_valid_reset_settling();
+      "valid_host_reset":     test_valid_host_reset();
+      "valid_estimator":      test_valid_estimator();
+      "valid_swap_now_alone": test_valid_swap_now_alone();
+      default:                fail($sformatf("unknown test %s", name));
+    endcase
+    $display("[%0t] test %s: %0d failures", $realtime, name, failures - failures_before);
+  endtask
+
+  // +test takes one name or several, separated by commas
   initial begin
+    int    first;
+    string name;
     #0.002;
     random_skews(12000);
     select_mirror = 8'h0;
-    case (test_name)
-      "workload":    test_workload();
-      "deskew":      test_deskew();
-      "resets":      test_resets();
-      "reset_min":   test_reset_min();
-      "ahb":         test_ahb();
-      "swap":        test_swap();
-      "estimator":   test_estimator();
-      "lane_errors": test_lane_errors();
-      "golden":      test_golden();
-      "restart":     test_restart();
-      "swap_idle":   test_swap_idle();
-      default:       fail($sformatf("unknown test %s", test_name));
-    endcase
+    first = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name.getc(i) == ",") begin
+        name = test_name.substr(first, i - 1);
+        if (first > 0)
+          next_test();
+        run_test(name);
+        first = i + 1;
+      end
+    end
     if (checked == 0)
       fail("no output vector was checked");
     finish_bench();
