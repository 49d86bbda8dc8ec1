Runs s6 and e9: lrn_wait at 8, the ECO of release 1.2
=====================================================

Under one hot slice (test=hot_slice, slice 2 taking a lookup in every cycle) the forward path of
release 1.1 passed 0.103 descriptors a cycle, because that slice's learns got the macro port only
when lrn_wait rose after 16 lost cycles (finding B4). Run s6 makes the threshold 8 as a functional
ECO on the routed slice of run s5, and run e9 is the routed top of run e8 with the ECO'd slice in
its four places. Both start from the 1.1 databases that ``make`` rebuilds from the frozen sources.

The change
----------

The patch ``eco/learn_wait/rtl.patch`` makes the wait count of ``rpm_slice_credit`` four bits wide,
saturating at 8, with lrn_wait taken from bit 3. We first compared the released netlist with the
patched RTL (``make build/eco/learn_wait/rpm_slice/released_eq/report.json``). The proof fails, and
lrn_wait is the only output that differs. The equivalence checker's lines of both proofs are in
``tools/log_excerpts.rst``.

In the released netlist the count's enable is the QN of bit 4 (that is, "not yet 16"), read by
two gates, and lrn_wait is an inverter of the same QN. The adder of the count already inverts the
QN of bit 3 for its own use. The ECO stage (``flow/rpm_slice/learn_wait_eco.tcl``) finds these
cells from the count's registers and rewires three pins:

.. code-block:: text

   eco: rewire _21853_/A2 from _02682_ (wait_q[4] QN) to _02681_ (wait_q[3] QN)
   eco: rewire _21851_/A from _02682_ (wait_q[4] QN) to _02681_ (wait_q[3] QN)
   eco: rewire port lrn_wait from lrn_wait (wait_q[4] inverted) to _12413_ (wait_q[3] inverted)
   eco: 4 nets routed again: _02681_ _02682_ _12413_ lrn_wait

The port's new net takes the name lrn_wait, and the old one the name _12413_. _21853_ is the
next-state gate of bit 0 and _21851_ the first gate of the carry chain, so the count now holds at
8. Bit 4's register stays where it is and in its scan chain. Its next state is set only from a
count of 15, which the count no longer reaches, and nothing functional reads it. No new cell was
needed, so the change is metal-only. The four nets lose their wires and are routed again
incrementally. The router finished with no violation and changed no other net, which a comparison
of the DEFs shows. The ECO'd netlist is then proved equal to the patched RTL (``eq/report.json``,
exit 0), and sign-off's equiv and rtl checks prove it against the resynthesized patched RTL.

The top's ECO stage (``flow/rpm_engine/learn_wait_eco.tcl``) times the routed top of run e8 on its
extracted wires with the new slice models. The slice abstract is identical to release 1.1, and
only the Liberty arcs of lrn_wait moved:

.. code-block:: text

   eco: lrn_wait paths, setup 578.2 ps at SS, hold 48.4 ps at FF
   eco: whole top, setup 44.3 ps, hold 5.2 ps
   eco: no repair, the top's layout stays as released

The top's DEF is byte-identical to run e8's, and so are the engine's abstract and its three timing
models, which ``make release-views`` copies into ``views/``. Its GDS differs only by the slice's
layout merged into it.

Frozen figures
--------------

================ ================================ ==========================================
Figure           s6 (slice, sign-off frozen check) e9 (top, ``make check-engine-frozen``)
================ ================================ ==========================================
cells_added      0                                0
cells_removed    0                                0
cells_resized    0                                0
cells_moved      0                                0
nets_rerouted    4                                0
================ ================================ ==========================================

The slice's frozen check holds ports, pins, pin order, outline, clock tree, placement and base
layers, each with 0 changes. The top's layout is that of release 1.1 byte for byte, so its
configuration has no frozen table (a first version had one, which the sign-off command stopped
with "frozen.start is the final layout itself", as it does whenever the final DEF equals its
start). ``make check-engine-frozen`` compares the top's DEF of release 1.2 with run e8's section by
section, and ``make check-engine-frozen-fails`` shows it failing on a copy with one cell moved by
one site.

Touched paths
-------------

The slice's figures come from ``make learn-wait-paths`` (the flow's extraction), the top's from the
two ECO stage sessions on the top's 1.1 extraction, once with the released slice models and once
with the new ones.

=============================================== ============ ============ =========== ===========
Paths                                           Setup before Setup after  Hold before Hold after
=============================================== ============ ============ =========== ===========
slice, into the wait count's registers (SS, FF) +210.2 ps    +210.2 ps    +14.9 ps    +14.9 ps
slice, out on lrn_wait (SS, FF)                 +325.0 ps    +314.2 ps    +27.4 ps    +32.3 ps
top, through the slices' lrn_wait pins (SS, FF) +591.3 ps    +578.2 ps    +41.8 ps    +48.4 ps
=============================================== ============ ============ =========== ===========

Sign-off
--------

Both whole sign-off runs were made with ``--record`` on the layouts above, at four threads. The
slice's run s6 gives SIGNOFF PASS with 30 checks. The top's run e9 passed 31 checks and stopped
on the frozen table that its configuration then had, as described above. Without that table the
top signs off (``runs/release_5.rst``, section "Sign-off of the top without a frozen table"):

.. code-block:: text

   signoff run signoff/rpm_slice_learn_wait.toml -j 4 --record
   PASS  frozen       7 of 7 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 72 s
   PASS  rtl          6 of 6 items passed, 208 s
   PASS  slack        36 of 36 items passed, 213 s
   PASS  ir           2 of 2 items passed, 363 s
   PASS  mutants      2 of 2 items passed, 573 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       7 of 7 items passed, 148 s
   SIGNOFF PASS rpm_slice_learn_wait: 30 passed; not applicable: antenna, rebuilt, levels, record

   signoff run signoff/rpm_engine_learn_wait.toml -j 4 --record
   PASS  rebuilt      4 of 4 items passed, 5 s
   ERROR frozen       0 of 1 items passed, 12 s
           error run: frozen.start is the final layout itself
   PASS  equiv        6 of 6 items passed, 60 s
   PASS  slack        42 of 42 items passed, 172 s
   PASS  ir           2 of 2 items passed, 662 s
   PASS  mutants      2 of 2 items passed, 1578 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 124 s
   SIGNOFF FAIL rpm_engine_learn_wait (not signed off): 31 passed; failed: frozen; not applicable: antenna, record

The slice's fault of the ECO itself, the ECO script without the rewire
of the output, is caught by equiv ("1 of 75 outputs differ from the synthesised netlist:
lrn_wait"), and a patched copy whose wait count never sees a lost cycle by test=hot_slice.

Every figure of both runs equals that of run s5 or e8, the hot-slice counts aside:

======================================= =================== ===================
Figure                                  s5 / e8             s6 / e9
======================================= =================== ===================
slice setup at SS, hold at FF           +43.3 ps, +9.5 ps   +43.3 ps, +9.5 ps
slice static drop VDD, VSS              0.44%, 0.39%        0.44%, 0.39%
slice power (storm, TT)                 51.54 mW            51.54 mW
top setup at SS, hold at FF             +53.5 ps, +6.4 ps   +53.5 ps, +6.4 ps
top static drop VDD, VSS                1.38%, 1.51%        1.38%, 1.51%
top power (storm, TT)                   259.9 mW            259.9 mW
flat timing, func SS setup              +36.4 ps            +36.4 ps
flat timing, hold at SS and FF          +23.6 ps, +3.3 ps   +23.6 ps, +3.3 ps
worst instance at 1.25 x storm          2.16% (u_slice2)    2.16% (u_slice2)
hold buffers, slice and top             1,258 and 2,687     1,258 and 2,687
======================================= =================== ===================

The project's own checks (``make learn-wait-checks``, then ``make check-engine-frozen
check-engine-frozen-fails``) pass on the ECO'd layouts, each failing case as it should: floorplan
checks of both levels, IR feed points, per-instance IR, flat timing in both modes, scan shift at
both levels, reset X, hold buffers by cause, the hand-off SDC files and the top's DEF against
release 1.1.

Mutants
-------

The slice configuration's first run left one survivor of 30, entry 2's invalidate flag stuck at 0
on its way to the arbiter (``rpm_slice_pending.sv`` line 179), which no run reached with an
invalidate in that entry. The ECO's copy of the slice bench gained test=invalidate_entries: with
lookups in every cycle holding the learns in their entries, it puts an invalidate into each
pending entry in turn and expects the key to miss after the drain. On a copy of the RTL with that
mutant it fails at the invalidate in entry 2 ("lookup of key 140 ... hit 1 bind
0000000000000000, expected a miss"). The slice bench counts only outside a release, so at a
release the slice's score stays that of the top's bench alone, 26 of 30 and 20 of 20 in this
draw. The top's control draw keeps the survivor known since release 1.0, the reverse buffer's row
0 side-flop gate held open, which the specification argues cannot change an output.

Throughput
----------

=================================== ========================== ==========================
test                                s5 / e8 (threshold 16)     s6 / e9 (threshold 8)
=================================== ========================== ==========================
hot_slice, forward in 1,500 cycles  154 (0.103 a cycle)        282 (0.188 a cycle)
hot_slice, reverse in 1,500 cycles  1,425 (0.950 a cycle)      1,375 (0.917 a cycle)
hot_slice, forward stall cycles     1,346                      1,217
workload (storm), forward, reverse  2,400 and 2,400, no stall  2,400 and 2,400, no stall
latency, reverse maximum            10 cycles                  10 cycles
=================================== ========================== ==========================

Both ECO configurations hold these as goals: at least 0.18 forward and 0.85 reverse a cycle under
the hot slice, one of each a cycle in the storm, and a reverse latency of at most 10 cycles.

What was not run
----------------

The top's frozen check did not run, for the reason above. The protocol models were not run
again, because they stand for the threshold with 2 cycles and nothing they model changed. The
top's DRC deck ran on the windows that the sign-off command draws, as in release 1.1. Paths through
the SRAMs and their power rest on typical-only views, so those figures are estimates. The
incremental route of the four slice nets was checked by the sign-off's routing, DRC and LVS checks
on the slice and by the comparison of the two DEFs, not by a second router.
