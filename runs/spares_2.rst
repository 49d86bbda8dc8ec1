Forty spare clusters for the top of release 1.8
===============================================

The top of release 1.7 holds 320 spares in 32 clusters of ten over the spine between the two slice
rows. Its worst distance from a logic cell to the nearest cluster holds the 25 um bound at both
grades (23.16 and 23.33 um), but the mean misses 8 um (8.44 um at 1.125 GHz, 9.05 um at 1.2 GHz).
Release 1.8 keeps the 320 spares and the bounded targets of release 1.7 and splits the spares
into 40 clusters of eight (``flow/rpm_engine_r18/spares.tcl`` and its 1.2 GHz twin). The trial
below ran that stage on copies of release 1.7's routed tops before their spares, at both grades,
into ``build/spares_r18_trial``.


Cause
-----

The run record "Every shape inside the outline", section Spares, gives the cause. With 32 centres,
covering the sparse east end and the holes between the SRAMs within 23 um takes most of them, and
the dense logic keeps too few. At the grade the cover by moves fails altogether, and the fallback
that weights the far cells pulls many centres out of the dense areas, which is why the grade loses
1.2 um on the bound against 0.5 um at 1.125 GHz.

More, smaller clusters fix this, because the count of far areas stays the same while each added
centre goes to dense logic. At 40 the cover takes 9 to 12 moves and always succeeds, and the bound
costs 0.25 to 0.47 um over centres chosen for the mean alone.


Estimate
--------

We took the logic cells of the spine from each top before its spares (the same cells that
``spare_logic_cells`` collects, checked equal to the stage's own list) and ran
``scripts/spare_targets.py`` with the 23 um bound for each count that divides 320 evenly. Releases
1.2 and 1.4 stand in for a top with the same floorplan and re-placed logic. Figures are for the
targets, mean and worst in um:

========= ============== ============== ============== ==============
Clusters  1.2, 1.125 GHz 1.4, 1.2 GHz   1.7, 1.125 GHz 1.7, 1.2 GHz
========= ============== ============== ============== ==============
32 of 10  8.66, 23.00    8.75, 23.00    8.43, 23.00    9.05, 23.00
40 of 8   7.42, 23.00    7.29, 23.00    7.22, 23.00    7.39, 23.00
64 of 5   5.50, 23.00    5.39, 22.94    5.40, 22.88    5.44, 22.96
80 of 4   not run        not run        4.80, 22.92    4.89, 22.97
========= ============== ============== ============== ==============

Placing the clusters moved the top's mean by less than 0.01 um in release 1.7, and the worst
needs 2 um in hand. So 40 clusters meet both bounds with at least 0.58 um to spare on the mean on
all four tops, and 64 with about 2.5 um. Each run of the script took 20 to 58 s.


Cluster contents
----------------

Every cluster holds the same mix, as the spare check requires. Eight cells leave room for release
1.7's cluster less two cells. The NAND2 and NOR2 go, because the AOI22 gives either in metal alone
(a NAND2 with one input pair left on its tie net, a NOR2 with both inputs of each pair on one net).
Dropping the XNOR2 or an inverter instead would leave a mux (AO22 with an inverter) and an XNOR to
share one inverter. Five cells keep a flop, one compare gate, one decode gate and a mux with its
inverter, so a cluster of five loses the XNOR2 and OAI22 as well.

============== =============== =============== ================
Cell           1.7, 32 of 10   1.8, 40 of 8    Trial, 64 of 5
============== =============== =============== ================
DFFHQNx1       1 (32)          1 (40)          1 (64)
XOR2x1         1 (32)          1 (40)          1 (64)
XNOR2x1        1 (32)          1 (40)          none
AOI22x1        1 (32)          1 (40)          1 (64)
OAI22x1        1 (32)          1 (40)          none
AO22x1         1 (32)          1 (40)          1 (64)
NAND2x1        1 (32)          none            none
NOR2x1         1 (32)          none            none
INVx2          2 (64)          2 (80)          1 (64)
TIELOx1        2 (64)          2 (80)          2 (128)
============== =============== =============== ================

Numbers are per cluster, with the top's total in parentheses. Each of the two tie nets of a cluster
of eight has ten inputs.


Placed
------

The stage is the top's spare stage with the environment that make gives it for release 1.7
(``R17_VARS`` and ``R17_1200_VARS``), with ``ENGINE_RESULTS`` in the trial folder and ``ECO_BASE``
on a copy of ``flow/rpm_engine/final.odb`` of the grade. ``scripts/spare_distances.py`` with
``--mean-bound 8 --worst-bound 25`` measured the results:

=========== ======== ========= ========== ===================== ============ =========
Clusters    Grade    Mean (um) Worst (um) Cells a cluster        Under 1%     Stage (s)
=========== ======== ========= ========== ===================== ============ =========
32 (1.7)    1.125    8.44      23.16      not recorded          4            35
32 (1.7)    1.2      9.05      23.33      not recorded          7            52
40 of 8     1.125    7.23      23.23      44, 685, 1,082        5            48
40 of 8     1.2      7.40      23.45      29, 715, 1,109        8            34
64 of 5     1.125    5.41      23.17      35, 430, 630          9            33
64 of 5     1.2      5.46      23.26      28, 419, 594          10           47
=========== ======== ========= ========== ===================== ============ =========

Cells a cluster gives the fewest, median and most logic cells that a cluster serves. The stage
times are wall times at four threads. The runs of 40 and 64 ran two at a time, and release 1.7's
stage ran alone in the same environment, where it gave final DEFs equal byte for byte to the
released ones. Placing the clusters moved the mean by 0.02 um at most against the targets.

The lines of the two runs of 40::

   spare_distances: mean distance 7.23 um within its bound of 8 um
   spare_distances: worst distance 23.23 um within its bound of 25 um
   spare_distances: mean distance 7.40 um within its bound of 8 um
   spare_distances: worst distance 23.45 um within its bound of 25 um

The worst cells are repair buffers in the eastern quarter of the spine (rebuffer1791 at 229.014,
149.850 um and rebuffer2468 at 249.426, 145.530 um), and the clusters that serve them lie 0.24 and
0.69 um from their targets. The largest offset of any placed cluster from its target is 1.48 um at
1.125 GHz and 2.00 um at the grade, both on clusters whose farthest cell is under 20 um. The
router ended with no violations in all four runs, and a second run at 1.125 GHz gave the same DEF
and netlist byte for byte.

``scripts/check_spares.py`` takes a new option ``--spares`` with the count that the level must
hold. Without it, the output is unchanged. On the runs of 40 (``--clusters 40 --spares 320``)::

   check_spares: 320 spares and 80 tie cells in 40 clusters of build/spares_r18_trial/release_1.7_40/final.def
   check_spares: 1.23% of 26094 logic cells
   check_spares: PASS
   check_spares: 320 spares and 80 tie cells in 40 clusters of build/spares_r18_trial/release_1.7_1200_40/final.def
   check_spares: 1.26% of 25352 logic cells
   check_spares: PASS

The same check fails a copy with one spare input cut from its tie net (``spare_c00_xnor2/B``) and
a copy without the second inverter of every cluster (``FAIL 280 spares, expected 320``), which
passes without the option because every cluster still holds the same mix.


Open points
-----------

* Only the spare stage ran. Routed timing, GDS, views, equivalence and sign-off of the trial tops
  were not run, and release 1.8's top will be re-placed in any case.
* The trial ran with release 1.7's setups as ``ENGINE_SCRIPTS``. With release 1.8's
  (``flow/rpm_engine_r18`` and its twin) the stage gave the same DEFs byte for byte.
* Release 1.8's spare check needs ``--clusters 40 --spares 320`` for the top.
* If the mean of release 1.8's top at 40 comes near 8 um, 64 clusters of five meet it with about
  2.5 um to spare, at the cost of the XNOR2, OAI22 and second inverter of each cluster.
