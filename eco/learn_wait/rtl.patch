--- a/rtl/rpm_slice_credit.sv
+++ b/rtl/rpm_slice_credit.sv
@@ -1,7 +1,7 @@
 // Learn credits and the wait flag. Joins and frees can return up to three
 // credits in one cycle, so the owed credits are counted and lrn_credit pulses
 // once a cycle until none is owed. lrn_wait rises once the oldest waiting
-// learn has lost the macro port to lookups for 16 cycles in a row.
+// learn has lost the macro port to lookups for 8 cycles in a row.
 module rpm_slice_credit
   import rpm_pkg::*;
 (
@@ -44,19 +44,19 @@
     end
   end
 
-  // Wait count, held at 16
-  logic [4:0] wait_q;
+  // Wait count, held at 8
+  logic [3:0] wait_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       wait_q <= '0;
     end else if (!learn_waiting | !learn_blocked) begin
       wait_q <= '0;
-    end else if (!wait_q[4]) begin
+    end else if (!wait_q[3]) begin
       wait_q <= wait_q + 1'b1;
     end
   end
 
-  assign lrn_wait = wait_q[4];
+  assign lrn_wait = wait_q[3];
 
 endmodule
