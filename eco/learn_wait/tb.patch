--- a/tb/rpm_slice_tb.sv
+++ b/tb/rpm_slice_tb.sv
@@ -10,7 +10,7 @@
   localparam int ERROR_LIMIT = 40;
   localparam int LATENCY = 3;
   localparam int READY_CYCLES = 257;
-  localparam int WAIT_LIMIT = 16;
+  localparam int WAIT_LIMIT = 8;
   localparam int DRAIN_LIMIT = 400;
   localparam longint WATCHDOG_CYCLES = 200000;
   localparam int AGER_WRAP_FIRST = 762;
@@ -460,7 +460,7 @@
     drain("invalidates");
     expect_keys(1, 4);
 
-    // lrn_wait after 16 lost cycles, and low again once the learn has its cycle
+    // lrn_wait after 8 lost cycles, and low again once the learn has its cycle
     key_set[5] = 8'd11;
     put_learn(5, bind_of(5, 0), 1'b0);
     start = edge_count + 1;
@@ -894,6 +894,39 @@
     trial = "";
   endtask
 
+  // Invalidates in every pending entry
+  // Lookups in every cycle keep the learns in their entries, so the learns of other keys take
+  // entries 0 to entry - 1 and the invalidate takes the entry under test. Its write must clear the
+  // key, so the lookup after the drain must miss.
+  task automatic run_invalidate_entries();
+    int base;
+    for (int entry = 0; entry < CREDITS; entry++) begin
+      base = 100 + 20 * entry;
+      trial = $sformatf(" (invalidate in entry %0d)", entry);
+      key_set[base] = INDEX_W'(40 + entry);
+      put_learn(base, bind_of(base, 0), 1'b0);
+      step();
+      drain("invalidate setup");
+      expect_keys(base, 1);
+
+      for (int k = 1; k <= entry; k++) begin
+        key_set[base + k] = INDEX_W'(60 + k);
+        put_learn(base + k, bind_of(base + k, 0), 1'b0);
+        put_lookup(base);
+        step();
+      end
+      put_learn(base, '0, 1'b1);
+      put_lookup(base);
+      step();
+      repeat (4) begin
+        put_lookup(base);
+        step();
+      end
+      drain("invalidates by entry");
+      expect_keys(base, entry + 1);
+    end
+  endtask
+
   // Run selection
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
@@ -908,6 +941,7 @@
       "three_credits": run_three_credits();
       "early_free": run_early_free();
       "write_join": run_write_join();
+      "invalidate_entries": run_invalidate_entries();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     trial = "";
