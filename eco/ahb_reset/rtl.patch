--- a/rtl/rpm_ahb_slave.sv
+++ b/rtl/rpm_ahb_slave.sv
@@ -1,8 +1,9 @@
 // AHB-Lite slave for the register map. Each word access waits for the core
 // to acknowledge. Other sizes, unaligned or unmapped addresses, and every
 // access while the core is not ready end with the two-cycle ERROR response.
-// The address phase is also kept in flops without reset, so an access taken
-// in the last cycle of the synchronized reset is answered once it ends.
+// An address phase sampled while the synchronized fabric reset is still low
+// is held with wait states: it is served once the reset ends if fab_rst_n
+// had risen by its edge, and refused with ERROR otherwise.
 module rpm_ahb_slave (
   input  logic        clk,
   input  logic        rst_n,
@@ -33,7 +34,11 @@
 
   logic        transfer;
   logic        take;
-  logic        captured;
+  logic        sampled;
+  logic        held;
+  logic        running;
+  logic        kept;
+  logic        cut_off;
   logic [11:0] offset;
   logic [2:0]  size;
   logic [11:0] phase_offset;
@@ -52,7 +57,6 @@
 
   // Address phase, every edge, no reset
   always_ff @(posedge clk) begin
-    captured <= transfer;
     if (transfer) begin
       offset <= haddr[11:0];
       write <= hwrite;
@@ -62,17 +66,23 @@
 
   assign address = offset[11:2];
 
-  // The masters leave reset with the fabric reset, so their first address
-  // phase is sampled no earlier than the last edge of the synchronized reset.
-  // It is still flagged at the first edge out of reset and is taken from the
-  // flops above. At any other idle edge the flag is low, because the transfer
-  // it marks was taken at the edge before.
-  assign take = transfer | captured;
+  // Phases sampled in the synchronized reset. rst_n rises two edges after
+  // fab_rst_n, so a phase still held two edges after it was sampled, with
+  // rst_n still low, was sampled while fab_rst_n was low. These flags need no
+  // reset, since every reset edge rewrites them from the bus.
+  always_ff @(posedge clk) begin
+    sampled <= ~rst_n & transfer;
+    held <= ~rst_n & sampled & ~ready_q & ~error_first;
+    running <= rst_n;
+  end
+
+  assign kept = sampled | held;
+  assign take = transfer | kept;
 
   // Decode
-  assign phase_offset = captured ? offset : haddr[11:0];
-  assign phase_write = captured ? write : hwrite;
-  assign phase_size = captured ? size : hsize;
+  assign phase_offset = kept ? offset : haddr[11:0];
+  assign phase_write = kept ? write : hwrite;
+  assign phase_size = kept ? size : hsize;
   assign word = phase_offset[11:2];
   assign mapped = phase_offset[11] | (word[9:3] == 7'd0 & word[2:0] != 3'd3);
   assign read_only = ~phase_offset[11] & (word[2] | (word[1:0] == 2'd2));
@@ -84,16 +94,27 @@
   assign abort = (pending | waiting) & ~core_ready;
   assign write_data = hwdata;
 
-  // In reset HREADYOUT is low only in the data phase of an address phase
-  // sampled at that edge. After the first reset edge the masters are idle, so
-  // it is high for the rest of the reset.
+  // A reset edge refuses a phase sampled at the first edge of the reset, one
+  // held from before fab_rst_n rose, and a data phase that it cuts off before
+  // the core's acknowledge.
+  assign cut_off = held | (transfer & running) | pending | (waiting & ~done);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pending <= 1'b0;
       waiting <= 1'b0;
-      error_first <= 1'b0;
-      ready_q <= ~transfer;
-      hresp <= 1'b0;
+      if (error_first) begin
+        error_first <= 1'b0;
+        ready_q <= 1'b1;
+      end else if (cut_off) begin
+        error_first <= 1'b1;
+        ready_q <= 1'b0;
+        hresp <= 1'b1;
+      end else begin
+        error_first <= 1'b0;
+        ready_q <= ~(transfer | sampled);
+        hresp <= 1'b0;
+      end
     end else if (error_first) begin
       error_first <= 1'b0;
       ready_q <= 1'b1;
