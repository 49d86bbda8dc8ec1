Testbench cases at 833 ps
=========================

The grade's sign-off runs the same twelve cases as release 1.3, with the core clock at 833 ps
(the bench rounds it to 834 ps) and fab_clk still at 2 ns. Two of the deliberate faults that the
configurations plant passed at that clock, although the cases still passed on the good RTL: the
cases are cycle-exact, and an AHB-Lite access on fab_clk takes 2.4 core cycles a fab cycle at
833 ps against 2.25 at 889 ps, so two scenarios no longer lined up.

=============================  ==================  ==============  ==============
fault (tests/faults)           case                889 ps          833 ps, before
=============================  ==================  ==============  ==============
second2_ager_clears_claimed    ager_pending_fabric caught          not caught
second5_payload_reset          fab_reset           caught          not caught
=============================  ==================  ==============  ==============

The bench takes twelve runs at most, so a thirteenth case was not an option, and the locked cases
stay as they are. The grade gets its own copy instead: ``eco/grade_1200/cases.patch`` adds an
option ``--core-period-ns`` to the reference model and retimes the two scenarios for the faster
clock, and ``eco/grade_1200/tb.patch`` points the grade's copy of the testbench at
``build/grade_1200/cases``. ``make grade-1200-src`` applies both to a copy and writes the cases.
With the default period the patched model writes all 36 case files byte-identical to
``tests/cases``. At 833 ps only ``ager_pending_fabric.rev.hex`` and ``fab_reset.ops.hex`` differ.

Ager walk
---------

At 889 ps the chain map writes of ``start()`` end at fab cycle 207 (core cycle about 466), and the
filler and key learns then hold slice 0's macro for about 20 cycles near set 63. The lookups on
slice 0 begin at record 216, so the ager stops at set 68, reads it at epoch 72 at record 3700 and
waits to clear ways 0 and 1. The relearn at epoch 128 claims way 1, and the faulty ager clears it
anyway. At 833 ps the same register accesses end about 30 core cycles later, after slice 0's
lookups have begun, the learns no longer hold the ager back, and it walks on to set 73, which
holds no key. With the lookups on slice 0 starting after 196 records instead of 216, the ager
stops at set 68 again. Any count from 184 to 206 catches the fault at 833 ps, and 182 misses it.

Fabric reset in a chain map commit
----------------------------------

The faulty reset does harm only when the core starts an access after the fab_clk edge at which the
reset clears the request, and before its request synchronizer drops the request. Only the reset
at delay 2 of the chain map commit loop can land there. At 889 ps the core started that write after
the clearing edge, wrote 0 to CTRL instead of committing MAP[3], and the final read of CTRL caught
it. At 833 ps the core starts it just before that edge. A wait of five core cycles after the low
word moves the cut to a phase at which the core starts after the edge. Waits of 3 to 7, 10 to 12,
15 to 19 and 22 to 24 cycles all catch the fault, and 5 lies in the middle of the first window.

Results
-------

Run with the Verilator benches that the sign-off runs built, on the grade's copy of the cases.

=====================================================  ==========================
run at 833 ps                                          result
=====================================================  ==========================
good RTL, all twelve cases                             BENCH PASS
second2_ager_clears_claimed, ager_pending_fabric       fails (rev descriptor 6404)
second5_payload_reset, fab_reset                       fails (CTRL reads 0)
fab_reset with bench periods of 0.826 to 0.840 ns      fault caught, good passes
slice faults check (``--only faults``)                 7 of 7 caught
=====================================================  ==========================

The retimed cases are the grade's alone: the new ager walk does not catch its fault at 889 ps,
which release 1.3's cases do. Both fixes still rest on one point of each scenario (record 3700 of
the walk and the reset at delay 2), so a later change of the register path's latency can move
them again. The cases were run in Verilator only, not in the project's four-state simulator.
