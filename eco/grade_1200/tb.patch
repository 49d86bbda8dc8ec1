--- a/tb/rpm_tb.sv
+++ b/tb/rpm_tb.sv
@@ -1048,9 +1048,10 @@
       $finish;
     end
     for (int i = 0; i < OPS_MAX; i++) ops_mem[i] = '0;
-    $readmemh($sformatf("tests/cases/%s.ops.hex", test_name), ops_mem);
-    $readmemh($sformatf("tests/cases/%s.fwd.hex", test_name), fwd_mem);
-    $readmemh($sformatf("tests/cases/%s.rev.hex", test_name), rev_mem);
+    // The 1.2 GHz grade's cases, whose ager walk is timed for its core clock
+    $readmemh($sformatf("build/grade_1200/cases/%s.ops.hex", test_name), ops_mem);
+    $readmemh($sformatf("build/grade_1200/cases/%s.fwd.hex", test_name), fwd_mem);
+    $readmemh($sformatf("build/grade_1200/cases/%s.rev.hex", test_name), rev_mem);
     op = op_t'(ops_mem[0]);
     if (op.code != OP_COUNTS) begin
       $display("case %s could not be read", test_name);
