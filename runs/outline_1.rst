Every shape inside the outline
==============================

Release 1.7 lays out both levels again, at 1.125 GHz and at the 1.2 GHz grade, so that no shape of
either level's final GDS lies outside its outline. The die, pins, pin order, bus openings, bump
rule, placement grid and supply straps are those of releases 1.3 and 1.4. The runs are s9 and e12
(1.125 GHz) and s10 and e13 (1.2 GHz), all at commit 46ca54b, and their whole sign-off runs were
recorded with ``--record``.


Before: the layouts of releases 1.3 and 1.4
-------------------------------------------

``scripts/gds_outline.py`` reads a level's final GDS and the DEF's DIEAREA and lists every shape
that reaches outside, by layer and edge, with the net and the cell or supply shape it belongs to
(``make measure-outline``). It walks only the shapes that overlap the area beyond each edge, so the
top's 80 MB GDS takes about 6 s. Nothing lies past the east or west edge of either level. At the
north and south edges both releases reach 23 nm out, and the counts differ only by the cells of the
outer rows:

============= ============== ============== ============== ==============
Level         1.3 north      1.3 south      1.4 north      1.4 south
============= ============== ============== ============== ==============
rpm_slice     2,847          12,252         2,915          12,093
rpm_engine    6,289          6,283          6,421          6,415
============= ============== ============== ============== ==============

The shapes come from three places, all of the rows that the floorplan put against the edge,
because both floorplan scripts set the core area equal to the die:

* the supply rails on M1 and M2, 9 nm past the edge, over the slices' three channels between their
  table macros at the north edge, the whole width at the slice's south edge, and the top's channel
  plus three spans of each slice row at each edge of the top;
* the via stacks from those rails up to the M5 straps, with M3, M4 and M5 reaching 17, 12 and
  23 nm (28 stacks an edge at the top), and the straps' own ends over them;
* the cells of the outer rows, whose own layouts reach past their row boundary (GCut by 22 nm, M1
  and V0 by 9 nm, LIG by 8 nm, gate by 5.5 nm): fill and decap cells, logic cells and the tap
  cells at the row ends.

Spare cells, tie cells, signal wires and pins had nothing outside. For example, the top of
release 1.3 at its north edge:

====== ======= ======== ================================================================
Layer  Shapes  Reach nm Origin
====== ======= ======== ================================================================
GCut   458     22       fill 360, logic cells 84, taps 14
M1     472     9        cells 458, VDD rail 7, via stacks 7
M2     42      9        via stacks 35, VDD rail 7
M3     84      17       via stacks 56, supply fill 28
M4     56      12       via stacks 56
M5     56      23       strap ends 28, via stacks 28
V1     2,095   9        via stacks
====== ======= ======== ================================================================

The abstracts of releases 1.3 and 1.4 obstruct every layer from -0.023 to 283.253 um, and those of
release 1.6 list the rails and stacks past the outline on M1 to M5. Release 1.6's also keep one
box on each implant layer (LVTN, LVTP, SLVTN, SLVTP) 23 nm past both edges, because
``scripts/abstract_edges.py`` rewrote the routing layers only. The check fails on all of them in
its abstract mode.


The fix
-------

A rail can't simply be cut at the edge, because the cells of the outer row carry their own rails
and reach past the boundary by 22 nm. So the rows on the north and south edges are left out. Both
floorplan scripts take ``edge_rows_clear`` from the release's settings (``flow/rpm_slice_r17``,
``flow/rpm_engine_r17`` and their 1.2 GHz twins) and delete every row whose lower edge is the die's
south edge or whose upper edge is its north edge, before the taps are placed. Nothing else moves:
the core area stays the die, so the power grid's straps and their offsets are those of releases 1.3
and 1.4, and the followpins and via stacks simply start one row in. The slice loses two rows of
361 and the top its channel rows at each edge. The outer rail now lies 0.261 um inside each edge.

Every other rule is that of releases 1.3 and 1.4. Both levels are synthesized from release 1.2's
patched RTL (lrn_wait at 8) as the grade was, with the pins of release 1.3's routed layouts and the
top's M6 kept out of release 1.3's bus openings. Hold is repaired on the clock tree and in the
routed ECO, SLVT goes back to LVT to 22% where the slack allows, and the spare stages place 200
spares in the slice and 320 in the top. ``rtl/`` is unchanged.

After the fix, ``make check-gds-outline-1.7`` finds no shape outside at either level or grade::

   PASS outline: no shape of rpm_slice outside its outline
   PASS outline: no shape of rpm_engine outside its outline
   PASS outline: no shape of rpm_slice outside its outline
   PASS outline: no shape of rpm_engine outside its outline
   check-gds-outline-1.7: every shape of both levels' final GDS lies inside its outline at both grades

and ``make check-abstract-outline-1.7`` passes the released abstracts of both grades and the
slice's abstracts. ``make check-gds-outline-fails`` keeps the GDS of releases 1.3 and 1.4, the
abstracts of releases 1.3, 1.4 and 1.6, a small layout with one M2 shape planted 10 nm past its
east edge, and four unreadable inputs as failing cases, beside the same small layout clean, which
passes.

What the fix could not keep
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first whole sign-off runs of s9 and s10 failed one item, the frozen table's outline::

   fail outline: 1 changes: core (was 0.0 0.0 146.34 97.47, is 0.0 0.27 146.34 97.2)

The sign-off's outline item compares the rows' extent as well as the die, and leaving out the edge
rows moves that extent in by one row at the north and south edges, which is the fix itself. The
frozen tables of release 1.7 therefore hold ports, pins and pin order against releases 1.3 and 1.4,
and ``make check-die-1.7`` holds the die of all four layouts against the released ones (it fails,
as it should, on a slice DEF one row shorter). The integration notes give the change.


Spares
------

The top's spare stage bounds the distance from every logic cell of the spine to its nearest
target at 23 um (``scripts/spare_targets.py``), which leaves room for the spread of a placed
cluster under the 25 um of the check. It starts from the geometric medians of the logic cells, then
covers the far cells by moving the centre whose cells lose least, and where such moves can't cover
them (at the grade), by weighting the far cells until they are covered, and settles the centres
under the bound. ``make spare-distances-1.7`` measures the placed clusters against both bounds:

========== ========== =========== ===================================
Layout     Mean (um)  Worst (um)  Clusters under 1% of logic cells
========== ========== =========== ===================================
1.3        10.93      22.64       8
1.4        7.87       50.35       1
1.7        8.44       23.16       4
1.7, grade 9.05       23.33       7
========== ========== =========== ===================================

The worst bound holds at both grades. The mean bound of 8 um does not, and three different
attempts missed it:

1. Lloyd's iterations with the centre of least loss moved onto the farthest cell and pinned there:
   at 21 um a cell still lay 27.94 um from every centre after eight moves.
2. Lloyd's iterations with the far cells' weight raised each round, then each centre pulled
   towards its farthest cell: worst 23.29 um, mean 8.47 um on release 1.4's top, and no cover
   at 23 um on release 1.7's top at 1.125 GHz.
3. The script above, whose geometric medians minimize the mean directly: 8.44 and 9.05 um.

What limits it is the spread of the spine's logic. With no bound at all, the geometric medians
give 7.93 um at 1.125 GHz and 7.87 um at the grade, with the farthest cell 51.5 and 43.4 um out.
A greedy cover needs 29 and 28 of the 32 clusters to bring every cell within 25 um, so most
clusters are tied to the sparse east end and the holes between the SRAMs, and the dense areas
keep too few. The mean stays open.


Figures
-------

All from the whole sign-off runs of the layouts of 46ca54b, which b9b1129 leaves as they are (recorded in
``runs/signoff.csv``) and the own checks on them (``make r17-checks`` and ``make
r17-1200-checks``). Setup is at SS and hold at FF unless named. Releases 1.3 and 1.4 are runs s7,
e10, s8 and e11.

=================================== ================ ================ ================ ================
Figure                              1.3              1.7, 1.125 GHz   1.4              1.7, 1.2 GHz
=================================== ================ ================ ================ ================
slice setup, hold                   +43.3, +9.8 ps   +44.3, +9.7 ps   +25.3, +8.7 ps   +34.7, +8.8 ps
top setup, hold                     +53.5, +6.4 ps   +74.5, +3.1 ps   +22.3, +2.4 ps   +30.6, +4.7 ps
flat setup, hold at SS and FF       +36.4, +23.6,    +34.6, +12.6,    +22.1, +22.3,    +24.1, +22.8,
                                    +3.3 ps          +2.9 ps          +4.4 ps          +5.9 ps
SLVT, slice, top and engine         17.2%, 0%,       15.98%, 0%,      21.78%, 0%,      21.79%, 0%,
                                    12.25%           11.24%           15.50%           15.55%
slice utilization (own check)       53.8%            53.6%            54.5%            54.6%
slice static drop, VDD and VSS      0.44%, 0.39%     0.36%, 0.36%     0.25%, 0.20%     0.21%, 0.22%
top static drop, VDD and VSS        1.38%, 1.51%     1.375%, 1.514%   1.48%, 1.61%     1.471%, 1.605%
worst instance at 1.25 x storm      2.16% u_slice2   2.13% u_slice2   2.05% u_slice2   2.07% u_slice2
                                    VSS              VSS              VSS              VSS
engine power, storm                 259.9 mW         260.0 mW         277.5 mW         277.4 mW
die, slice and engine (um2)         14,264, 85,725   the same         the same         the same
channels, north and south           9.948 um         9.948 um         9.948 um         9.948 um
usable M6 tracks a whole stripe     34               34               34               34
instances as placed, SRAMs          102,804, 37      103,451, 37      not recorded     104,065, 37
hold buffers, slice and top         1,258, 2,687     1,477, 2,776     1,356, 2,582     1,503, 2,807
latency, storm, hot slice           10 cycles,       the same         the same         the same
                                    1.0 and 1.0,
                                    0.188 and 0.917
=================================== ================ ================ ================ ================

Every sign-off bar holds at both grades. Two figures of releases 1.3 and 1.4 do not:

* Hold buffers rise at both levels (slice +219 and +147 over releases 1.3 and 1.4, top +89 and
  +225). Release 1.3's layout was release 1.1's with a metal-only ECO, so its hold repair ran on
  a netlist synthesized without the ECO's change, and each layout from synthesis places and pads
  its short paths differently. By cause (``make hold-causes``) the 1.125 GHz slice's buffers pad
  input ports (953 paths), scan links (199), register paths (153) and SRAM pins (127). The
  specification's bar of release 1.3's count was already missed by the grade's slice in release
  1.4, and stays open.
* The top's hold at FF is +3.1 ps at 1.125 GHz against +6.4 ps in release 1.3, and the flat hold at
  SS +12.6 ps against +23.6 ps. Both hold with margin against the bar of 0.

The abstracts route clean in the placement-grid fixture (``make check-abstract-route``, runs
r17_32, r17_1200_32, r17_34 and r17_1200_34): zero violations, no overflow, every one of 7,088
nets (7,276 at 34) connected and every pin of the four edges of three engines on a track.

Lines of the whole sign-off runs::

   SIGNOFF PASS rpm_slice_r17: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rpm_slice_r17_1200: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  frozen       3 of 3 items passed
   PASS  ir           2 of 2 items passed
       drop/VDD 1.375 % (at most 1.8), drop/VSS 1.5143 % (at most 1.8)        (rpm_engine_r17)
       drop/VDD 1.4714 % (at most 1.8), drop/VSS 1.6051 % (at most 1.8)       (rpm_engine_r17_1200)

The tops' recording runs failed one item, the fault that closes a bus stripe in a copy of the
abstract: its build looked for ``LAYER M6 ;``, which release 1.5's abstracts write with a
``DESIGNRULEWIDTH``. With the build fixed, ``--only faults`` passed all seven at both grades. The
release run below signs off every level whole.

Pictures: ``rpm_slice_r17_layout.png``, ``rpm_engine_r17_layout.png`` and the grade's
``rpm_slice_r17_1200_layout.png`` and ``rpm_engine_r17_1200_layout.png`` (make
release-pictures-1.7), with the spares marked S.


Failing cases and what was not checked
--------------------------------------

* The GDS check fails on the final GDS of both levels of releases 1.3 and 1.4, on the abstracts
  of releases 1.3, 1.4 and 1.6, on a planted shape 10 nm past an edge and on four unreadable
  inputs (exit 2, never counted as a pass), and passes a small clean layout.
* ``make check-die-1.7`` fails on a slice DEF one row shorter, and ``make
  spare-distances-bound-fails`` on release 1.4's top (worst 50.35 um).
* ``make spare-distances-1.7`` fails on the mean at both grades. It stays in the release's
  checks as a listed miss, so ``make signoff`` and ``make release`` end with an error for it
  alone.
* The frozen outline item is not in the tables (see What the fix could not keep). The core's
  extent is the fix.
* The check reads the GDS that the flow writes and the DEF's DIEAREA. It does not run a DRC of
  the chip around the block; the abstract-routing fixture has no chip rows or supply wiring beside
  the edges.


Release run
-----------

One clean clone of b9b1129 beside the locked limits, with an empty build folder, ran ``make
release`` at four threads in 87 min 6 s. It rebuilt releases 1.3 and 1.4 byte for byte
(``check-release-1.3``, ``check-release-1.4`` and their failing cases) and release 1.6's abstracts
(``check-views-1.6``), laid out release 1.7 at both grades with final DEF and GDS equal to those of
the runs above, and signed off every level whole with the release bars::

   SIGNOFF PASS rpm_slice_r17: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rpm_slice_r17_1200: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rpm_engine_r17: 33 passed; not applicable: antenna
   SIGNOFF PASS rpm_engine_r17_1200: 33 passed; not applicable: antenna

The frozen tables (3 of 3 items), the record (every figure within its tolerance of
``signoff.csv``) and the seven faults of each top passed. Both grades' own checks passed with
their failing cases, as did ``check-gds-outline-1.7``, ``check-abstract-outline-1.7``,
``check-die-1.7`` and its failing case, ``measure-outline``, ``check-gds-outline-fails`` and
``check-abstract-route`` (the four runs of release 1.7 PASS, the failing runs and the plants
failing as they should). The run ended with exit status 2 for one listed miss alone,
``spare-distances-1.7`` on the mean::

   spare_distances: FAIL mean distance 8.44 um above its bound of 8 um
   spare_distances: worst distance 23.16 um within its bound of 25 um
   spare_distances: FAIL mean distance 9.05 um above its bound of 8 um
   spare_distances: worst distance 23.33 um within its bound of 25 um

That failure stopped the make of ``spare-distances-bound-fails`` before it ran. It was run on the
same clone right after and failed release 1.4's top as it should, and the recipe now keeps going
past the miss. ``make handoff`` on the same clone then wrote 27 views a grade into
``build/handoff`` and ``build/handoff_1200``, the slice's GDS and abstract among them. CI (``.ci/run``) on a fresh clone of b9b1129 passed in 10 min 12 s.
