Top runs e7 and e8: the bus stripes open from edge to edge
==========================================================

Runs e7 and e8 route the top of release 1.0 again with the neighbouring engines' M6 stripes kept
clear across both slice rows, and write its abstract with those stripes open. The RTL, the slice
of run s5, the die, the pins and the bumps are unchanged: the top's pin section of the final DEF is
identical to run e6's, and so are the abstract's pins. Run e8 is the layout of release 1.1.

Bus stripes
-----------

A stripe is a group of 32 M6 tracks in every 96, centred on a slice row's mid-line, as the slice
keeps them free inside itself. Each row holds 15 whole stripes and a part stripe at each edge, 34
in all. The floorplan stage now puts a routing blockage on each stripe from the die's west edge to
its east edge. The grid stage honours those blockages, so the top's M6 straps in the channels now
stand only between the stripes, and the router keeps its wires off them. The views stage cuts the
stripes out of the abstract's M6 obstruction.

The top's floorplan check (``make check-engine``) reads the top's DEF, the slice's DEF placed at
each of its four instances, and the abstract. On the layout and abstract of release 1.0 it fails:

.. code-block:: text

   check_engine: bus_stripe_shapes 628 of the top, 0 of the slices (16396 M6 shapes a slice) FAIL
   check_engine: bus_stripe_blockages 0 of 34 stripes blocked from edge to edge FAIL
   check_engine: abstract_bus_layer 0 of 34 stripes open, obstructed elsewhere, 0 pins on stripes, other layers obstructed FAIL
   check_engine: FAIL bus_tracks: 628 top shapes on M6 bus stripes, such as _00739_ at (153.051, 91.200) to (153.082, 91.232)
   check_engine: FAIL bus_tracks: no M6 routing blockage at (146.340, 0.303) on the stripe at y 0.000
   check_engine: FAIL bus_tracks: the abstract obstructs M6 on the stripe at y 0.000

The 628 shapes are the channels' M6 supply straps, their vias and the top's signal wires and vias
on M6 there. On run e8 it passes:

.. code-block:: text

   check_engine: bus_stripes 34 over 2 rows, 981 M6 tracks from x 0.000 to 302.670 PASS
   check_engine: bus_stripe_shapes 0 of the top, 0 of the slices (16396 M6 shapes a slice) PASS
   check_engine: bus_stripe_blockages 34 of 34 stripes blocked from edge to edge PASS
   check_engine: abstract_bus_layer 34 of 34 stripes open, obstructed elsewhere, 0 pins on stripes, other layers obstructed PASS

A wire of the top on the south row's middle stripe in the channel and an abstract that closes that
stripe are planted in the top's sign-off faults, and ``make check-engine-fails`` adds a slice wire
on a stripe (seen at all four instances) and an abstract without M6 obstruction.

Hold repair at global route
---------------------------

Run e7's whole sign-off passed every check but record: the top's cell area was 4,039.2 um2 against
the recorded 3,952.4 (within 79). The count of hold buffers by cause showed 3,293 against 2,108 in
e6. Global route's hold repair had found two ends at -1.0 ps, both from a lookup register into the
next with 735 ps of setup to spare, and inserted 607 delay cells before it ended with the worst at
+4.8 ps. Most of them sat on the paths into u_fwd_pipe's key, bind and data registers, which
met hold. Capped at
100 buffers, the repair stopped without curing the two ends. With no hold repair at global route,
the two ends met after detailed routing, and the ECO on the extracted wires found a single miss
(-1.2 ps on a scan input) and mended it with two buffers. The routed timing was the same in both
cases (+44.3 and +44.6 ps of setup at SS, +6.5 ps of hold at FF), so run e8 repairs hold on the
clock tree and in the routed ECO only.

=============== ====== ====== ====== ===========================================================
Cause           e6     e7     e8     What changed
=============== ====== ====== ====== ===========================================================
Scan links      81     109    95
Register paths  759    1,535  1,011  e7: padding at global route; e8: more at the clock tree
Input ports     643    958    957    more at the clock tree
Output ports    0      44     22
SRAM pins       625    647    602
Total           2,108  3,293  2,687
=============== ====== ====== ====== ===========================================================

The rest of the rise from e6 comes at the clock tree, where the repair to 4 ps of hold found 1,295
ends under it against e6's 1,088, with about the same total (-14.4 ns against -14.6 ns), and ended
at +9.0 ps where e6's ended at +5.4 ps. The blockages changed the routability that global placement
sees, so the spine's cells and the tree came out differently, and the tree is about 20 ps longer
(338.6 to 349.7 ps in e6, 358.5 to 365.3 ps in e8 at the tree stage). The input banks keep the
clock one buffer up the tree. This was not tuned further: the hold buffers are 2.6% of the engine's
instances, and no target binds them.

Grid and static drop
--------------------

Only the channels' M6 straps moved, so the static drop barely changes. The per-instance figures
at 1.25 times storm power are the same to the hundredth of a percent.

============================== ================ ================
Figure                         e6 (release 1.0) e8 (release 1.1)
============================== ================ ================
Static drop VDD, sign-off      1.3837%          1.3840%
Static drop VSS, sign-off      1.5054%          1.5083%
Worst instance at 1.25 x storm 2.16% (u_slice2   2.16% (u_slice2
                               VSS)             VSS)
============================== ================ ================

Results
-------

================================ ================ ================
Figure                           e6               e8
================================ ================ ================
WNS, SS (sign-off)               +39.6 ps         +53.5 ps
Worst hold, FF (sign-off)        +3.0 ps          +6.4 ps
Power at the workload            259.5 mW         259.9 mW
Flat timing, func SS setup       +35.8 ps         +36.4 ps
Flat timing, hold SS / FF        +20.5 / +4.9 ps  +23.6 / +3.3 ps
WNS, SS (flow, routed)           +35.6 ps         +44.3 ps
Worst hold, FF (flow, routed)    +2.9 ps          +6.5 ps
Global route overflow            5                5
Router violations                0                0
Hold buffers                     2,108            2,687
Top cells, no fill               29,848           30,376
Cell area (sign-off)             3,952.4 um2      3,999.9 um2
================================ ================ ================

The flat timing's worst hold at FF is now the answer regfile's input from the descriptor buffer's
stage_tag register, at +3.3 ps with the 8 ps of uncertainty taken. That end carries the SRAM's own
50 ps of hold and moves with each tree. It is 1.6 ps under e6's and stays above zero.

The top's own cells other than fill are 22,342 of logic, 405 clock buffers, 2,687 hold buffers,
4,933 taps and the five SRAMs (30,372 without the slices, 30,376 with them as four). The engine as
placed has 101,460 instances.

Make rules
----------

Every stage at both levels now stamps the content of what it reads. On this layout, a fresh clone
of commit 30f732b over a copy of the kept build folder ran ``make route-slice engine-final
engine-bumps engine-views`` in 8.5 s, printed nothing and wrote no file. A comment added to the
top's clock tree script redid that stage alone (19.8 s), since it wrote the same database. A change
of global route's M2 to M3 adjustment from 0.4 to 0.45 (with the comment taken out again) redid:

.. code-block:: text

   rpm_engine cts
   rpm_engine global_route
   rpm_engine route
   rpm_engine routed_timing
   rpm_engine routed_timing
   rpm_engine eco
   rpm_engine routed_timing
   rpm_engine routed_timing
   klayout -zz -r scripts/merge_gds.py ...
   rpm_engine views SS
   rpm_engine views TT
   rpm_engine views FF

and nothing before the clock tree, in 1 min 38 s. That change was not kept.

Sign-off
--------

The whole sign-off of e8, run at commit 200e4b7 with ``--record``, passed with 31 checks, among
them ir, drc, levels (the slice run s5), rebuilt (the released views) and faults (twelve of twelve).
Excerpts are in ``rpm_engine_signoff.rst``. The project's own checks pass on the same layout,
including the hand-off SDC check, where every port of the six hand-off files agrees with the
sign-off SDC to 0.000 ps.
