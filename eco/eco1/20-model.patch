diff -ruN a/model/imc_model.py b/model/imc_model.py
--- a/model/imc_model.py
+++ b/model/imc_model.py
@@ -406,6 +406,7 @@
         self.swap_now = False
         self.in_flight = False
         self.settling = 0
+        self.coef_set_active = False
 
     @property
     def busy(self):
@@ -426,6 +427,12 @@
         applied = bank_swap and not bank_record_active
         if self.settling:
             self.settling -= 1
+
+        # Set by the fourth settling stage at F+8, one edge before the
+        # acq_valid register takes it with the first word of the new set
+        if self.settling == 1:
+            self.coef_set_active = True
+
         if bank_swap:
             self.in_flight = False
         if applied:
@@ -672,6 +679,13 @@
         self.estimator.decimator.blocks = blocks
         for partition in self.partitions:
             partition.clear_ports()
+        outputs, overranges, _ = self.acq
+        self.acq = (outputs, overranges, False)
+
+    def host_reset(self):
+        # hresetn clears the AHB slave and the request crossing only, and the
+        # model's whole transfers hold no state there, so nothing changes
+        pass
 
     @property
     def pending(self):
@@ -809,9 +823,13 @@
         overranges = [ovr for _, ovr, _ in results]
         out_valid = all(v for _, _, v in results)
         generation = self.partitions[0].output_generation
-        self.estimator_clock(outputs, out_valid, generation)
+
+        # acq_valid held from a core reset until the first applied swap, and
+        # the estimator samples the held flag
+        acq_valid = out_valid and self.swap_control.coef_set_active
+        self.estimator_clock(outputs, acq_valid, generation)
         acq = self.acq
-        self.acq = (outputs, overranges, out_valid)
+        self.acq = (outputs, overranges, acq_valid)
         return acq
 
     # AHB-Lite slave
