The 1.2 GHz grade, runs s8 and e11
==================================

Both levels were laid out again from synthesis at 833 ps with release 1.3's rules and scripts
(``make grade-1200``, ``flow/grade_1200.mk``). The grade's settings live in
``flow/rpm_slice_1200`` and ``flow/rpm_engine_1200``, which source release 1.3's and change only
what is listed below. Every hook that the base scripts gained is guarded, and release 1.3 rebuilt
byte-identical after each of them (``make check-release-1.3``). The closing runs s8 and e11 are
whole sign-off runs with ``--record`` on the flow of commit c60635e, and e42db6f commits their
record rows. s8's testbench runs read the grade's cases before the fab_reset retiming was written
into them (run record Testbench cases at 833 ps), and its faults were judged again afterwards.

Attempts
--------

The measurement (run record Release 1.3 at 833 ps) expected synthesis and repair at 833 ps to
close the pending table's compare, and they did at the first attempt. What took the further runs
was the interface of release 1.3 and the SLVT share.

==  ===========================================  ==============================  =====================================
    change                                       result                          verdict
==  ===========================================  ==============================  =====================================
a   flow of release 1.3 at 833 ps                slice +17.8 ps, top +6.8 ps     pins moved: 351 of the slice's by the
                                                 (flow, routed)                  frozen check
b   pins from release 1.3's DEFs                 slice +29.4 ps, top +16.8 ps,   SLVT 28.1% in the slice, and 9 top M6
                                                 pins and order as released      shapes in release 1.3's openings
c   routed slice: SLVT with slack back to LVT    28.45% to 22.0%, worst +16.6 ps kept
d   top: blockages over release 1.3's openings   0 shapes in them, top +19.9 ps  kept; runs s8 and e11
==  ===========================================  ==============================  =====================================

Pins. The router's pin placer picks places from the netlist, so a new netlist moved them. The
grade takes each signal pin's shape, layer and status from release 1.3's routed DEF
(``flow/pins_from_def.tcl``, after the pin placer at both levels), and fails on a pin that either
side lacks. The slice's outline is fixed at release 1.3's 361 rows, which its own sizing also gave.

SLVT. Setup repair at 833 ps left 4,472 of the slice's 15,717 counted cells SLVT (28.45%, limit
25%). The routed ECO stage now swaps SLVT cells back to their LVT twins, most slack first, and
undoes a swap that leaves any path through the cell under 15 ps (``flow/vt_recover.tcl``). The
footprints match, so no wire moves. 1,015 cells went back to LVT with none undone, and the slice's
worst setup went from +29.4 to +16.6 ps. A trial that swapped before hold repair, on the tree's
database, gave 1,413 hold buffers against 1,356, so the swap stays on the routed database.

Openings. Release 1.3's abstract opens each bus stripe out to release 1.3's own nearest M6 shapes,
and the grade's new wiring put 9 M6 shapes within spacing of those openings, such as
``clknet_1_1__f_fab_clk`` in the south channel at y 257.92 um. The grade's top floorplan adds a
routing blockage over every opening of the committed abstract (``scripts/bus_keepout.py``, 34
openings), and its own abstract then opens to its own shapes, which now stand at least as far off.

Results
-------

Figures of sign-off unless marked flow or own check.

===================================  ==================  =================  ==================
figure                               release 1.3, 889    release 1.3, 833   grade, 833
===================================  ==================  =================  ==================
slice setup, SS                      +43.3 ps (s7)       -19.7 ps (own STA) +25.3 ps (s8)
slice hold, FF                       +9.8 ps             +9.3 ps (own STA)  +8.7 ps
top setup, SS                        +53.5 ps (e10)      -3.1 ps (own STA)  +22.3 ps (e11)
top hold, FF                         +6.4 ps             +6.3 ps (own STA)  +2.4 ps
flat setup, SS                       +36.4 ps            -19.6 ps           +22.1 ps
flat hold, SS and FF                 +23.6, +3.3 ps      +23.6, +3.3 ps     +22.3, +4.4 ps
SLVT, slice and engine               17.2%, 12.25%       as released        21.78%, 15.50%
hold buffers, slice and top          1,258 and 2,687     as released        1,356 and 2,582
logic cells, slice and top           14,122 and 22,342   as released        14,111 and 22,467
slice power, storm                   51.54 mW            54.9 mW estimate   55.15 mW
engine power, storm                  259.9 mW            277.0 mW estimate  277.5 mW
slice static drop, VDD and VSS       0.44%, 0.39%        0.47%, 0.42% est.  0.25%, 0.20%
top static drop, VDD and VSS         1.38%, 1.51%        1.47%, 1.61% est.  1.48%, 1.61%
worst instance at 1.25 x storm       2.16% u_slice2 VSS  2.30% estimate     2.05% u_slice2 VSS
slice cell area                      2,404 um2           as released        2,437 um2
slice utilization (own check)        53.8%               as released        54.5%
usable tracks, each whole stripe     34                  as released        34 (own abstract)
===================================  ==================  =================  ==================

The slice's hold buffers rose by 98. By cause (``make hold-causes``) the register paths took 63
more, the SRAM pins 25, the output ports 27 and the input ports 21, and the scan links 38 fewer.
Setup repair at 833 ps made short paths faster with SLVT cells and larger drivers, and hold repair
padded them again, before the routed swap took SLVT back out. The top took 105 fewer. The top's
hold at FF is +2.4 ps against +6.4 ps in release 1.3, on the answer regfile's write address, and
the flat check's worst hold is +4.4 ps.

Sign-off lines
--------------

s8 (``signoff run signoff/rpm_slice_1200.toml --record``; its faults check ran while the grade's
cases were being written again and found them missing, and a ``--only faults`` run afterwards
caught 7 of 7)::

    PASS  slack        36 of 36 items passed
    PASS  frozen       4 of 4 items passed
    drop/VDD 0.24629 % (at most 0.6), 1.72 mV at clkbuf_0_core_clk (65.124, 29.43)
    figures: ... power_mw=55.151 period_ns=0.833 setup_slack_ns=0.025295 hold_slack_ns=0.008683
    PASS  faults       7 of 7 items passed, 129 s

e11 (``signoff run signoff/rpm_engine_1200.toml --record``; levels failed only because s8's report
said FAIL)::

    PASS  frozen       4 of 4 items passed
    PASS  rebuilt      4 of 4 items passed
    drop/VSS 1.6129 % (at most 1.8), 11.3 mV at u_desc_buffer.g_window[1].u_rows.u_macro
    control 95 % (at least 70), 19 of 20 caught
    SIGNOFF FAIL rpm_engine_1200 (not signed off): 31 passed; failed: levels; not applicable: antenna, record

The clean release run of the grade is recorded in the run record Release 1.4.

Spare clusters of the top
-------------------------

``make spare-distances`` reads both tops' DEFs. A logic cell is any placed cell in the spine other
than fill, decap, taps, ties, spares and macros, with clock and repair buffers counted. Distances
are Euclidean from cell origins to cluster centres.

==================================  ======================  ======================
                                    release 1.3             grade
==================================  ======================  ======================
logic cells in the spine            24,635                  24,814
mean distance to nearest cluster    10.93 um                7.87 um
worst distance                      22.64 um                50.35 um
logic cells a cluster               15 to 2,351 (median     238 to 1,449 (median
                                    666)                    788)
clusters under 1% of the cells      8                       1
==================================  ======================  ======================

The per-cluster tables are ``build/grade_1200/spare_distances/release_1.3.csv`` and
``grade_1200.csv``. The worst distance doubled: the east end of the spine holds only the east
ports' repair buffers, and the centres that follow the cells leave one cluster for them, so
``rebuffer3317`` at (282.3, 183.1) stands 50 um from it. A change there would reach a spare over a
longer wire, which the mean and the fuller clusters were judged to outweigh.

Not run or open
---------------

* The slice's whole sign-off with its faults in the same run is the clean release run's.
* No chip router was run on either abstract, as in release 1.3.
* The grade's cases were run in Verilator (the sign-off's bench), not in the four-state simulator.
