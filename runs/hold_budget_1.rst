Hold budgeted once at the slice boundary
========================================

Release 1.8 gives the slice's ports minimum budgets, so that hold at the boundary is padded once
and not on both sides. Both levels are laid out again at 1.125 GHz and at the 1.2 GHz grade, on
release 1.7's floorplan, with release 1.7's rules (lrn_wait at 8, the edge rows left out, 200 spares
in the slice and 320 in the top, the SLVT swap back to LVT, hold repair after the tree and in the
routed ECO only). ``rtl/`` and the testbench are unchanged. The runs are s11 and e14 (1.125 GHz) and
s12 and e15 (1.2 GHz), all on the flow of commit 4f321fe, and their whole sign-off runs were
recorded with ``--record`` (commit 2f5391e).


Before: where release 1.7 padded
--------------------------------

``make hold-causes`` traces each hold buffer back to its driver and forward to its loads. In release
1.7 the slice's input ports held two thirds of its hold buffers:

================= ========== ========== ========== ==========
Cause             slice 1.7  top 1.7    slice 1.7  top 1.7
                  1.125 GHz  1.125 GHz  1.2 GHz    1.2 GHz
================= ========== ========== ========== ==========
scan links        199        85         218        91
register paths    153        1,432      226        1,192
input ports       953        616        884        874
output ports      45         0          38         0
SRAM pins         127        643        137        650
partition pins    0          0          0          0
total             1,477      2,776      1,503      2,807
================= ========== ========== ========== ==========

The slice's constraints gave every port a minimum delay of 0 ps from the mean clock arrival at its
registers. A port register that its tree clocks late against that mean needs 30 to 40 ps in front of
it at FF (the 5% derates, the skew and the flop's hold time). For example, at the clock-tree stage
lkp_key_q[27] is clocked at 132.3 ps late against 110.9 ps early at the reference pin, so with a
library hold time of 5.8 ps and 8 ps of uncertainty it needs 35 ps of data delay.


Measurement
-----------

``scripts/boundary_arrivals.tcl`` reads both levels' sign-off netlists and parasitics flat, one
corner a session, and takes for every pin of the four slice instances the earliest data arrival at
its first load across the boundary, the mean early and late clock arrival at that slice's registers,
the shortest path through it with its hold slack, and the clock arrival at that path's launching or
capturing register. ``scripts/boundary_budget.py`` sums it up by port group, instance and corner
(``make boundary-arrivals-1.7``, ``boundary-arrivals-1.8``, summaries in ``build/boundary``). An
input's figure is its arrival less the slice's late mean, so the derates and the skew between the
trees are already taken off. An output's figure is the hold slack beyond the boundary moved to the
slice's early mean, as ``set_output_delay -min`` takes it.

Release 1.7, at FF, over the four instances (the specification, section Timing budgets, gives SS):

====================================== ===================== =====================
Figure                                 1.125 GHz             1.2 GHz
====================================== ===================== =====================
slice registers, early and late mean   224 to 227, 259 to    225, 260 ps
                                       262 ps
top's launching registers against the  -24 to +7 ps          -33 to +2 ps
slice's early mean
inputs, earliest                       5.0 ps, u_slice0      -3.6 ps, u_slice0
                                       lrn_bind[31]          lrn_key[43]
inputs, median of lkp_key, lrn_key,    85, 78, 74 ps         79, 68, 61 ps
lrn_bind
instance pins under 30 ps (of 1,340)   95                    206
outputs, earliest margin               -13.8 ps, init_done   -3.7 ps, lrn_credit
outputs under 15 ps (of 316 and 312)   25                    13
====================================== ===================== =====================

The earliest arrival over all four instances and both grades is -3.6 ps, so a budget taken from it
would have left every hold buffer in place. The early paths are single bits, mostly of the learn and
lookup buses into u_slice0, while the median bit arrives 60 to 85 ps after the mean.


The change
----------

* Minimum budgets of 30 ps at every data input of the slice and 15 ps beyond every output, in
  functional mode and in shift (``constraints/rpm_slice_r18_func.sdc``, ``rpm_slice_r18_1200_func.sdc``,
  ``rpm_slice_r18_shift.sdc``), and the sign-off configurations' port limits to match.
* The slice's timing models carry the hold need that is left at every data input (``make
  check-lib-hold-1.8``). At FF the first table entry is 28 to 105 ps from the slice's clock pin.
  The top's hold repair and sign-off time every path into a slice against those arcs, so a path
  shorter than the slice's real need is padded in the top (cause "partition pins").
* A port buffer on every data input that meets one register alone. Without hold buffers in front of
  them, three inputs (lrn_key[101], [55] and [57]) reached their register with no buffer, which
  sign-off's electrical check failed on the first run of s11. The slice now has 333 port buffers
  against 5 in release 1.7.
* The top repairs hold after the tree to 2 ps over the uncertainty instead of 4 ps, because its
  routed hold at FF follows sign-off's within 0.2 ps and the routed ECO mends what extraction takes
  back.
* The top's spares are 40 clusters of eight (runs/spares_2.rst).

Trials on the slice at 1.125 GHz, before the port buffers, all else as released:

=============================== ======== ========
Input and output budgets (ps)   Total    Input
                                         ports
=============================== ======== ========
0 and 0 (release 1.7)           1,477    953
30 and 0                        1,203    528
30 and 15                       1,166    533
40 and 15                       847      398
45 and 0                        759      351
=============================== ======== ========

The first sign-off of s11 also failed hold in shift (-16.2 ps at SS, lrn_bind[10] into its port
register, 125 to 216 endpoints by corner), because the shift constraints kept the 0 ps minimum at the data ports that
the padding used to cover. The top's registers shift on the same tree and wires, so the shift
constraints take the same budgets.


After
-----

================= ========== ========== ========== ==========
Cause             slice 1.8  top 1.8    slice 1.8  top 1.8
                  1.125 GHz  1.125 GHz  1.2 GHz    1.2 GHz
================= ========== ========== ========== ==========
scan links        175        81         149        74
register paths    175        1,214      148        1,083
input ports       170        879        298        546
output ports      0          0          0          0
SRAM pins         57         625        74         571
partition pins    0          0          0          0
partition outputs 0          1          0          10
total             577        2,800      669        2,284
================= ========== ========== ========== ==========

A chain is a run of hold buffers in series. ``make hold-causes`` counts both (chains, release 1.7
against 1.8):

================= ============ ============ ============ ============
Cause             slice        top          slice        top
                  1.125 GHz    1.125 GHz    1.2 GHz      1.2 GHz
================= ============ ============ ============ ============
scan links        144, 146     84, 77       157, 108     89, 74
register paths    132, 164     1,421, 1,188 167, 112     1,178, 1,059
input ports       334, 124     616, 797     335, 192     756, 537
output ports      45, 0        0, 0         38, 0        0, 0
SRAM pins         102, 54      344, 354     103, 65      359, 339
partition outputs 0, 0         0, 1         0, 0         0, 10
total             757, 488     2,465, 2,417 800, 477     2,382, 2,019
================= ============ ============ ============ ============

In release 1.7 the slice's 953 input-port buffers stood in 334 chains, about three a chain. The
budget, with the port buffers, leaves 124 chains there: it removes 210 of the 334 chains at 1.125 GHz
and 143 of 335 at 1.2 GHz, and no path into a slice needed padding at the top in their place.

The top padded no path into a slice and 1 and 10 paths out of one. The slice's remaining "input ports"
buffers (170 and 298) pad inputs whose register needs more than the budget gives.

=================================== ================ ================ ================ ================
Figure                              1.7, 1.125 GHz   1.8, 1.125 GHz   1.7, 1.2 GHz     1.8, 1.2 GHz
                                    (s9, e12)        (s11, e14)       (s10, e13)       (s12, e15)
=================================== ================ ================ ================ ================
hold buffers, slice and top         1,477, 2,776     577, 2,800       1,503, 2,807     669, 2,284
hold buffers of the engine          8,684            5,108            8,819            4,960
port buffers of the slice           5                333              8                333
slice setup at SS, hold at FF       +44.3, +9.7 ps   +50.5, +8.5 ps   +34.7, +8.8 ps   +22.2, +9.5 ps
top setup at SS, hold at FF         +74.5, +3.1 ps   +41.3, +6.0 ps   +30.6, +4.7 ps   +35.5, +3.0 ps
flat setup at SS, hold at SS and FF +34.6, +12.6,    +42.2, +17.1,    +24.1, +22.8,    +22.4, +13.4,
                                    +2.9 ps          +6.4 ps          +5.9 ps          +2.4 ps
cell area, slice and top (um2)      2,398.5, 4,143.4 2,373.1, 4,022.1 2,443.9, 4,106.3 2,394.8, 3,993.3
storm power, slice and engine       51.53, 259.98 mW 51.74, 259.52 mW 55.10, 277.39 mW 55.33, 277.21 mW
hold buffer power of the engine     1.312 mW         0.857 mW         1.384 mW         0.829 mW
SLVT, slice and engine              15.98%, 11.24%   20.48%, 14.46%   21.79%, 15.55%   21.76%, 15.49%
slice static drop (VDD, VSS)        0.36%, 0.36%     0.30%, 0.27%     0.21%, 0.22%     0.22%, 0.27%
top static drop (VDD, VSS)          1.375%, 1.514%   1.379%, 1.504%   1.471%, 1.605%   1.468%, 1.603%
worst instance at 1.25 x storm      2.13%            2.03%            2.07%            2.14%
                                    (u_slice2 VSS)   (u_slice2 VSS)   (u_slice2 VSS)   (u_slice2 VSS)
instances as placed, SRAMs          103,451, 37      100,602, 37      104,065, 37      100,909, 37
spares' mean and worst distance     8.44, 23.16 um   7.36, 23.28 um   9.05, 23.33 um   7.44, 23.29 um
=================================== ================ ================ ================ ================

Die, outline, pins, pin order, channels (9.948 um), 34 usable bus tracks a whole stripe, throughput,
latency and hot slice are as in release 1.7, and every shape of both levels lies inside the outline
at both grades (``make check-gds-outline-1.8``, ``check-abstract-outline-1.8``). The engine's
abstracts equal release 1.7's but for their header (``make check-abstract-1.8``), so the abstract
routing runs of release 1.7 stand for them.

Other changes and their causes:

* The engine's hold buffers fell by 3,576 and 3,859, and their storm power by 0.46 and 0.56 mW. The
  slice's own power rose by 0.2 mW at each grade, because its 328 and 325 new port buffers switch with
  every data bit (combinational logic 2.75 to 3.12 mW at 1.125 GHz). The engine's storm power fell
  by 0.47 and 0.18 mW and its cell area (top and four slices) by 1.6 and 2.2%.
* The slice's SLVT share rose from 16% to 20.5% at 1.125 GHz, within the 25% bar: the layout from
  synthesis took a different placement, and setup repair chose more SLVT before the swap back to LVT.
  The 1.2 GHz slice's setup fell from +34.7 to +22.2 ps for the same reason.
* The flat hold at FF fell to +2.4 ps at 1.2 GHz (from +5.9 ps), with the slice's output paths no
  longer padded. It is positive at both corners and grades, which is the proof of the budgets.

Storm power by group (``make power-groups-1.8``, summaries in ``build/power``), engine at 1.125 GHz
and at 1.2 GHz, in mW:

==================== ============ ============ ============ ============
Group                1.7          1.8          1.7, 1.2 GHz 1.8, 1.2 GHz
==================== ============ ============ ============ ============
clock network        8.392        8.116        8.619        8.764
registers            18.020       18.164       19.236       19.622
combinational logic  18.223       18.321       19.671       19.601
SRAMs                214.035      214.059      228.476      228.389
hold buffers         1.312        0.857        1.384        0.829
total                259.982      259.516      277.386      277.205
==================== ============ ============ ============ ============

By unit, each slice is 19.9% of the engine, u_desc_buffer 12.5% and u_chain_map 2.0%, and every
other unit of the top is under 1.5% (runs/power_groups_1.rst gives release 1.7's table).


The top's hold-buffer bar at 1.125 GHz
--------------------------------------

The top keeps 2,800 hold buffers at 1.125 GHz against release 1.3's 2,687, while the grade's top
(2,284) and both slices meet the bar. The top's own paths hold them: pipeline registers with no logic
between (1,214), the engine's input ports against their own minimum budget of 0 ps (879) and the
SRAM pins' 50 ps of hold (625). The count moves by about 100 with placement. Attempts on the
1.125 GHz top, each laid out from the slice of the 30/15 trial:

=============================================================== ======== ================
Attempt                                                         Hold     Note
                                                                buffers
=============================================================== ======== ================
hold margin after the tree 4 ps (release 1.7's rule)            2,880
hold margin 2 ps (taken, on the released slice: 2,800)          2,786    routed hold +3.3 ps
hold margin 0 ps                                                2,857    routed hold +3.6 ps
the input banks' clock gates two buffers up the tree            2,793    input ports 190,
                                                                         register paths
                                                                         1,765
delay cells HB3 and HB4 only, on the released slice             2,681    hold-buffer area
                                                                         235.5 against
                                                                         201.4 um2
=============================================================== ======== ================

The last meets the count but adds 17% to the hold buffers' area, so it was not taken: the bar
stands for area and power, and that would trade one for the other. The miss stays in
``signoff/pending`` under ``check-hold-buffers-1.8``.


Sign-off lines
--------------

::

   SIGNOFF PASS rpm_slice_r18: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rpm_slice_r18_1200: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rpm_engine_r18: 32 passed; not applicable: antenna, record
   SIGNOFF PASS rpm_engine_r18_1200: 32 passed; not applicable: antenna, record
   PASS  frozen       4 of 4 items passed

Release run
-----------

A clean clone of eaa78d2, with an empty build folder, ran ``make release`` in 100 min 41 s (6,041 s).
Releases 1.3, 1.4 and 1.7 and release 1.6's abstracts rebuilt byte for byte and their failing cases
failed. Every layout of release 1.8 equalled the working build's (final DEF and GDS compared by
sum). The four sign-off runs with the release bars gave::

   SIGNOFF PASS rpm_slice_r18: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rpm_slice_r18_1200: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rpm_engine_r18: 33 passed; not applicable: antenna
   SIGNOFF PASS rpm_engine_r18_1200: 33 passed; not applicable: antenna

Every own check, the outline, abstract, boundary, hold-arc and abstract-routing checks, the
pending list's own row and the storm power by group passed with their failing cases. The run ended
with exit status 2 for one check alone::

   hold_bar: FAIL build/release_1.8/rpm_engine/hold_causes.log: 2800 hold buffers, above 2687

On the working build, ``make handoff`` wrote 36 views a grade and ``make check-handoff``, its
failing cases and ``make check-slice-handoff-sdc-1.8`` passed. Release 1.7's hand-off
(``make handoff-1.7`` and ``handoff-1.7-1200``) wrote 30 views a grade with the slice's timing
models, which equal the models that its sign-off runs read, and ``make check-handoff`` passed on it.
CI (``.ci/run``) on a fresh clone of eaa78d2 passed in 10 min 26 s.

Pictures of both levels at both grades: ``rpm_slice_r18_layout.png``, ``rpm_engine_r18_layout.png``
and the grade's.


Not run or open
---------------

* The top's hold-buffer count at 1.125 GHz, above.
* The hand-off SDC files of the slice are shown equal to its sign-off SDC in the flow's own timer
  (``make check-slice-handoff-sdc-1.8``), as the top's are.
* The budgets rest on one layout of each level. A new top layout must be timed against the slice's
  models again, which its sign-off does.
