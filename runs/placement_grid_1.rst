Placement grid: every pin on the chip's tracks, and the abstract routed on it
=============================================================================

Release 1.5 found that the bump rule's 50 um step puts the higher engine's M4 and M6 pins off the
chip's tracks, and the integration notes asked the chip for tracks in each engine's phase. A chip
keeps one track grid, so release 1.6 gives the engine a placement grid, shows what the offset to
the bumps costs in static drop, and routes the abstract on the grid with every signal pin of all
four edges. Routing the north and south edges for the first time found that the released abstracts
shut those pins in, so release 1.6 also gives the chip new abstracts of the same two layouts. The
layouts of releases 1.3 and 1.4 do not change.

The figures come from the working build of commit 543b5e8 (``make check-abstract-route``,
``make check-placement-grid``, ``make check-views-1.6`` and ``make check-ir-offset``) and from
the release run of the same commit (section Release run).


The grid
--------

``scripts/placement_grid.py`` reads every signal pin of an abstract and the platform's track table
(``make_tracks.tcl``), and finds each pin layer's track phase in the block's frame. The pins of
both released abstracts and of release 1.6's lie in one phase a layer, the platform's own:

======= ========================= ============= ========== ==================
Layer   Pins                      Tracks across Pitch (nm) Phase (nm)
======= ========================= ============= ========== ==================
M3      north 68, south 9         x             36         9
M5      north 49, south 9         x             48         12
M4      west 431, east 344        y             48         12
M6      west 261, east 214        y             64         16
======= ========================= ============= ========== ==================

With the chip's tracks laid from its origin by the same table, every pin is on a track when the
block's origin is a common multiple of the pitches across each axis: 0.144 um in x and 0.192 um
in y. The script gives the bump rule's steps against each layer, past the last track and, in
brackets, to the nearest one (nm):

=============== ============ ============ =================
Step            M3 or M4     M5 or M6     Placement grid
=============== ============ ============ =================
x 400 um        4 (4)        16 (16)      112 (32)
x 350 um        8 (8)        32 (16)      80 (64)
x 19.2 um (e0)  12 (12)      0 (0)        48 (48)
y 50 um         32 (16)      16 (16)      80 (80)
=============== ============ ============ =================

These are the figures of the review at release 1.5. Each engine's origin is now the grid point
nearest the bump rule's position, and a tie in y goes up, which moves the bumps down in the block's
frame. The bumps then stand up to 72 nm off in x and 96 nm in y. The north row's pads reach
283.0 + dy um, so at dy = +0.096 um they keep 0.134 um of the 0.23 um margin. ``make
check-placement-grid`` runs the script on all four abstracts and fails, as it should, on a copy
with one north pin moved 4 nm (``M3 pins in 2 phases``).


The offset's cost
-----------------

The record Static IR with the bumps offset gives the runs. The bump stage writes its sources with
an offset, and the sign-off's power and ir checks of the top ran at both grades with the bumps at
the four corners of +-0.072 x +-0.096 um, on configurations of their own that take the slice's
power from its report. At zero offset they give the released figures exactly:

======================= ============= ============= =====================================
Grade, corner           VDD (%)       VSS (%)       Worst instance at 1.25 x storm (%)
======================= ============= ============= =====================================
1.125 GHz, zero         1.3840        1.5083        2.16 (u_slice2, VSS)
1.125 GHz, four corners 1.3841-1.3843 1.5066-1.5083 2.16 (u_slice2, VSS)
1.2 GHz, zero           1.4750        1.6129        2.05 (u_slice2, VSS)
1.2 GHz, four corners   1.4753-1.4754 1.6110-1.6129 2.05 (u_slice2, VSS)
======================= ============= ============= =====================================

The limits are 1.8% for the top's share and 3% a rail for each instance. Every pad stays on the
same two or three M9 straps of its net at every corner, with all three feed points on each. The
offset finds no fault of the block, so no level changes.


The released abstracts shut in the north and south pins
---------------------------------------------------------

The abstract writer obstructs every layer over the bounding box of the whole layout, which reaches
23 nm past the north and south edges (0 -0.023 to 302.67 283.253 um). That covers the outer end of
every pin on those edges: on the grid, with release 1.3's abstract as released (run r13_rel),
every one of the 117 north and 18 south pins of each engine gets a short to its own engine
(``ports_violations_by_net north 351 south 54``), and the grade's (r14_rel) the same. Earlier
releases noted the 23 nm margin and kept it, and release 1.5 never routed these edges.

The margin is not all empty. ``scripts/abstract_edges.py`` reads the final GDS and finds the
block's own shapes past the outline: the supply rails on M1 and M2 (9 nm, seven spans an edge) and
their via stacks on M3, M4 and M5 (17, 12 and 23 nm, 28 places an edge), nothing on M6 to M9.
Release 1.6's abstracts (``views/release-1.6/rpm_engine.lef`` of release 1.3's layout and
``rpm_engine_1200.lef`` of the grade's) stop every routing layer's obstruction at the outline and
add those shapes as obstructions of their own. The first try let the obstruction reach the outline
exactly. The router then merged it with the added shapes, and the merged shapes' maximal rectangles
ran up beside two north pins of each engine, 7 and 8 nm off (six false Metal Spacing faults on
ahb_hwdata[12] and [15]). The obstruction now stops 1 nm inside the north and south edges, and
the six faults went. ``make check-views-1.6`` rebuilds both abstracts from the released ones and
the GDS, finds them equal to the committed copies, and checks each against its layout beyond the
outline: nothing real is hidden and no pin's way out is closed. The same check fails on both
released abstracts (an obstruction over no layout shape on every layer) and on a copy that drops
the M5 shapes past the edge.

The pins, the M6 openings and the inside of the block are as released. With the slivers gone,
the part stripes at both edges gain a track (release 1.3's south row's lower part stripe holds 11
on the grid).


The fixture on the grid
-----------------------

* Three engines in R0 at the grid points nearest the bump rule: e0 at (19.152, 19.2) um, e1 at
  (419.184, 19.2) and e2 at (769.248, 69.12), so the gaps are 97.36 and 47.39 um. The die is
  1,091.118 x 371.55 um, its origin on the chip's grid, and the routers see the platform's tracks
  only.
* The bus as before, at 32 a whole stripe and 9, 10, 11 and 9 on the part stripes (the north row's
  upper part stripe back at 9, section The north part stripe), 999 bits in 2,933 nets.
* Every signal pin of every edge: the facing edges through the gaps as in release 1.5, the north
  and south pins of each engine straight out to the die's edge on their own layer and track, and
  e0's west and e2's east pins straight to the die's west and east edges, 4,155 port nets in all.
  The fixture's blockages beyond the north and south edges are open over x 146.34 to 156.29 um of
  each engine's frame, the block's channel between the slices, which the notes give the chip as
  the channel for these pins.
* Three changes to the bus plan, each for a fault that the runs showed. With the grid alone, eight
  bits of stripe 2 crossed e2 on other stripes (no violation, but off the plan). Guiding each bit
  on its pins' own track, in place of the whole opening, fixed the north part stripe (next
  section). M6 blockages in the gaps and margins outside the openings' heights keep the router
  from spreading the bits there and from a track that the outline cuts 2 nm outside it, which a
  bit of the north part stripe took over e2 without them. The repeater pins of every other bit
  stand 0.5 um further out, since line ends aligned on neighbouring tracks break the M6 end-of-
  line keep-out (the four keep-outs of release 1.5's r13_34). Each change alone left bits off the
  plan on one abstract or the other.

======== =============================== ========== ======== ========== ============ ========= ======
Run      Abstract, placement             Whole,     Overflow Violations Not          Bus       Result
                                         parts                 bus, ports connected    faults
======== =============================== ========== ======== ========== ============ ========= ======
r13_32   1.6 of 1.3's layout, grid       32; 9 10   none     0, 0       0            0         PASS
                                         11 9
r14_32   1.6 of the grade's, grid        32; same   none     0, 0       0            0         PASS
r13_34   1.6 of 1.3's, grid              34; 11 10  none     0, 0       0            0         PASS
                                         12 10
r14_34   1.6 of the grade's, grid        34; 11 13  none     0, 0       0            0         PASS
                                         14 10
r12_34   1.2 as released, grid           34         none     3,059,     0            56        FAIL
                                                             1,188
closed   r13_32's, stripe 8 closed       32         none     1,339, 105 0            128       FAIL
bump     r13_32's, bump rule's places    32         none     0, stopped 4,155        0         FAIL
r13_rel  1.3 as released, grid           32         none     0, 440     0            0         FAIL
r14_rel  1.4 as released, grid           32         none     0, 421     0            0         FAIL
======== =============================== ========== ======== ========== ============ ========= ======

The bus of both abstracts now also routes its own count, 34 a whole stripe, with zero violations;
in release 1.5 release 1.3's left 5 and 1. Every passing run has each bit on M6 in its own stripe's
opening over each engine, every pin of every edge in a net and on a track, and every net connected.
Seven planted faults fail the check with their reason: a violation, an open, M6 off an opening, a
via inside an engine, a north pin in no net, a missing report and an unparsed one.

Densest cut of each gap and the longest wires (r13_32, r14_32):

=================================== ================= =================
Figure                              r13_32            r14_32
=================================== ================= =================
Wide gap, wires at the densest cut  1,255 (M3 415,    1,257 (409, 500,
                                    M5 498, M7 342)   348)
Narrow gap, with the jogs           1,533 (571, 558,  1,531 (577, 551,
                                    404)              403)
Bus bit across e2, Elmore (ps)      157.5             158.3
Longest port wire, wide gap (ps)    286.1 (296 um)    239.3 (284 um)
Longest port wire, narrow gap (ps)  251.6 (269 um)    235.8 (282 um)
North pin to the die's edge (ps)    12.5 (70 um)      12.5 (70 um)
=================================== ================= =================

The longest port wire stays within the outside shares of 320 to 445 ps. ``placement_grid_north.png``
shows e0's north edge at the channel on M3 and M5: each pin's wire leaves straight on its own
track, past the supply stacks that stand 23 nm beyond the edge.


The bump rule's own places
--------------------------

Run bump places the engines exactly where the bump rule puts them (e0 at 19.2, e1 400 um east,
e2 350 um east and 50 um higher) with only the chip's tracks. The bus routes, but the router finds
no access point for 1,530 pins and stops the ports' stage (the tool layer's log excerpts). The
check counts the pins off the chip's tracks by engine, edge and layer, and finds every one of them
unconnected:

====== ============================== ================================
Engine Off the tracks                 Edges on the tracks
====== ============================== ================================
e0     north M3 68, south M3 9        north and south M5, west, east
e1     north M3 68 and M5 49, south   west, east
       M3 9 and M5 9
e2     north M3 68, south M3 9, west  north and south M5
       M4 431 and M6 261, east M4 344
       and M6 214
====== ============================== ================================

That is 1,539 pins off the tracks. The router reports 1,530 without access. The nine that its
list leaves out are e1's south M5 pins, 16 nm off their tracks, which it found some access to;
how was not looked into, since the stage stops before it routes them. The failing
cases of release 1.5 stay (r12_34, closed and the plants).


The north part stripe
---------------------

Release 1.5 planned release 1.3's north row's upper part stripe (stripe 33, 282.528 to 283.23 um)
on 8 bits, since the ninth moved to the next whole stripe over e2. Its usable tracks were counted
right: at e0's phase 10 (282.576 to 283.152 um), at e2's 9 (282.624 to 283.136 um), the track
above each breaking 32 nm to the 23 nm obstruction sliver at 283.23 um. The fixture's M6 blockage
0.12 um off the outline was no cause: moved to 0.5 um or taken away, it left the same track
empty, and so did the sliver taken away. The cause was the fixture's bus guide, which gave each
bit the whole opening and left the choice of track to the detailed router. At 9 bits over e2 its
first call ended with 58 violations, among them a short between bus_s33_n5_c and bus_s33_n8_c on
M6 at 352.08 um, and the second call cleared them by taking bus_s33_n5_c down to stripe 32 across
e2, leaving 282.880 um empty. In release 1.5's r13_34 the same happened over e1. With each bit
guided on its own track, 9 bits route over every engine with no violation at both of release
1.5's phases and on the grid, so the planning count is 9 again. Why the router leaves that one
track empty when the stripe is full was not found.


Release run
-----------

One clean clone of 543b5e8 beside the locked limits, with an empty build folder, ran ``make
release-1.6`` at four threads in 78 minutes: ``check-release-1.3`` and ``check-release-1.4`` with
their failing cases (final DEF and GDS of both levels byte-identical, the grade's views too),
``check-views-1.6``, ``check-abstract-route`` (PASS, every run as in the working build),
``slice-signoffs`` and ``check-ir-offset`` with ``check-ir-offset-fails`` (PASS, the table of the
section The offset's cost, the released rows equal to the zero rows). The grade's slice signed off
whole (SIGNOFF PASS, 31 checks). Release 1.3's slice did not: its gatesim, size, equiv and record
checks found no synthesized netlist of release 1.2's ECO, which ``slice-signoffs`` did not build
(``files.synth: there is no file build/eco/learn_wait/rpm_slice/synth/synth.v``). The run
therefore ended with an error. f22d27b makes ``learn-wait`` a prerequisite of ``slice-signoffs``;
a second clean run on it was started and stopped unfinished, so the release bar of one whole
passing run is not met. The slice's power, which the top's IR reads, came from that failed but
whole run and equals the released figure (259.9 mW at the top). CI (``.ci/run``) passed on a
fresh clone of 543b5e8 in 12 min 54 s.

A second clean clone, of 0d06fd5 (f22d27b with this release's documents), ran ``make release-1.6``
whole at four threads with an empty build folder and ended with exit status 0 in 85 min 27 s. Every
part passed: ``check-release-1.3`` and ``check-release-1.4`` with their failing cases,
``check-views-1.6``, ``check-abstract-route`` (r13_32, r14_32, r13_34 and r14_34 PASS, the five
failing runs and seven plants failing as they should), both slices' whole sign-off runs::

   SIGNOFF PASS rpm_slice_spares: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rpm_slice_1200: 31 passed; not applicable: antenna, rebuilt, levels

and ``check-ir-offset`` (PASS, every row equal to the table of the section The offset's cost) with
``check-ir-offset-fails``. This run is release 1.6's whole passing release run.


Not checked
-----------

The fixture has no chip supply grid, cells or other wiring in the gaps and channels, and the
repeaters are pins. Wire delays are wire-only Elmore delays on the kit's one extraction rule set.
The drop with the bumps offset was not run with the slices' own grids moved, since the slices take
their supply from the top's grid and not from the bumps.
