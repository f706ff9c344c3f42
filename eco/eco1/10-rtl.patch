diff -ruN a/rtl/acq_out.sv b/rtl/acq_out.sv
--- a/rtl/acq_out.sv
+++ b/rtl/acq_out.sv
@@ -8,6 +8,7 @@
   input  logic [7:0][15:0] out_data,
   input  logic [7:0]       out_overrange,
   input  logic [7:0]       out_valid,
+  input  logic             coef_set_active,
   input  logic             acq_record_active,
   output logic [127:0]     acq_data,
   output logic [7:0]       acq_overrange,
@@ -27,7 +28,7 @@
     if (!rst_n) begin
       acq_valid <= 1'b0;
     end else begin
-      acq_valid <= &out_valid;
+      acq_valid <= &out_valid & coef_set_active;
     end
   end
 
diff -ruN a/rtl/imc_top.sv b/rtl/imc_top.sv
--- a/rtl/imc_top.sv
+++ b/rtl/imc_top.sv
@@ -453,6 +453,7 @@
   logic swap_now;
   logic applied;
   logic swap_busy;
+  logic coef_set_active;
 
   acq_out u_acq (
     .clk               (core_clk),
@@ -460,6 +461,7 @@
     .out_data          (out_data),
     .out_overrange     (out_overrange),
     .out_valid         (out_valid),
+    .coef_set_active   (coef_set_active),
     .acq_record_active (acq_record_active),
     .acq_data          (acq_data),
     .acq_overrange     (acq_overrange),
@@ -477,7 +479,8 @@
     .coef_swap       (coef_swap),
     .record_active   (record_active),
     .applied         (applied),
-    .swap_busy       (swap_busy)
+    .swap_busy       (swap_busy),
+    .coef_set_active (coef_set_active)
   );
 
   // ---------------------------------------------------------------------------
diff -ruN a/rtl/swap_ctrl.sv b/rtl/swap_ctrl.sv
--- a/rtl/swap_ctrl.sv
+++ b/rtl/swap_ctrl.sv
@@ -12,7 +12,8 @@
   output logic [7:0] coef_swap,
   output logic [7:0] record_active,
   output logic       applied,
-  output logic       swap_busy
+  output logic       swap_busy,
+  output logic       coef_set_active
 );
 
   // ---------------------------------------------------------------------------
@@ -103,4 +104,17 @@
 
   assign swap_busy = swap_now | swap_requested | pending | (|settling);
 
+  // ---------------------------------------------------------------------------
+  // Set in use
+  // ---------------------------------------------------------------------------
+  // Set from the stage one edge ahead of the last, so that acq_valid rises
+  // at F+9 together with the first word of the new set
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      coef_set_active <= 1'b0;
+    end else if (settling[3]) begin
+      coef_set_active <= 1'b1;
+    end
+  end
+
 endmodule
