Abstract routing: the released abstracts routed over by the router
===================================================================

Release 1.5 routes the hand-off abstracts of the engine as a chip would before it takes the block
in: the neighbours' bus on the reserved M6 stripes and every pin of two facing edges through both
gaps that the integration notes' bump rule allows. It reads the abstracts alone
(``views/rpm_engine.lef`` of release 1.3, ``views/release-1.4/rpm_engine.lef`` of the grade and,
for the failing case, ``views/release-1.2/rpm_engine.lef``), never a DEF or database of either
level. ``make check-abstract-route`` builds the fixture (``flow/abstract_route/fixture.tcl``),
routes it with the router at four threads, and checks it (``scripts/abstract_route.py``). The
figures below come from that target on commit 537e4f0 in the working build, equal to those of the
release run (section Release run), and the pictures from ``make abstract-route-picture`` on the
same runs. No view of the engine changed.

The fixture
-----------

* Three engines in R0, placed by the bump rule: e0 at (19.2, 19.2) um, e1 400 um east at the same
  height (a gap of 97.33 um) and e2 350 um east of e1 and 50 um higher (47.33 um). The die is
  1,091.07 x 371.63 um. The chip's tracks are the platform's, from the die's origin, so e0 and e1
  see M6 in the phase of the block's own grid and e2 16 nm off it. Signals route on M2 to M7;
  M8 and M9 are left to the chip's supply.
* Routing blockages over the die from each engine's south and north edge outward stand for the
  chip's own blocks there, so that the bus passes the engines through their openings and not
  round them. On M6 they stand 0.12 um off the outline (a wide blockage's 72 nm spacing would
  otherwise close a part stripe's outermost track, and no M6 wire fits in the slot).
* The bus: 32 bits on each whole stripe of both rows and 9, 10, 11 and 8 on the part stripes (the
  south row's lower and upper, then the north row's), 998 bits in 2,930 nets. Each bit enters at the die's
  west edge on the stripe's usable tracks, crosses e0, the wide gap and e1, and ends at a pin 2 um
  east of e1. Pins 4 um east of e1 and 4 um west of e2 hold its jog of 50 um, and a pin 2 um west
  of e2 starts its way across e2 to the die's east edge. The pin pairs stand for the repeaters
  that the notes ask the chip to give the bus. The middle stripe of each row (8 and 25) has no
  repeater at e2: its 64 bits cross e1, jog in the narrow gap and cross e2 in one net. The second
  run of each abstract takes the abstracts' own count, 34 a whole stripe and the part stripes in
  the block's own phase (10, 10, 12, 10 for release 1.3 and 10, 13, 14, 10 for the grade).
* The edge ports: every signal pin of the facing edges, e0's east (558) and e1's west (692) in the
  wide gap, e1's east and e2's west in the narrow gap, 2,500 in all, each to a fixture pin at the
  die's edge beyond one end of its gap: the wide gap's to the north (69.2 um beyond its end), the
  narrow gap's to the south (69.2 um beyond), past the jogs of the south row. The pins alternate
  between M5 and M7 on every track of a window centred on the gap; the order keeps the wires of
  one edge from crossing.
* Two stages, each a session of its own. The bus is routed first, alone, on the chip's grid, in
  guides that hold each bit to its stripe over the engines and put each jog in a column of the
  narrow gap. The ports follow: global route and detailed route round the routed bus, whose wires
  the detailed router keeps, with M4 and M6 tracks added in e2's phase.

Why the fixture took this form
------------------------------

Each step below was a run of the fixture in the working build; the script as committed holds the
last form.

1. One net per bit from the die's west edge to its east edge across all three engines, bus and
   ports in one stage. The router's global route overflowed over the engines (13,737 gcells at
   32 bits a stripe, and still at 14), and the detailed router stopped on e2's edge pins with no
   access point for all 692 of its west edge (pins on no track of their layer; tools/log_excerpts.rst). Cause of
   the second: 50 um is no multiple of the M4 and M6 pitches, so e2's pins lie 32 nm (M4) and
   16 nm (M6) off the grid that holds e0's and e1's on its tracks. With e2 at the same height the
   bus alone routed with zero violations at 32 bits a stripe (its global route two gcell edges
   over).
2. M4 and M6 tracks in e2's phase for the whole route: the ports alone then routed clean (2
   seconds, zero violations), but the bus with them left 1,196 to 1,385 violations within 5 um of
   the engines' edges, where wires on tracks 16 nm apart met. The bus is therefore routed before
   the second tracks are added, and the ports after it.
3. The bus's global route by the router, with repeater pins in the gaps. With the bits free to
   change stripe in the gaps and margins, global and detailed route were clean, but the bits
   spread unevenly (20 to 24 on the lowest whole stripes, 34 on others) and 183 to 240 of them
   ran outside the engines, beside the part stripes or below the row. With the chip's blocks
   blocked beside the engines and the pins on each stripe's own tracks, the global route of the
   bits across e0 and e1 overflowed at 32 bits (40 gcell edges, also at 300 rounds), at 30 (10) and at 28 (1), and was
   clean at 24; each stripe alone routed at 36. Its gcells are 0.57 um, a quarter of an opening,
   and it lost the rows that the obstruction bands reach into. The bus's global routes are
   therefore the fixture's plan (guides), as a chip's bus plan would give them, and the detailed
   router routes it in them. A first plan with each jog free anywhere in the gap kept the
   detailed router on its first pass for 30 minutes (stopped); columns of 0.57 um, taken in turn,
   routed in 30 seconds.
4. The detailed router stops a call whose violations fall too slowly (70 left on the bus): a
   second call goes on from its wires, and the fixture makes up to three.
5. Release 1.3's north row upper part stripe, planned on the notes' 9 at any phase, took 8 over e2
   in two runs with different pin layouts: the ninth bit moved to the next whole stripe, leaving
   one of the part stripe's tracks unused. The notes now plan that part stripe on 8, and so does
   the check.

Results
-------

Times are the detailed router's, bus stage then ports stage; each global route of the ports took
one or two seconds. Not connected counts the nets whose pins the routed metal does not join, by
the check's own reading of the DEF; bus faults count bus wires over an engine off M6 or off its
openings, vias inside an outline and bits that do not cross an engine that they must cross.

======== ========================= ========= ======== ========== ============ ========= ====== ======
Run      Abstract                  Bits      Global   Violations Not         Bus       Time   Result
                                   a stripe  route    bus, ports connected   faults    (s)
======== ========================= ========= ======== ========== ============ ========= ====== ======
r13_32   release 1.3               32        no ovfl. 0, 0       0           0         37, 11 PASS
r14_32   release 1.4 (grade)       32        no ovfl. 0, 0       0           0         40, 12 PASS
r13_34   release 1.3               34        no ovfl. 5, 1       0           0         31, 344 FAIL
r14_34   release 1.4 (grade)       34        no ovfl. 0, 0       0           0         30, 4  PASS
r12_34   release 1.2               34        no ovfl. 2,468,     0           0         7, 73  FAIL
                                                      1,881
closed   1.3, stripe 8 closed      32        no ovfl. 1,260,     0           145       14, 114 FAIL
                                                      489
======== ========================= ========= ======== ========== ============ ========= ====== ======

The global route column is the ports' stage; the bus's global routes are the plan. In r13_32,
r14_32 and r14_34 every stripe carries exactly its planned bits over each engine. At e2's phase
release 1.3's north whole stripes hold 33, as the notes give, so r13_34 leaves the 34th bit of
those 11 stripes and one of the upper part stripe's (13 in all) in the narrow gap, where its jog
ends beyond the gap's north end. Even so, over e1, in the block's own phase, the north row's upper
part stripe took 9 of its 10 bits and the whole stripe below it 35: two of its bits share a track
across e1 (a short, x 419.08 to 722.00 um), as in r13_32, where the same part stripe took one bit
fewer over e2. The other four violations of the bus are end-of-line keep-outs at the fixture's own
pin columns (2 um east of e1, and the die's east edge), where 34 pins stand on neighbouring
tracks; the ports kept one short. Extraction refused the layout.

Failing cases
-------------

* r12_34, release 1.2's abstract at 34 bits a whole stripe (the notes give it 29), bounded to one
  call of three iterations a stage: 2,468 violations in the bus (895 shorts, 734 end-of-line
  keep-outs, 509 cut spacings) and 1,881 at the ports, over 29 to 32 tracks a stripe; extraction
  refused the layout. The check fails.
* closed, release 1.3's abstract with the south row's middle opening (y 47.614 to 49.886 um)
  closed on M6, planned on the released openings: the stripe's 32 bits run off M6 into the
  engines (145 bus faults) and leave 1,260 and 489 violations. The check fails.
* Six faults planted into copies of r13_32's results, each caught with its reason: a routing
  violation added to the ports' report, an open (a port net's first wire removed), a bus wire off
  its opening (3 um of M6 across a band over e0), a via inside an outline (VIA56 on a bus bit over
  e0), a missing report and an unparsed line in a report.

Use of the gaps
---------------

Wires that cross the densest horizontal cut of each gap, by upright layer, against the tracks of
that layer in the gap; the narrow gap's cut also carries the bus's jogs.

=================== ============ ======= ====================== ====================== ======================
Gap                 Run          Cut y   M3                     M5                     M7
                                 (um)
=================== ============ ======= ====================== ====================== ======================
wide, 97.33 um      r13_32       241.45  440 of 2,704           469 of 2,028           362 of 1,521
wide                r14_32       217.45  457 of 2,704           458 of 2,028           347 of 1,521
narrow, 47.33 um    r13_32       80.45   565 of 1,315           565 of 986             408 of 740
narrow              r14_32       80.45   574 of 1,315           560 of 986             406 of 740
=================== ============ ======= ====================== ====================== ======================

At the wide gap's cut 1,271 wires (r13_32) need 1,271 of 6,253 upright tracks, 20%; at the narrow
gap's 1,538 need 1,538 of 3,041, 51%, with M5 at 57%. The estimate in the notes, 1,250 wires on two
upright layers at 64 nm (40 um), is met with room in both gaps. Across the middle of the narrow
gap 390 M6 wires and 374 M4 wires cross (r13_32), of 3,645 and 4,859 tracks.

Wire delays
-----------

From the router's extraction (the kit's one set of rules, which the notes give for every corner),
the Elmore delay of the wire alone, with no driver and no pin load:

=========================================================== ========= ========= ======== =======
Wire                                                        Length    R (ohm)   C (fF)   Delay
                                                            (um)                          (ps)
=========================================================== ========= ========= ======== =======
Bus bit across e2, repeater pin to die edge (r13_32)        330.6     4,403     79.9     171.6
Same (r14_32)                                               329.6     4,378     79.6     170.1
Longest port wire, narrow gap, pin to 69 um beyond (r13_32)  276.6     7,173     55.4     231.2
Longest port wire, wide gap (r13_32)                         279.4     8,546     52.3     230.7
Longest port wire, narrow gap (r14_32)                       272.8     7,829     51.2     236.3
Longest port wire, wide gap (r14_32)                         301.8     8,614     52.6     240.3
=========================================================== ========= ========= ======== =======

The port budgets' outside shares are 355 ps (fwd_in_* in), 400 ps (fwd_out_* out), 445 ps
(rev_in_* in) and 320 ps (rev_out_* out) (specification, section Timing budgets). A port wire run
69 um past its gap's end takes up to 240 ps of them unbuffered, three quarters of the smallest, so
the neighbour needs a buffer near the gap's end or its register there. An unbuffered bus bit
across one engine takes about 170 ps, so the bus needs a repeater in each gap, as the notes say.

Pictures
--------

Since release 1.6, ``make abstract-route-picture`` draws the two pictures from release 1.6's
r13_32, on the placement grid with every edge routed (record Placement grid); the description
below is of release 1.5's, whose gaps were 97.33 and 47.33 um and whose pictures are in the
history of commit 6245b04.

``abstract_route_layout.png`` shows r13_32 on M6 alone: the bus across the three engines through
the openings of their obstruction (grey bands), the ports' M6 wires in the wide gap, and the bus
pins at the die's edges. ``abstract_route_gap.png`` shows the narrow gap on M2 to M7: the jogs'
columns between e1's stripes (left) and e2's (right), 50 um higher, and the ports' wires running
south past them.

Release run
-----------

Release 1.5 is commit 6245b04. On a fresh clone of it beside the locked limits, with an empty
build folder, ``make check-abstract-route check-release-1.3 check-release-1.3-fails
check-release-1.4 check-release-1.4-fails`` ran in one go at four threads and passed in 16
minutes:

.. code-block:: text

   check-abstract-route: r12_34 fails, as it should
   check-abstract-route: closed fails, as it should
   abstract-route: the check fails on a planted violation (routing violations), as it should
   abstract-route: the check fails on a planted open (nets not connected), as it should
   abstract-route: the check fails on a planted off-opening (M6 off the openings), as it should
   abstract-route: the check fails on a planted via-inside (via VIA56 inside e0), as it should
   abstract-route: the check fails on a planted missing-report (drt_ports.rpt: missing), as it should
   abstract-route: the check fails on a planted unparsed-report (drt_bus.rpt: unparsed line), as it should
   check-abstract-route: PASS (figures in build/abstract_route/summary.txt)
   check-release-1.3: the final DEF and GDS of both levels of release 1.3 rebuild byte-identical
   check-release-1.3 fails on a slice DEF one row shorter, as it should
   check-release-1.4: the grade's views, and its final DEF and GDS of both levels, rebuild byte-identical
   check-release-1.4 fails on a top DEF 0.23 um shorter, as it should

Its routed DEFs of all six runs equal those of the working build above byte for byte, and its
summary equals that build's but for the run times, so the figures of this record are the release
run's. CI (``.ci/run``) on another fresh clone of 6245b04 passed in 9 minutes 57 seconds, beside
the release run (10 minutes 10 seconds on 537e4f0, 17.8 minutes at release 1.4).

The first such run, on 52775d9, stopped at ``make check-release-1.3``: on a clean build that
holds release 1.3 but not the grade, the check had no folder to write its result into. 6245b04
makes the folder, and the whole run was done again on it. Release 1.5's documents are in 52775d9
and its records in the commits after 6245b04, which change nothing else.

Open
----

* The router's global stage cannot hold the bus in the openings; the fixture's plan does. A chip
  that global-routes the bus with this router would see overflow and bits off their stripes.
* Release 1.3's abstract does not route 34 bits a whole stripe with its part stripes' own counts
  (r13_34); the grade's does. Why the north row's upper part stripe of release 1.3 takes one bit
  fewer than its usable tracks, at either phase, was not found.
* At 34 bits a stripe the fixture's pin columns, on neighbouring tracks, give end-of-line
  keep-outs of their own (r13_34); the pins were not staggered.
* The engine 50 um higher cannot have its edge pins on the chip's grid in either phase of the
  other, since 50 um is no multiple of the M4 and M6 pitches. This is the bump rule's, not a fault
  that the block can mend in its abstract: pins that hold a track at any phase would need to be
  0.16 um tall on M6 and 0.12 um on M4 (the layers' width tables allow no size between), at a
  pitch of about 0.23 and 0.19 um, twice the present one, so the west edge's 692 pins would take
  most of the spine's 88 um, and the change would move the pins that releases 1.3 and 1.4 freeze
  and that chip floorplans of both hold. The notes tell the chip to add tracks in each engine's
  phase instead; a later release could weigh taller pins.
* The fixture holds no supply grid of the chip in the gaps, no other chip wiring, and no cell: the
  repeaters are pins.
