diff -ruN a/tb/deskew_tb.sv b/tb/deskew_tb.sv
--- a/tb/deskew_tb.sv
+++ b/tb/deskew_tb.sv
@@ -12,6 +12,7 @@
   localparam logic [15:0] ERR_ADDR    = 16'h000C;
   localparam logic [15:0] SELECT_ADDR = 16'h0014;
   localparam logic [15:0] CMD_ADDR    = 16'h0018;
+  localparam logic [15:0] OFFSET_ADDR = 16'h0040;
   localparam logic [15:0] COEF_ADDR   = 16'h8000;
   localparam int          RESETS      = 20;
   localparam int          LATENCY_MAX = 11;
@@ -247,7 +248,7 @@
     fail("core-side registers answer ERROR after the core reset");
   endtask
 
-  task automatic load_unity();
+  task automatic write_unity();
     coef_set_t set;
     set = '0;
     for (int p = 0; p < 8; p++)
@@ -256,11 +257,57 @@
       for (int w = 0; w < 4; w++)
         u_ahb.write(COEF_ADDR | 16'(p << 12) | 16'(w << 2), set.taps[p][32*w +: 32]);
     void'(add_set(set));
-    u_ahb.write(SELECT_ADDR, 32'h0);
-    u_ahb.write(CMD_ADDR, 32'h1);
-    wait_status(32'h2, 32'h2, 2000, "load");
-    u_ahb.write(CMD_ADDR, 32'h2);
-    wait_status(32'h2, 32'h0, 2000, "swap");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Bring-up swap
+  // ---------------------------------------------------------------------------
+  // The host order of the interface, on the unity set that the SRAMs keep
+  // through every reset. acq_valid must hold valid_before at every edge until
+  // SWAP_BUSY falls and read valid_after at that edge, so after a core reset
+  // it rises exactly with the first word of the swapped set.
+  int bring_ups   = 0;
+  int valid_rises = 0;
+
+  task automatic bring_up(logic valid_before, logic valid_after, string what);
+    bit   busy_seen;
+    bit   fell;
+    bit   wrong_before;
+    logic valid_at_fall;
+    busy_seen    = 1'b0;
+    fell         = 1'b0;
+    wrong_before = 1'b0;
+    fork
+      begin
+        u_ahb.write(SELECT_ADDR, 32'h0);
+        for (int p = 0; p < 8; p++)
+          u_ahb.write(OFFSET_ADDR + 16'(4 * p), 32'h0);
+        u_ahb.write(CMD_ADDR, 32'h3);
+        expect_swap_now(-1);
+        wait_status(32'h8, 32'h0, 2000, $sformatf("bring-up swap %s", what));
+      end
+      for (int cycle = 0; cycle < 4000 && !fell; cycle++) begin
+        @(posedge core_clk);
+        #0.01;
+        if (dut.swap_busy === 1'b1) begin
+          busy_seen = 1'b1;
+        end else if (busy_seen) begin
+          fell          = 1'b1;
+          valid_at_fall = acq_valid;
+        end
+        if (!fell && acq_valid !== valid_before && !wrong_before) begin
+          wrong_before = 1'b1;
+          fail($sformatf("%s: acq_valid %b before SWAP_BUSY fell, expected %b", what, acq_valid, valid_before));
+        end
+      end
+    join
+    bring_ups = bring_ups + 1;
+    if (!fell)
+      fail($sformatf("%s: SWAP_BUSY did not rise and fall", what));
+    else if (valid_at_fall !== valid_after)
+      fail($sformatf("%s: acq_valid %b at the edge where SWAP_BUSY fell, expected %b", what, valid_at_fall, valid_after));
+    else if (!valid_before && valid_after && !wrong_before)
+      valid_rises = valid_rises + 1;
     active_set = 0;
   endtask
 
@@ -292,6 +339,8 @@
       @(negedge core_clk);
       if (dut.acq_data[15:0] === expected_phase0 && dut.acq_data[31:16] === expected_phase1) begin
         edges = count;
+        if (acq_valid !== 1'b1)
+          fail($sformatf("marker vector reached acq_data without acq_valid, %0d edges after its read", count));
         break;
       end
     end
@@ -329,6 +378,7 @@
     word_before = -1;
     fork
       u_ahb.write(CMD_ADDR, 32'h3);
+      expect_swap_now(-1);
       for (int cycle = 0; cycle < 2000 && !fell; cycle++) begin
         @(posedge core_clk);
         #0.01;
@@ -384,7 +434,8 @@
     hresetn    = 1'b1;
     rx_rst_n   = 8'hff;
     repeat (4) @(posedge hclk);
-    load_unity();
+    write_unity();
+    bring_up(1'b0, 1'b0, "at power-up");
     check_enable = 1'b1;
 
     for (int round = 0; round < RESETS; round++) begin
@@ -429,6 +480,7 @@
       wait_status(32'h0000_ff01, 32'h0000_ff01, 3000, $sformatf("alignment after reset %0d", round));
       slip_limit_ps[late] = 2000;
       repeat (40) @(posedge core_clk);
+      bring_up(kind[round] != 0, 1'b1, $sformatf("after reset %0d", round));
       u_ahb.write(ERR_ADDR, 32'hffff_ffff);
       gap_allowed = 1'b0;
       measure(latency[round]);
@@ -477,6 +529,7 @@
 `else
     $display("reset synchronizer edge checks not run, the netlists have no synchronizer hierarchy");
 `endif
+    $display("bring-up swaps %0d, acq_valid rose at the fall of SWAP_BUSY after %0d core resets", bring_ups, valid_rises);
     $display("checked %0d vectors over %0d resets, latency %0d edges, %0d cycles", checked, RESETS, reference, reference + 1);
     if (failures == 0)
       $display("DESKEW PASS");
