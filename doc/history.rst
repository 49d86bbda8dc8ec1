Bajada-RPM release history
==========================

Bajada-RPM was first signed off as release 1.0, with the slice on its 146.34 x 97.47 um outline
and the engine on its 302.67 x 283.23 um die over 36 bumps. Every release since keeps that die,
the slice outline, the bumps and the pins. Each section below gives a release's commit, what it
changed, how its release run ended and the run records that it wrote. The table of runs in the
runs folder lists every run named here. Figures are those of the records, with the run that made
them.

The RTL was frozen at commit da31a2e. The slice's RTL is unchanged since. The top's RTL changed
once after the freeze, at commit d1297aa (the last RTL change), for two findings of the review of
the design as built (Design review, section Review of the design as built): the reverse buffer no
longer relies on the register file holding its read data (A1, commit d3f694a), and EPOCH_LENGTH
stores 32 for any smaller value (A11, commit d1297aa). From there an RTL change needs a reason
from a report, a review or a failing test. The lrn_wait threshold of release 1.2 is such a change,
made as an ECO patch in ``eco/learn_wait/`` with finding B4 as its reason, so ``rtl/`` still holds
the frozen 16. The AHB-Lite slave's mend of release 1.9 is another, a patch in ``eco/ahb_reset/``
with the failing checks of test=fab_reset as its reason.


Release 1.0
-----------

Release 1.0 is commit f7b9886. Both levels are routed, streamed to GDS and signed off on the
outline of about 2:3. The whole sign-off run of each gives SIGNOFF PASS, the slice's on run s5
and the top's on run e6, the first top on the 302.67 x 283.23 um die. ``make release`` on a fresh
clone of f7b9886 beside the locked limits passed with the release bars at both levels (the slice
with 30 checks and the top with 32, each catching 10 of 10 planted faults), and the own checks and
``make handoff`` (21 views) passed on the same build, in 46 minutes. The first clean run, at
ceaee27, stopped on the top's flat timing fault, because a clean build had not written the
slice's routed SPEF that the fault reads. f7b9886 makes ``make signoff`` build it.

======================================= =================== ===================
Figure                                  rpm_slice (s5)      rpm_engine (e6)
======================================= =================== ===================
Setup slack at SS                       +43.3 ps            +39.6 ps
Hold slack at FF                        +9.5 ps             +3.0 ps
Static drop at the workload, worst rail 0.44% (VDD)         1.51% (VSS)
Power at the workload                   51.5 mW             259.5 mW
Die                                     146.34 x 97.47 um   302.67 x 283.23 um
Mutants, all modules and control        29/30, 20/20        30/30, 19/20
Planted faults caught                   10 of 10            10 of 10
======================================= =================== ===================

Flat timing of e6 gave +35.8 ps of setup in func at SS and +20.5 ps and +4.9 ps of hold at SS and
FF. The worst instance rail at 1.25 times storm power was u_slice2's VSS at 2.16%, and the engine
had 100,932 instances as placed. With one slice taking a lookup every cycle (test=hot_slice) the
engine passed 0.103 forward and 0.950 reverse descriptors a cycle.

Records: `rpm_slice_s5.rst <../runs/rpm_slice_s5.rst>`__,
`rpm_slice_signoff.rst <../runs/rpm_slice_signoff.rst>`__,
`rpm_engine_6.rst <../runs/rpm_engine_6.rst>`__, the whole run of e6 in the history of
`rpm_engine_signoff.rst <../runs/rpm_engine_signoff.rst>`__ at commit e2e864e, and
`release_3.rst <../runs/release_3.rst>`__ for the release run. The runs before it, on earlier
outlines, are s1 to s4 and e1 to e5, with two clean ``make signoff`` runs on s4 and e5
(`release_1.rst <../runs/release_1.rst>`__ and `release_2.rst <../runs/release_2.rst>`__) and the
scan shift and reset X checks (`scan_reset_1.rst <../runs/scan_reset_1.rst>`__ and
`scan_reset_2.rst <../runs/scan_reset_2.rst>`__).

Not covered at release 1.0: the SRAM paths and power rest on typical-only views, the top's DRC
deck ran on the windows that the sign-off command draws, and the reserved M6 tracks were not yet
open through the engine's abstract. The review at release 1.0 (Design review, section Review at
release 1.0) found B1 to B5.


Release 1.1
-----------

Release 1.1 is commit 6d0ae87. It changes the top's layout, its views and the make rules for
findings B1 to B3. The RTL of both levels, the slice's layout and views, the locked limits and the
engine's die, pins and bumps are those of 1.0.

* The neighbouring engines' M6 bus stripes are open from the block's west edge to its east edge
  over both slice rows (B1, runs e7 and e8). Routing blockages cover the 34 stripes from the
  floorplan on, the top keeps its straps and wires off them in the channels, and the abstract
  leaves M6 open there and nowhere else. ``make check-engine`` fails on the layout and abstract of
  1.0, which had 628 shapes of the top on the stripes.
* The hand-off constraints are plain SDC files, one per mode and corner, with every port budget as
  a number and its reference register named (B2), written by ``make handoff-sdc``. ``make
  check-handoff-sdc`` finds every port agreeing with the sign-off SDC to 0.000 ps in all six. One
  file per mode could not do it, since port slacks follow the reference register's place in the
  tree, and a draft on release 1.0's views was off by up to 11.2 ps (SS), 13.8 ps (TT) and 7.1 ps
  (FF).
* Every layout stage of both levels is redone only when the content of its inputs changes (B3).
* Hold at the top is repaired on the clock tree and in the routed ECO only. On global routes the
  repair had padded 607 ends that met hold once routed.

``make release`` and ``make handoff`` on a fresh clone of 6d0ae87 passed in 53 minutes, with the
release bars at both levels (the slice with 30 checks and 10 planted faults, the top with 32 checks
and 12), every own check, and 25 views for the chip, six of them SDC files. The figures repeat runs
s5 and e8 to the last digit: the slice at +43.3 ps of setup and +9.5 ps of hold with 0.44% of drop,
the top at +53.5 ps and +6.4 ps with 1.38% and 1.51% and 259.9 mW. The engine had 101,460 instances
as placed. The top's DRC deck ran on 180 of the die's 899 windows. OpenROAD's timer was not used
for the hand-off check, because in shift it leaves 17 core_clk ports of the shift files
unconstrained (Bajada-RPM integration notes, section Known limits).

``make signoff-base`` and ``make release-base`` still sign off the databases of release 1.1, and
``make handoff-base`` collects their views.

Records: `rpm_engine_7.rst <../runs/rpm_engine_7.rst>`__ (runs e7 and e8),
`rpm_engine_signoff.rst <../runs/rpm_engine_signoff.rst>`__ (the whole run of e8) and
`release_4.rst <../runs/release_4.rst>`__. Still open after it were B4, one hot slice holding the
forward path to 0.103 descriptors a cycle, and B5, engines that cannot abut on the bump
checkerboard. The review at release 1.1 found C1 to C3.


Release 1.2
-----------

Release 1.2 is commit 312f766. It changes the slice's lrn_wait threshold from 16 to 8 lost cycles
as a functional ECO on the routed databases of release 1.1 (finding B4). The RTL change and the
slice testbench's wait limit are patches in ``eco/learn_wait/``, which make applies to a copy of
the sources, so ``rtl/`` and the flow still rebuild release 1.1 first (``make learn-wait``, in
``build/eco/learn_wait``).

* The slice's ECO stage (``flow/rpm_slice/learn_wait_eco.tcl``) moves the two enable pins of the
  wait count from bit 4 to bit 3 and the lrn_wait port to an inverter of bit 3 that the count's
  adder already had. No cell is added, removed, resized or moved, and four nets are routed again.
  The ECO'd netlist is proved equal to the patched RTL.
* The top takes the ECO'd slice's views with no repair. Its lrn_wait paths keep +578.2 ps of setup
  at SS and +48.4 ps of hold at FF (+591.3 and +41.8 ps before), so its DEF, abstract and timing
  models are those of release 1.1, now kept in ``views/release-1.2/``.
* Under one hot slice the engine passes 0.188 forward and 0.917 reverse descriptors a cycle (0.103
  and 0.950 in release 1.1). The storm still runs at one of each a cycle with no stall, and the
  reverse latency stays 10 cycles.
* The slice bench's copy gains test=invalidate_entries, which catches the one mutant that survived
  both benches. With the slice's own bench the mutant check then catches 30 of 30 (run s6).

``make release`` on a fresh clone of 312f766 took 43 minutes. The ECO'd slice gave SIGNOFF PASS
with 31 checks, and every own check and ``make handoff`` passed. The top's configuration then
carried a frozen table against the routed 1.1 database, and the sign-off command stopped that
check with "frozen.start is the final layout itself", because the two DEFs are equal in content
(D1). The frozen table left the top's configuration (commit 37da27c), ``make check-engine-frozen``
shows the DEFs equal section by section, and whole runs of both configurations with the release
bars at fce79f1 with that change gave SIGNOFF PASS with 31 and 32 checks. Every figure equals runs
s6 and e9, and so s5 and e8. ``make release-base`` on the same clone signed off release 1.1 again
in 42 minutes.

``make signoff-1.2`` and ``make release-1.2`` sign off release 1.2 with its configurations and run
``make check-engine-frozen`` with its failing case, ``make learn-wait-checks`` runs its own checks,
and ``make handoff-1.2`` collects its views. Their check-engine lists the bus count of the
abstract as open in ``signoff/pending-1.2``, which release 1.3 fixes.

Engines are placed with the gap between them left as the channel that the edge ports need. The
block must stand in R0 with its origin 25 um to the lower left of a VDD bump, so the next engine
east stands 400 um on, or 350 um on and 50 um higher or lower. That leaves 97.33 or 47.33 um for
the roughly 1,250 wires of the facing west and east ports (Bajada-RPM integration notes, section
Placement on the bump array). Finding C2 withdrew B5 on that ground.

Records: `learn_wait_1.rst <../runs/learn_wait_1.rst>`__ (runs s6 and e9) and
`release_5.rst <../runs/release_5.rst>`__. Still open after it were C1, a bus stripe giving a chip
router 30 usable M6 tracks over the north row and 31 over the south row, and C3, no spare cells.
The review at release 1.2 found D1 to D3.


Release 1.3
-----------

Release 1.3 is commit 7a14d88, and the later commits up to 0c838ee changed only documents, records
and the tool layer's notes. It stayed the hand-off at 1.125 GHz through releases 1.4 to 1.6. It
changes no function: ``rtl/``, ``eco/learn_wait``, the testbench and the constraints are those of
release 1.2, and make still rebuilds releases 1.1 and 1.2 first. It does what a chip team asks of a
block before taking it in, for findings C1, C3 and D1 to D3.

* Spare cells at both levels (runs s7 and e10). A spare stage on each routed database of release
  1.2 places clusters of ten spares in the fill, with every other cell in place: a flop with its
  clock tied, XOR2, XNOR2, AOI22, OAI22, AO22, NAND2, NOR2 and two inverters, every input tied low
  through two tie cells of the cluster and every output open. The slice has 20 clusters over its
  front strip and channels (200 spares, 1.42% of its logic cells), the top 32 over its spine
  (320, 1.43%). Only the tie nets are new, and the router moved wires of 41 and 22 other nets on
  M1 to M5. The specification gives the mix and its reasons (Bajada-RPM engine specification,
  section Release 1.3).
* Every reserved bus track usable. The abstract of releases 1.1 and 1.2 opened M6 exactly on the
  stripes, and a chip router keeps 72 nm from its tall bands, which left 29 tracks a whole stripe
  (counted as 30 and 31 at 32 nm before). The real M6 shapes of both levels stand 95 nm or more
  from every stripe, so no net moved. The views stage now opens each stripe out to the nearest
  real shape and states a design-rule width of 32 nm on the bands, and every whole stripe gives
  34 usable tracks of the block's M6 grid, 33 or more at any phase of the chip's grid. ``make
  check-engine`` fails on fewer than 32 and on a real shape in an opening.
* The top of release 1.2 is signed off (D1), as the section on release 1.2 describes.

The configurations of release 1.3, ``signoff/rpm_slice_spares.toml`` and
``signoff/rpm_engine_spares.toml``, hold each level to its database of release 1.2 in a frozen
table (ports, netlist, logic, pins, pin order, outline, clock tree, placement, and every layer
from V5 up), with the spare and tie cells under except. Their whole runs s7 and e10 give SIGNOFF
PASS with 30 and 32 checks, and every figure of release 1.2 holds.

``make release && make handoff`` on a clean checkout of 91ef42c (the flow of 7a14d88 and the tool
layer's notes) signed off both levels with the release bars (SIGNOFF PASS, 31 and 33 checks,
record included), passed every own check and collected 25 views, in 50 minutes. The pending list
is empty. The frozen figures are 240 and 384 cells added, none removed, resized or moved. ``make
release-1.2`` and ``make release-base`` were not run on that clone.

``make signoff`` builds both levels' databases of release 1.1 to GDS and their views, applies the
ECO of release 1.2 and the spare stages (``make spares``, in ``build/eco/spares``), signs off the
slice of release 1.3 and then its top, and runs the own checks on its layouts (``make
spares-checks``: floorplan checks and their failing cases, the spare check and its failing cases,
per-instance IR, flat timing, scan shift and reset X checks, the count of hold buffers by cause,
and the hand-off SDC check and its failing case). ``make release`` runs the same with the release
bars. ``make handoff`` collects the views in ``build/handoff`` with a MANIFEST that names the ECO of
release 1.2 and the changes of release 1.3. ``make check-release-1.3``, added with release 1.4,
compares release 1.3's rebuilt final layouts with its release run.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Measured
     - Run, commit
   * - Core clock 1.125 GHz (889 ps) at SS, slice
     - setup slack +43.3 ps, sign-off extraction
     - s7 sign-off, 7a14d88
   * - Hold at FF, slice
     - +9.8 ps
     - s7 sign-off, 7a14d88
   * - Core clock at SS, top
     - setup slack +53.5 ps
     - e10 sign-off, 7a14d88
   * - Hold at FF, top
     - +6.4 ps
     - e10 sign-off, 7a14d88
   * - Flat timing across the hierarchy
     - func SS +36.4 ps, hold +23.6 ps at SS and +3.3 ps at FF, shift met
     - e10, ``make spares-checks``
   * - Setup and hold uncertainty 27 ps and 8 ps
     - in both levels' SDC, held by the sdc check
     - e10 sign-off
   * - Port budgets: forward 355/400 ps, reverse 445/320 ps, AHB-Lite 1.0 ns
     - in the top's SDC and the hand-off SDC files, sdc and slack checks pass
     - e10 sign-off, ``make spares-checks``
   * - SLVT at most 25% of instances
     - slice 17.2%, top 0%, engine 12.25%
     - e10, ``make spares-checks``
   * - Partition outline about 2:3, 54% utilization
     - 146.34 x 97.47 um (1.50:1), 53.8% with the spares
     - s7, ``make spares-checks``
   * - Plain channels at most 10 um
     - 9.948 um
     - e10, ``make spares-checks``
   * - A third of the M6 tracks over every partition for the neighbours' bus
     - 34 usable tracks on each whole stripe, 530 and 532 a row beside a third of 1,523 and 1,522
     - e10 abstract, ``make check-engine``
   * - Die area at most the locked goals
     - slice 14,264 um2 (goal 15,400), engine 85,725 um2 (goal 89,900)
     - s7 and e10 sign-off, goals check
   * - Reverse latency at most 12 cycles
     - 10 cycles (FIGURE rev_latency_max)
     - test=latency, s7 and e10 sign-off
   * - One forward and one reverse descriptor a cycle
     - 2,400 and 2,400 in 2,400 cycles, no stall cycle (storm, keys at random)
     - test=workload, s7 and e10 sign-off
   * - Hot slice, release 1.2's goals of 0.18 forward and 0.85 reverse a cycle
     - 0.188 forward, 0.917 reverse (0.103 and 0.950 in release 1.1)
     - test=hot_slice, s7 and e10 sign-off
   * - Static IR, slice share 0.6% at storm power
     - VDD 0.44%, VSS 0.39%
     - s7 sign-off, 7a14d88
   * - Static IR, top share 1.8% at storm power
     - VDD 1.38%, VSS 1.51%
     - e10 sign-off, 7a14d88
   * - Static IR at most 3% per rail at 1.25 x storm, each instance
     - worst 2.16% (u_slice2, VSS)
     - e10, ``make spares-checks``
   * - About 101,000 instances and 37 SRAMs
     - 102,804 instances as placed, spares included, 37 SRAMs (below)
     - s7 and e10

Instances as placed in release 1.3, other than fill and decap:

============================== ========= =========== ========= =======
Kind                           One slice Four slices Top's own Engine
============================== ========= =========== ========= =======
Logic cells                    14,122    56,488      22,342    78,830
Clock buffers and gates' trunk 273       1,092       405       1,497
Hold buffers                   1,258     5,032       2,687     7,719
Tap cells                      2,111     8,444       4,933     13,377
Spare cells                    200       800         320       1,120
Tie cells of the spares        40        160         64        224
SRAMs                          8         32          5         37
Total                          18,012    72,048      30,756    102,804
============================== ========= =========== ========= =======

The plan's 101,000 was an as-placed estimate. After synthesis the engine has about 68,000 logic
cells, because the function as specified needs about 2,800 registers a slice (Bajada-RPM engine
specification, section Sizing, which also gives the choice of PENDING_LEARNS = 10). Scan, repair,
the clock trees, hold buffers, taps and the spares bring it to the count above.

Paths through the SRAMs and their power rest on typical-only views, so the figures that involve
them are estimates. The DRC deck ran on the windows that the sign-off command draws at the top,
not on the whole die. At a release the slice's mutant score counts only the top's bench. On the
patched copy of release 1.2, which release 1.3 shares, it catches 26 of 30 (86.7% against 85%) and
20 of 20 in the control draw, and with the slice's own bench 30 of 30 (run s6). The top's own
check catches 30 of 30 and 19 of 20. Its one survivor, the row 0 side-flop gate of the reverse
buffer held open, cannot change an output, since the buffer keeps R9's row in use (Bajada-RPM
engine specification, section Verification).

``make release-pictures`` drew the pictures of runs s7 and e10, which are
``runs/rpm_slice_layout.png`` and ``runs/rpm_engine_layout.png`` at commit 7a14d88. The slice is
shown with its wires and supply grid left out: the eight table macros upright along the north
edge, back to back in pairs around the three channels, every port on the south edge, and the 20
spare clusters, each marked S. The top shows the four slices with their port edges facing the
spine, the chain map and the four buffer regfiles in one row along the spine, the top's units
where their registers cluster, and its 32 spare clusters. M6 obstructions and blockages are
drawn as well, so the 34 bus stripes show across both slice rows, over the slices as the darker
bands where the slices' abstract is open, and in the channels as the top's routing blockages.

Records: `spares_1.rst <../runs/spares_1.rst>`__ (runs s7 and e10),
`bus_tracks_1.rst <../runs/bus_tracks_1.rst>`__ and `release_6.rst <../runs/release_6.rst>`__.
Still open after it: no chip router had been run on the opened abstract, so the 34 tracks rested
on the technology LEF's rules as read by the project's count, and the top's clusters were spread
over the spine by area, so its eastern quarter, where few of the top's cells are, had seven of
them (E1 of the review at release 1.3).


Release 1.4
-----------

Release 1.4 is commit e42db6f, the engine at a faster speed grade, with core_clk at 1.2 GHz
(833 ps) on release 1.3's floorplan. Its function is release 1.2's, and its die, slice outline,
places and orientations, macro places, pins and pin order at both levels, bump offset and bus
openings are release 1.3's, so a chip can take either grade into the same floorplan. Release 1.3
stays as released. ``make release`` still builds it, and its final DEF and GDS at both levels
rebuild byte-identical from this tree (``make check-release-1.3``).

* Measured first: release 1.3's layouts at 833 ps miss by 19.7 ps in the slice, on the pending
  table's age compare (15 endpoints, all in one cone), and by 3.1 ps at the top, on the hit
  counter. Every crossing between the levels keeps over 60 ps (``make grade-1200-measure``).
* Both levels are laid out again from synthesis at 833 ps with release 1.3's rules
  (``flow/grade_1200.mk``, settings in ``flow/rpm_slice_1200`` and ``flow/rpm_engine_1200``), runs
  s8 and e11. Synthesis and repair at 833 ps closed the compare with no RTL change. The grade takes
  release 1.3's pins from its DEFs, keeps the top's M6 wiring out of release 1.3's openings, and
  swaps SLVT cells with 15 ps to spare back to LVT on the routed slice (28.5% to 22%).
* The top's spare clusters are centred on its logic cells (E1). Clusters serving under 1% of them
  fall from 8 to 1, and the mean distance from a logic cell to a cluster from 10.9 to 7.9 um.
* The grade has its own testbench cases. Two of the planted faults slipped through at 833 ps,
  because the cases are cycle-exact and the register accesses on fab_clk take more core cycles.
  The patches in ``eco/grade_1200`` retime those two scenarios in a copy for the faster clock,
  and every fault is caught again.

``make release-1200`` on a clean checkout of e42db6f took 55 minutes and signed off both levels
with the release bars (SIGNOFF PASS, 31 and 33 checks, record included), and the pending list is
empty. Its own checks stopped at a failing case that read the base build's abstract, fixed in
6694e7b. On the same clone at 6694e7b ``make grade-1200-checks`` and ``make handoff-1200`` (25
views) then passed, and ``make check-release-1.3`` found release 1.3 byte-identical. A whole new
release run on 6694e7b was not finished, so the release bars were last judged on e42db6f and the
own checks on 6694e7b (F3 of the review at release 1.4).

``make signoff-1200`` builds release 1.3 where the grade's frozen tables need it, lays out both
levels of the grade (``make grade-1200``, in ``build/grade_1200``), signs off its slice and then its
top, and runs the own checks on its layouts (``make grade-1200-checks``: those of release 1.3 on
the grade's constraints, the bus check against the grade's abstract and release 1.3's committed
one, the spare checks and the spare distances). ``make release-1200`` runs the same with the
release bars, and ``make handoff-1200`` collects the grade's views in ``build/handoff_1200``, with
hand-off SDC files at 833 ps. The grade's views are committed under ``views/release-1.4``
(``make release-views-1200``). ``make check-release-1.4``, added with release 1.5, checks that
these views and the grade's final DEF and GDS of both levels rebuild byte-identical
(``runs/release_1.4.sha256``).

.. list-table::
   :header-rows: 1

   * - Target (specification), 1.2 GHz grade
     - Measured
     - Run, commit
   * - Core clock 1.2 GHz (833 ps) at SS, slice
     - setup slack +25.3 ps
     - s8 sign-off, c60635e
   * - Hold at FF, slice
     - +8.7 ps
     - s8 sign-off, c60635e
   * - Core clock at SS, top
     - setup slack +22.3 ps
     - e11 sign-off, c60635e
   * - Hold at FF, top
     - +2.4 ps
     - e11 sign-off, c60635e
   * - Flat timing across the hierarchy
     - func SS +22.1 ps, hold +22.3 ps at SS and +4.4 ps at FF, shift met
     - s8, e11, ``make grade-1200-checks``
   * - Port budgets as at 1.125 GHz, scan 250 ps
     - in both levels' SDC and the hand-off SDC files at 833 ps
     - e11 sign-off, ``make grade-1200-checks``
   * - SLVT at most 25% of instances
     - slice 21.78%, top 0%, engine 15.50%
     - s8, e11, ``make check-engine-1200``
   * - Outline, pins, pin order, die as release 1.3
     - frozen check against release 1.3's DEFs passes at both levels
     - s8 and e11 sign-off
   * - 54% slice utilization, channels at most 10 um
     - 54.5%, 9.948 um
     - ``make grade-1200-checks``
   * - 32 usable tracks on each whole bus stripe
     - 34 against the grade's abstract, no grade shape in release 1.3's openings
     - ``make check-engine-1200``
   * - Static IR, slice share 0.6% at storm power
     - VDD 0.25%, VSS 0.20%
     - s8 sign-off
   * - Static IR, top share 1.8% at storm power
     - VDD 1.48%, VSS 1.61%
     - e11 sign-off
   * - Static IR at most 3% per rail at 1.25 x storm, each instance
     - worst 2.05% (u_slice2, VSS)
     - e11, ``make grade-1200-checks``
   * - Reverse latency at most 12 cycles (10.0 ns)
     - 10 cycles (8.33 ns)
     - test=latency, s8 and e11
   * - One forward and one reverse descriptor a cycle
     - 2,400 and 2,400 in 2,400 cycles
     - test=workload, s8 and e11
   * - Hot slice goals of release 1.2
     - 0.188 forward, 0.917 reverse
     - test=hot_slice, s8 and e11
   * - Spares as in release 1.3
     - 200 in 20 clusters (1.42% of 14,111), 320 in 32 (1.42% of 22,467)
     - ``make grade-1200-checks``
   * - Hold buffers no more than release 1.3's
     - slice 1,356 (1,258), top 2,582 (2,687), the slice's rise explained in its record
     - s8, e11
   * - Power at storm
     - slice 55.15 mW, engine 277.5 mW (estimates 54.9 and 277.0)
     - s8 and e11 sign-off

``make release-pictures-1200`` drew the grade's pictures with the spares marked, which are
``runs/rpm_slice_1200_layout.png`` and ``runs/rpm_engine_1200_layout.png`` at commit e42db6f.

Records: `grade_1200_1.rst <../runs/grade_1200_1.rst>`__ (release 1.3 at 833 ps),
`grade_1200_2.rst <../runs/grade_1200_2.rst>`__ (runs s8 and e11 with the attempts that led to
them), `grade_1200_3.rst <../runs/grade_1200_3.rst>`__ (testbench cases at 833 ps) and
`release_7.rst <../runs/release_7.rst>`__. Still open after it: the top's hold at FF is +2.4 ps
(6.4 in release 1.3), the slice has 98 more hold buffers than release 1.3, the worst distance from
a top logic cell to a spare cluster rose to 50 um at the east ports' repair buffers (F2), and the
retimed cases catch their faults at one point of each scenario (F1). The review at release 1.4
found F1 to F4.


Release 1.5
-----------

Release 1.5 is commit 6245b04, with its documents in 52775d9 and its records after it. It changes
no view. The abstracts, timing models and layouts of releases 1.3 and 1.4 stay as released, and
rebuild byte for byte from this tree (``make check-release-1.3``, ``make check-release-1.4``). It
routes the released abstracts with the router, reading them alone, as a chip would before it takes
the block in (``make check-abstract-route``, ``flow/abstract_route.mk``). Three engines are placed
by the bump rule, so that both gaps (97.33 and 47.33 um) are tried, with the neighbours' bus on the
reserved M6 stripes and its 50 um jog in the narrow gap, and every pin of the facing edges through
each gap.

* Release 1.3's abstract and the grade's route the bus at the planning count (32 bits a whole
  stripe, 9, 10, 11 and 8 on the part stripes) and all 2,500 port wires with zero violations,
  every net connected and every bit on M6 in its stripe's opening over each engine. The grade's
  also routes 34 bits a whole stripe at both phases of the chip's grid, and release 1.3's leaves 5
  violations there. Release 1.2's abstract at 34 fails (2,468 violations), as does an abstract with
  one stripe closed, and the check fails on six planted faults.
* Found by the router and written into the integration notes: the engine placed 50 um higher has
  its edge pins 32 nm (M4) and 16 nm (M6) off the chip's grid, which this router cannot reach, so
  the chip needed M4 and M6 tracks in each engine's phase. The router's global stage cannot hold
  the bus in the 2.27 um openings (gcells of 0.57 um), so the chip routes the bus from its own
  plan. Release 1.3's north row upper part stripe took 8 bits, not 9, at the other phase, so it
  was planned on 8.
* Routed use of the gaps at their densest cut is 1,271 wires on the upright layers of the wide gap
  (20% of their tracks) and 1,538 in the narrow one with the jogs (51%, M5 57%). An unbuffered bus
  bit across one engine has 171.6 ps of Elmore wire delay, and the longest port wire, run 69 um
  past its gap's end, up to 240.3 ps against an outside share of 320 to 445 ps.
* CI runs its six function checks three at a time (``make ci-function``). The new check runs in
  ``make release`` and ``make release-1200``, and ``make abstract-route-picture`` draws its
  pictures.

``make check-abstract-route``, ``make check-release-1.3`` and ``make check-release-1.4`` with their
failing cases passed in one clean run of 6245b04 in 16 minutes, and its routed results equal the
working build's byte for byte. The first such run, on 52775d9, stopped because
``check-release-1.3`` had no folder to write its result into on a clean build, which 6245b04
fixes. CI on another fresh clone of 6245b04 passed in 9 min 57 s.

.. list-table::
   :header-rows: 1

   * - Target (release 1.5)
     - Measured
     - Run, commit
   * - Bus at the planning count, release 1.3's abstract
     - no overflow, 0 violations, 0 open, 0 bus faults
     - r13_32, 6245b04
   * - Bus at the planning count, the grade's abstract
     - no overflow, 0 violations, 0 open, 0 bus faults
     - r14_32, 6245b04
   * - Bus at 34 a whole stripe
     - grade clean, release 1.3 with 5 and 1 violations
     - r14_34, r13_34
   * - Both gaps' ports, 1,250 wires each
     - routed clean in both gaps on both abstracts
     - r13_32, r14_32
   * - Failing cases (release 1.2 at 34, closed stripe, six plants)
     - all fail with their reason
     - ``make check-abstract-route``
   * - Releases 1.3 and 1.4 rebuild as released
     - final DEF and GDS of both levels byte-identical
     - ``make check-release-1.3``, ``make check-release-1.4``
   * - CI within 20 minutes
     - 9 min 57 s on a fresh clone (17.8 min at release 1.4)
     - ``.ci/run``, 6245b04

The pictures of release 1.5's r13_32 (the routed fixture on M6 and the narrow gap) are
``runs/abstract_route_layout.png`` and ``runs/abstract_route_gap.png`` as committed in 52775d9.

Record: `abstract_route_1.rst <../runs/abstract_route_1.rst>`__. F3 and F4 of the review at release
1.4 are closed by this release's record and CI, and F1 and F2 wait for a new testbench lock and the
next layout of the top. Still open after it: the router's global stage does not hold the bus, so
the fixture plans it, release 1.3's abstract does not route 34 bits a whole stripe at the other
phase, and the fixture has no chip supply grid, cells or other wiring in the gaps. The review at
release 1.5 found G1 and G2.


Release 1.6
-----------

Release 1.6 is commit 543b5e8, with f22d27b (a make prerequisite) and documents after it. It gives
the engine a placement grid on which every signal pin of every edge lies on the chip's tracks,
shows that the offset to the bumps that the grid leaves costs nothing in static drop, and routes
the abstract on the grid with all four edges. The layouts of releases 1.3 and 1.4 do not change
and rebuild byte for byte. Routing the north and south edges for the first time found that the
released abstracts shut in their pins, so release 1.6 gives the chip new abstracts of the same two
layouts (``views/release-1.6/``).

* Placement grid: the origin at a multiple of 0.144 um in x (M3 and M5 pitches, 36 and 48 nm) and
  0.192 um in y (M4 and M6, 48 and 64 nm) in the chip's track frame, each engine at the grid point
  nearest the bump rule (G1). The bumps then stand up to 72 nm (x) and 96 nm (y) off, and the
  north row of pads keeps 0.134 um of its 0.23 um margin. The per-engine tracks leave the
  integration notes. ``scripts/placement_grid.py`` derives the grid from an abstract and the
  platform's track table (``make check-placement-grid``).
* Static drop with the bump sources at the four corners of that range, at both grades, is within
  0.002% of the released figures (1.38/1.51% and 1.48/1.61% against 1.8%), with the worst instance
  at 1.25 times storm at 2.16% and 2.05% against 3% and every pad on the same two or three straps
  (``make check-ir-offset``).
* The abstracts of releases 1.2 to 1.4 obstruct every layer 23 nm past the north and south edges
  and shut in all 135 north and south pins (351 and 54 shorts over three engines, G3). The
  abstracts of release 1.6 stop at the outline and list the block's own supply shapes past it
  (M1 to M5, up to 23 nm). ``scripts/abstract_edges.py`` writes them, and ``make views-1.6`` and
  ``make check-views-1.6`` rebuild and check them.
* On the grid with only the chip's tracks, both abstracts of release 1.6 route the bus at the
  planning count and all 4,155 edge pins of three engines with zero violations and every net
  connected, and also the abstracts' own count of 34 a whole stripe. The bump rule's own places
  fail on pin access (1,539 pins off the tracks, 1,530 without access). The north row's upper
  part stripe is planned on 9 again, because release 1.5's missing bit came from the fixture's bus
  guide (G2).

``make release-1.6`` on one clean clone of 543b5e8 beside the locked limits took 78 minutes.
Releases 1.3 and 1.4 rebuilt byte-identical with their failing cases, and ``make check-views-1.6``,
``make check-abstract-route``, the grade's slice signed off whole (SIGNOFF PASS) and ``make
check-ir-offset`` with its failing cases all passed. Release 1.3's slice sign-off in the same run
failed (gatesim, size, equiv, record), because the new ``make slice-signoffs`` did not build the
netlist of release 1.2's ECO that it reads. f22d27b adds that prerequisite. The IR figures come
from that run, whose released rows equal the zero-offset rows. CI on a fresh clone of 543b5e8
passed in 12 min 54 s. A later clean clone of 0d06fd5 (with f22d27b) ran ``make release-1.6`` whole
with exit status 0 in 85 min 27 s, with both slices signed off whole and every check and failing
case as recorded (``runs/placement_grid_1.rst``, section Release run).

.. list-table::
   :header-rows: 1

   * - Target (release 1.6)
     - Measured
     - Run, commit
   * - Every signal pin of every edge on a track
     - placement grid 0.144 x 0.192 um, 0 pins off the tracks on the grid
     - ``make check-placement-grid``, r13_32, r14_32
   * - Top drop at the offset corners, 1.125 GHz (1.8%)
     - VDD 1.384%, VSS 1.508% at worst
     - ``make check-ir-offset``
   * - Top drop at the offset corners, 1.2 GHz (1.8%)
     - VDD 1.475%, VSS 1.613% at worst
     - ``make check-ir-offset``
   * - Per instance at 1.25 x storm (3%)
     - 2.16% and 2.05% (u_slice2, VSS) at every corner
     - ``make check-ir-offset``
   * - Bus and four edges on the grid, release 1.3's layout
     - 0 violations, 0 open, 0 bus faults
     - r13_32
   * - Bus and four edges on the grid, the grade's
     - 0 violations, 0 open, 0 bus faults
     - r14_32
   * - Bump rule's own places fail on pin access
     - router stops, 1,539 pins off the tracks
     - run bump
   * - Releases 1.3 and 1.4 rebuild as released
     - final DEF and GDS of both levels byte-identical
     - ``make check-release-1.3``, ``make check-release-1.4``
   * - CI within 20 minutes
     - 12 min 54 s on a fresh clone
     - ``.ci/run``, 543b5e8

``runs/placement_grid_north.png`` at commit 0d06fd5 shows the north edge of e0 on the grid in run
r13_32, and the pictures of the abstract routing were drawn again in the same commit from release
1.6's r13_32.

Records: `placement_grid_1.rst <../runs/placement_grid_1.rst>`__ and
`ir_offset_1.rst <../runs/ir_offset_1.rst>`__. Still open after it: release 1.3's slice sign-off
in the release run of 543b5e8 (closed by the run of 0d06fd5 above), why the router leaves one track of a full part stripe empty under a
guide over the whole opening, F1 and F2 of the review at release 1.4, a fixture with no chip
supply grid, cells or other wiring in the gaps, and, as before, SRAM figures that rest on
typical-only views.


Release 1.7
-----------

Release 1.7 is commit b9b1129 (layouts of 46ca54b), at both grades. Both floorplan scripts had set
the core area equal to the die, so the outer rows' rails, their via stacks and the outer rows'
cells reached 23 nm past the north and south edges of both levels (H1 of the review at release
1.6). Release 1.7 leaves those rows out and lays out both levels again from synthesis at 1.125 GHz
(runs s9 and e12) and at the 1.2 GHz grade (s10 and e13), with release 1.2's function, release
1.3's die, pins, pin order and bus openings, and the rules of releases 1.3 and 1.4. Every shape of
both levels' GDS lies inside its outline (``make check-gds-outline-1.7``), and the abstracts of
``views/release-1.7/`` keep every obstruction inside it. The top's spare clusters bound the
farthest logic cell at 23 um (F2's worst distance), but the mean of 8 um is missed (8.44 and
9.05 um). The sign-off's frozen tables hold ports, pins and pin order, since the rows' extent moves
by design, and ``make check-die-1.7`` holds the die.

The same release gives the README its short form with this history beside it, neutral names for
the testbench's simulator command (H3), and the whole passing release run of release 1.6 (H4).
``make signoff``, ``make release`` and ``make handoff`` build release 1.7, and release 1.3's
targets are now ``signoff-1.3``, ``release-1.3`` and ``handoff-1.3``.

A clean clone of b9b1129 ran ``make release`` in 87 min 6 s: SIGNOFF PASS at both levels and both
grades with the release bars, releases 1.3 and 1.4 and release 1.6's abstracts rebuilt byte for
byte, every own check, outline and abstract-routing check passed with its failing cases, and the
run ended with an error for the spares' mean distance alone (``runs/outline_1.rst``, section
Release run). CI on b9b1129 passed in 10 min 12 s.

Records: `outline_1.rst <../runs/outline_1.rst>`__, with the pictures of both levels at both
grades. Still open after it: the spares' mean distance, hold buffers above release 1.3's count at
both levels, F1, and the fixture's and the SRAM views' limits as before.


Release 1.8
-----------

Release 1.8 is commit eaa78d2 (flow of 4f321fe, views and records of 2f5391e), at both grades. The
slice's constraints had given its ports a minimum delay of 0 ps, so the slice padded almost every
input for hold although the top's paths arrive later (I4 of the review at release 1.7). Release 1.8
gives the slice minimum budgets of 30 ps at its inputs and 15 ps beyond its outputs, taken from the
flat arrivals on release 1.7 (Bajada-RPM engine specification, section Timing budgets), with a port
buffer on every data input that meets one register, and lays out both levels again at 1.125 GHz
(runs s11 and e14) and at the 1.2 GHz grade (s12 and e15) on release 1.7's floorplan. The slices'
hold buffers fall from 1,477 and 1,503 to 577 and 669 and the engine's from 8,684 and 8,819 to
5,108 and 4,960, and the flat timing holds at SS and FF. The 1.125 GHz top's 2,800 hold buffers
stay above release 1.3's 2,687 after three attempts. The top's spares are 40 clusters of eight,
which meet the mean of 8 um (I5, and F2 of the review at release 1.4).

The hand-off now carries the slice's timing models and constraints, and ``make check-handoff``
fails when a view that the requirements name is missing (I1). ``signoff/pending`` lists the own
checks that miss, and ``make check-pending`` holds each row to a failing check (I2). The drop with
the bumps offset was run on releases 1.7 and 1.8 (I3). ``make signoff``, ``make release`` and
``make handoff`` build release 1.8, and ``make release`` also checks that release 1.7 rebuilds byte
for byte.

A clean clone of eaa78d2 ran ``make release`` in 100 min 41 s: SIGNOFF PASS at both levels and both
grades with the release bars, releases 1.3, 1.4 and 1.7 and release 1.6's abstracts rebuilt byte for
byte with their failing cases, every own check, outline, abstract, boundary and hold-arc check
passed with its failing cases, and the run ended with an error for the 1.125 GHz top's hold buffers
alone (``runs/hold_budget_1.rst``, section Release run). CI on eaa78d2 passed in 10 min 26 s.

Records: `hold_budget_1.rst <../runs/hold_budget_1.rst>`__ with the pictures of both levels at both
grades, `spares_2.rst <../runs/spares_2.rst>`__, `power_groups_1.rst <../runs/power_groups_1.rst>`__
and `ir_offset_2.rst <../runs/ir_offset_2.rst>`__. Still open after it: the 1.125 GHz top's hold
buffers, F1, and the fixture's and the SRAM views' limits as before.


Release 1.9
-----------

Release 1.9 is commit b886474 (flow of 3054de2 and 6dc1ac5), at both grades.
The AHB-Lite slave had ended every transfer sampled while its synchronized fabric reset was low with
OKAY after one wait state and no effect, including an access in the first cycle after fab_rst_n
rose. Release 1.9 keeps such a phase and decides from the synchronized reset two edges later whether
fab_rst_n was still low at its edge: if so it ends with the two-cycle ERROR, otherwise it is served
once the reset ends. A phase sampled at a reset's first edge is refused at once, and a data phase
that the reset cuts off before the core's acknowledge ends with ERROR. The change is a patch of
release 1.8's sources (``eco/ahb_reset``), its test is part of test=fab_reset, and the top is laid
out again at 1.125 GHz (run e16) and at the 1.2 GHz grade on release 1.8's floorplan and slices,
which come out byte for byte as before (s13, s14). At 1.2 GHz the first top (e17) signed off but
missed flat timing by 4.5 ps of hold at FF on the answer register file's write address, which the
top's own timing with the slices as models passes, so the grade's spare stage puts a delay cell in
front of three of its pins (e18). The constraints' comments and the crossing reasons now say what
the RTL does.

The 1.125 GHz top's hold buffers fall to 2,613 and meet release 1.3's 2,687, while the 1.2 GHz
top's rise to 2,722 and miss it. ``make signoff``, ``make release`` and ``make handoff`` build
release 1.9, and ``make release`` also checks that release 1.8 rebuilds byte for byte.

Every configuration signed off (SIGNOFF PASS) in the working build, and every own check passes but
the 1.2 GHz top's hold buffers. The release run is a clean ``make release`` of 4262154 (release 1.9
with documents changed since), which rebuilt releases 1.3, 1.4, 1.7 and 1.8 and release 1.9's
layouts byte for byte and signed off all four configurations with ``--release``; its abstract
routing check stopped on a make variable clash, which 64eaf72 fixes, and then passed on the same
build (``runs/ahb_reset_1.rst``, section Release run).

From 89d5048, with release 1.9's layouts unchanged, ``make signoff`` and ``make release`` end
without error while the only misses are the own rows of ``signoff/pending``, which ``make
check-pending`` prints with their figures; it fails a row whose check passes, cannot run or fails
without a FAIL line. The hold bar of the three levels that meet it is a check of its own
(``check-hold-buffers-1.9-met``), and the failing cases that read release 1.4's layouts build
them. A clean ``make signoff`` of 89d5048 ended without error in 96 min 32 s, SIGNOFF PASS for all
four configurations with the same figures and layouts as before (``runs/ahb_reset_1.rst``, section
Sign-off from a clean checkout).

Records: `ahb_reset_1.rst <../runs/ahb_reset_1.rst>`__ with the pictures of the top at both grades.
Still open after it: the 1.2 GHz top's hold buffers, F1, and the fixture's and the SRAM views'
limits as before.
