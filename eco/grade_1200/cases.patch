--- a/refmodel/rpm_ref.py
+++ b/refmodel/rpm_ref.py
@@ -428,6 +428,9 @@
 
 
 class Case:
+    # Core clock period of the speed grade, for the few schedules that depend on it
+    core_period_ns = 0.889
+
     def __init__(self, name, seed):
         self.name = name
         self.rng = random.Random(seed)
@@ -1476,8 +1479,15 @@
     # both new. Then a plain reset between accesses.
     target = 3
     new = binding(rng.getrandbits(24), rng.randrange(1, 256), rng.getrandbits(32))
+    # Only the cut at delay 2 clears the request while the core may still start on it. At
+    # 0.833 ns the core starts that write just before the reset edge, which hides a cleared
+    # address. Five core cycles after the low word move the cut to a phase at which the core
+    # starts after that edge (waits of 3 to 7 cycles all do).
+    settle = 0 if case.core_period_ns > 0.86 else 5
     for delay in range(0, 8):
         case.write(REG_MAP + 8 * target, new & MASK32)
+        if settle:
+            case.wait(settle)
         case.op(OP_FAB_RESET_AHB, 1, REG_MAP + 8 * target + 4, new >> 32, delay, 2 + delay % 3)
         case.read(REG_MAP + 8 * target + 4, alt=new >> 32, pair="first")
         case.read(REG_MAP + 8 * target, alt=new & MASK32, pair="second")
@@ -1689,7 +1699,11 @@
     # there and gets no macro cycle until they end. Record 3700 comes one cycle late, at about
     # epoch 75, and in that idle cycle the ager reads its set, finds the two ways aged and then
     # waits to clear them.
-    walk_lookups = 216
+    # At 0.889 ns the learns below reach slice 0 before its lookups and hold the ager back for
+    # about 20 cycles near set 63. With a faster core clock the chain map writes end later in
+    # core cycles, the learns come after the lookups have begun and the ager walks on past set
+    # 71, so the lookups on slice 0 start 20 cycles sooner to stop it at set 68 again.
+    walk_lookups = 216 if case.core_period_ns > 0.86 else 196
     candidates = range(64, 72)
     flood = case.phase()
     for n in range(6400):
@@ -1869,7 +1883,9 @@
     parser.add_argument("--out", default="tests/cases")
     parser.add_argument("--seed", type=int, default=7)
     parser.add_argument("--only", nargs="*")
+    parser.add_argument("--core-period-ns", type=float, default=Case.core_period_ns)
     args = parser.parse_args()
+    Case.core_period_ns = args.core_period_ns
     os.makedirs(args.out, exist_ok=True)
     command = "make bench-cases (python3 refmodel/rpm_ref.py)"
     for number, builder in enumerate(CASES):
