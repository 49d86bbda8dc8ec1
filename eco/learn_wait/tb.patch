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
