# Bajada-RPM

Bajada-RPM is the chain-termination and reverse-path mapping engine of a service-chaining gateway,
hardened in ASAP7 at 1.125 GHz and, as release 1.4, at a 1.2 GHz speed grade on the same floorplan. Forward descriptors arrive with a Network Service Header (RFC 8300).
The engine strips it, forms the reverse key from the inner IPv4 5-tuple and the VRF, and learns a
binding to the reverse service path. Return descriptors look that key up and leave with a new header
in front, so that they re-enter the same chain in reverse. The top level, rpm_engine, holds both
descriptor paths, the crossbar, an AHB-Lite register slave, a chain map and a 64-row descriptor
buffer. It places one hardened partition, rpm_slice, four times. Each slice holds a 4-way table of
1,024 bindings and a table of pending learns.

![Slice floorplan, run s7](runs/rpm_slice_layout.png)

The picture shows the routed rpm_slice of release 1.3 (run s7: the slice of release 1.2 with 20
clusters of spare cells, each marked S) with its wires and supply grid left out: the
eight table macros upright along the north edge, back to back in pairs around the three channels,
and every port on the south edge. Checks and figures come from the sign-off command `signoff` and
the project's own scripts, which are listed in the specification's section on verification.

## Status

Release 1.6 is commit 543b5e8, with f22d27b (a make prerequisite) and documents after it. It gives the engine a placement grid on
which every signal pin of every edge lies on the chip's tracks, shows that the offset to the bumps
that the grid leaves costs nothing in static drop, and routes the abstract on the grid with all
four edges (`runs/placement_grid_1.rst`, `runs/ir_offset_1.rst`). The layouts of releases 1.3 and
1.4 do not change and rebuild byte for byte. Routing the north and south edges for the first time
found that the released abstracts shut in their pins, so release 1.6 gives the chip new abstracts
of the same two layouts (`views/release-1.6/`).

* Placement grid: the origin at a multiple of 0.144 um in x (M3 and M5 pitches, 36 and 48 nm) and
  0.192 um in y (M4 and M6, 48 and 64 nm) in the chip's track frame, each engine at the grid point
  nearest the bump rule. The bumps then stand up to 72 nm (x) and 96 nm (y) off, and the north row
  of pads keeps 0.134 um of its 0.23 um margin. The per-engine tracks leave the integration notes.
* Static drop with the bump sources at the four corners of that range, at both grades: within
  0.002% of the released figures (1.38/1.51% and 1.48/1.61% against 1.8%), worst instance at 1.25
  times storm 2.16% and 2.05% against 3%, every pad on the same two or three straps.
* The abstracts of releases 1.2 to 1.4 obstruct every layer 23 nm past the north and south edges
  and shut in all 135 north and south pins (351 and 54 shorts over three engines). Release 1.6's
  stop at the outline and list the block's own supply shapes past it (M1 to M5, up to 23 nm).
* On the grid with only the chip's tracks, both abstracts of release 1.6 route the bus at the
  planning count and all 4,155 edge pins of three engines with zero violations and every net
  connected, and also the abstracts' own count of 34 a whole stripe. The bump rule's own places
  fail on pin access (1,539 pins off the tracks, 1,530 without access). The north row's upper part
  stripe is planned on 9 again: release 1.5's missing bit came from the fixture's bus guide.

| Target (release 1.6) | Measured | Run, commit |
|---|---|---|
| Every signal pin of every edge on a track | placement grid 0.144 x 0.192 um; 0 pins off the tracks on the grid | `make check-placement-grid`, r13_32, r14_32 |
| Top drop at the offset corners, 1.125 GHz (1.8%) | VDD 1.384%, VSS 1.508% at worst | `make check-ir-offset` |
| Top drop at the offset corners, 1.2 GHz (1.8%) | VDD 1.475%, VSS 1.613% at worst | `make check-ir-offset` |
| Per instance at 1.25 x storm (3%) | 2.16% and 2.05% (u_slice2, VSS) at every corner | `make check-ir-offset` |
| Bus and four edges on the grid, release 1.3's layout | 0 violations, 0 open, 0 bus faults | r13_32 |
| Bus and four edges on the grid, the grade's | 0 violations, 0 open, 0 bus faults | r14_32 |
| Bump rule's own places fail on pin access | router stops, 1,539 pins off the tracks | run bump |
| Releases 1.3 and 1.4 rebuild as released | final DEF and GDS of both levels byte-identical | `make check-release-1.3`, `make check-release-1.4` |
| CI within 20 minutes | 12 min 54 s on a fresh clone | `.ci/run`, 543b5e8 |

The release record is one clean clone of 543b5e8 beside the locked limits (`make release-1.6`,
78 minutes): releases 1.3 and 1.4 rebuilt byte-identical with their failing cases, `make
check-views-1.6`, `make check-abstract-route`, the grade's slice signed off whole (SIGNOFF PASS)
and `make check-ir-offset` with its failing cases all passed. Release 1.3's slice sign-off in the
same run failed (gatesim, size, equiv, record) because the new `make slice-signoffs` did not build
release 1.2's ECO netlist that it reads. f22d27b adds that prerequisite; a whole clean run of
f22d27b was not finished. The IR figures above come from that run, whose released rows equal the
zero-offset rows.

Open in release 1.6: release 1.3's slice sign-off in the release run (above); why the router leaves one track of a full part stripe empty under a guide
over the whole opening was not found (the fixture guides each bit on its track); F1 and F2 of the
review at release 1.4 stay open; the fixture has no chip supply grid, cells or other wiring in the
gaps; and as before the SRAM figures rest on typical-only views.

![North edge of e0 on the grid, run r13_32](runs/placement_grid_north.png)

Release 1.5 is commit 6245b04 (documents in 52775d9, records after it). It changes no view: the abstracts, timing models and layouts of
releases 1.3 and 1.4 stay as released, and rebuild byte for byte from this tree (`make
check-release-1.3`, `make check-release-1.4`). It routes the released abstracts with the router,
reading them alone, as a chip would before it takes the block in (`make check-abstract-route`,
`runs/abstract_route_1.rst`): three engines placed by the bump rule, so that both gaps (97.33 and
47.33 um) are tried, the neighbours' bus on the reserved M6 stripes with its 50 um jog in the narrow
gap, and every pin of the facing edges through each gap.

* `make check-abstract-route`, `make check-release-1.3` and `make check-release-1.4` with their
  failing cases passed in one clean run of 6245b04 (16 minutes), whose routed results equal the
  working build's byte for byte (`runs/abstract_route_1.rst`, section Release run).
* Release 1.3's abstract and the grade's route the bus at the planning count (32 bits a whole
  stripe, 9, 10, 11 and 8 on the part stripes) and all 2,500 port wires with zero violations, every
  net connected and every bit on M6 in its stripe's opening over each engine. The grade's also
  routes 34 bits a whole stripe at both phases of the chip's grid; release 1.3's leaves 5 violations
  there. Release 1.2's abstract at 34 fails (2,468 violations), as does an abstract with one stripe
  closed, and the check fails on six planted faults.
* Found by the router and now in the integration notes: the engine placed 50 um higher has its edge
  pins 32 nm (M4) and 16 nm (M6) off the chip's grid, which this router cannot reach, so the chip
  needs M4 and M6 tracks in each engine's phase; the router's global stage cannot hold the bus in
  the 2.27 um openings (gcells of 0.57 um), so the chip routes the bus from its own plan; release
  1.3's north row upper part stripe took 8 bits, not 9, at the other phase, so it is planned on 8.
* Routed use of the gaps at their densest cut: 1,271 wires on the upright layers of the wide gap
  (20% of their tracks) and 1,538 in the narrow one with the jogs (51%, M5 57%). An unbuffered bus
  bit across one engine has 172 ps of Elmore wire delay, and the longest port wire, run 69 um past
  its gap's end, up to 240 ps against an outside share of 320 to 445 ps.
* CI runs its six function checks three at a time; the new check runs in `make release` and `make
  release-1200`. The review at release 1.4 (F1 to F4) is in the design review: F3 and F4 are closed
  by this release's record and CI, F1 and F2 wait for a new testbench lock and the next layout of
  the top.

| Target (release 1.5) | Measured | Run, commit |
|---|---|---|
| Bus at the planning count, release 1.3's abstract | no overflow, 0 violations, 0 open, 0 bus faults | r13_32, 6245b04 |
| Bus at the planning count, the grade's abstract | no overflow, 0 violations, 0 open, 0 bus faults | r14_32, 6245b04 |
| Bus at 34 a whole stripe | grade: clean; release 1.3: 5 and 1 violations | r14_34, r13_34 |
| Both gaps' ports, 1,250 wires each | routed clean in both gaps on both abstracts | r13_32, r14_32 |
| Failing cases (release 1.2 at 34, closed stripe, six plants) | all fail with their reason | `make check-abstract-route` |
| Releases 1.3 and 1.4 rebuild as released | final DEF and GDS of both levels byte-identical | `make check-release-1.3`, `make check-release-1.4` |
| CI within 20 minutes | 9 min 57 s on a fresh clone (17.8 min at release 1.4) | `.ci/run`, 6245b04 |

Open in release 1.5: the router's global stage does not hold the bus, so the fixture plans it;
release 1.3's abstract does not route 34 bits a whole stripe at the other phase; F1 and F2 of the
review at release 1.4 stay open; the fixture has no chip supply grid, cells or other wiring in the
gaps; and as before the SRAM figures rest on typical-only views.

![Routed fixture on M6, run r13_32](runs/abstract_route_layout.png)

Release 1.4 is commit e42db6f: the engine at a faster speed grade, core_clk at 1.2 GHz (833 ps),
on release 1.3's floorplan. Its function is release 1.2's, and its die, slice outline, places and
orientations, macro places, pins and pin order at both levels, bump offset and bus openings are
release 1.3's, so a chip can take either grade into the same floorplan. Release 1.3 stays as
released: `make release` still builds it, and its final DEF and GDS at both levels rebuild
byte-identical from this tree (`make check-release-1.3`).

* Measured first (`runs/grade_1200_1.rst`): release 1.3's layouts at 833 ps miss by 19.7 ps in the
  slice, on the pending table's age compare (15 endpoints, all in one cone), and by 3.1 ps at the
  top, on the hit counter. Every crossing between the levels keeps over 60 ps.
* Both levels laid out again from synthesis at 833 ps with release 1.3's rules
  (`flow/grade_1200.mk`, settings in `flow/rpm_slice_1200` and `flow/rpm_engine_1200`), runs s8 and
  e11 (`runs/grade_1200_2.rst`). Synthesis and repair at 833 ps closed the compare with no RTL
  change. The grade takes release 1.3's pins from its DEFs, keeps the top's M6 wiring out of
  release 1.3's openings, and swaps SLVT cells with 15 ps to spare back to LVT on the routed slice
  (28.5% to 22%).
* The top's spare clusters are centred on its logic cells (E1): clusters serving under 1% of them
  fall from 8 to 1, and the mean distance from a logic cell to a cluster from 10.9 to 7.9 um.
* The grade has its own testbench cases (`runs/grade_1200_3.rst`). Two of the planted faults slipped
  through at 833 ps because the cases are cycle-exact and the register accesses on fab_clk take
  more core cycles. The patches in `eco/grade_1200` retime those two scenarios in a copy for the
  faster clock, and every fault is caught again.

| Target (specification), 1.2 GHz grade | Measured | Run, commit |
|---|---|---|
| Core clock 1.2 GHz (833 ps) at SS, slice | setup slack +25.3 ps | s8 sign-off, c60635e |
| Hold at FF, slice | +8.7 ps | s8 sign-off, c60635e |
| Core clock at SS, top | setup slack +22.3 ps | e11 sign-off, c60635e |
| Hold at FF, top | +2.4 ps | e11 sign-off, c60635e |
| Flat timing across the hierarchy | func SS +22.1 ps, hold +22.3 ps at SS and +4.4 ps at FF; shift met | s8, e11, `make grade-1200-checks` |
| Port budgets as at 1.125 GHz, scan 250 ps | in both levels' SDC and the hand-off SDC files at 833 ps | e11 sign-off, `make grade-1200-checks` |
| SLVT at most 25% of instances | slice 21.78%, top 0%, engine 15.50% | s8, e11, `make check-engine-1200` |
| Outline, pins, pin order, die as release 1.3 | frozen check against release 1.3's DEFs passes at both levels | s8 and e11 sign-off |
| 54% slice utilization, channels at most 10 um | 54.5%, 9.948 um | `make grade-1200-checks` |
| 32 usable tracks on each whole bus stripe | 34 against the grade's abstract; no grade shape in release 1.3's openings | `make check-engine-1200` |
| Static IR, slice share 0.6% at storm power | VDD 0.25%, VSS 0.20% | s8 sign-off |
| Static IR, top share 1.8% at storm power | VDD 1.48%, VSS 1.61% | e11 sign-off |
| Static IR at most 3% per rail at 1.25 x storm, each instance | worst 2.05% (u_slice2, VSS) | e11, `make grade-1200-checks` |
| Reverse latency at most 12 cycles (10.0 ns) | 10 cycles (8.33 ns) | test=latency, s8 and e11 |
| One forward and one reverse descriptor a cycle | 2,400 and 2,400 in 2,400 cycles | test=workload, s8 and e11 |
| Hot slice goals of release 1.2 | 0.188 forward, 0.917 reverse | test=hot_slice, s8 and e11 |
| Spares as in release 1.3 | 200 in 20 clusters (1.42% of 14,111), 320 in 32 (1.42% of 22,467) | `make grade-1200-checks` |
| Hold buffers no more than release 1.3's | slice 1,356 (1,258), top 2,582 (2,687); the slice's rise is explained in its record | s8, e11 |
| Power at storm | slice 55.15 mW, engine 277.5 mW (estimates 54.9 and 277.0) | s8 and e11 sign-off |

`make release-1200` on a clean checkout of e42db6f signs off both levels with the release bars
(SIGNOFF PASS, 31 and 33 checks, record included), and the pending list is empty. Its own checks
stopped at a failing case that read the base build's abstract, fixed in 6694e7b, after which
`make grade-1200-checks` and `make handoff-1200` (25 views) passed on the same clone
(`runs/release_7.rst`). A whole new release run on 6694e7b was not finished.

Open in release 1.4: the top's hold at FF is +2.4 ps (6.4 in release 1.3), the slice has 98
more hold buffers than release 1.3, the worst distance from a top logic cell to a spare cluster
rose to 50 um at the east ports' repair buffers, and the retimed cases catch their faults at one
point of each scenario. The SRAM figures rest on typical-only views. Release 1.5 routes both
abstracts with the router.

![Top floorplan of the grade, run e11](runs/rpm_engine_1200_layout.png)

Release 1.3 is the hand-off at 1.125 GHz, described below.

Release 1.3 is commit 7a14d88, and later commits up to 0c838ee changed only documents, records
and the tool layer's notes. It changes no function: rtl/, eco/learn_wait, the testbench and the constraints are
those of release 1.2, and make still rebuilds releases 1.1 and 1.2 first. It does what a chip team
asks of a block before taking it in, for findings C1, C3 and D1 to D3 of `doc/design_review.rst`.

* Spare cells at both levels (`runs/spares_1.rst`). A spare stage on each routed database of
  release 1.2 places clusters of ten spares in the fill, with every other cell in place: a flop
  with its clock tied, XOR2, XNOR2, AOI22, OAI22, AO22, NAND2, NOR2 and two inverters, every
  input tied low through two tie cells of the cluster and every output open. The slice has 20
  clusters over its front strip and channels (200 spares, 1.42% of its logic cells), the top 32
  over its spine (320, 1.43%). Only the tie nets are new, and the router moved wires of 41 and 22
  other nets on M1 to M5. The specification's section Release 1.3 gives the mix and its reasons.
* Every reserved bus track usable (`runs/bus_tracks_1.rst`). The abstract of releases 1.1 and
  1.2 opened M6 exactly on the stripes, and a chip router keeps 72 nm from its tall bands, which
  left 29 tracks a whole stripe (counted as 30 and 31 at 32 nm before). The real M6 shapes of both
  levels stand 95 nm or more from every stripe, so no net moved. The views stage now opens each
  stripe out to the nearest real shape and states a design-rule width of 32 nm on the bands, and
  every whole stripe gives 34 usable tracks of the block's M6 grid, 33 or more at any phase of
  the chip's grid. `make check-engine` fails on fewer than 32 and on a real shape in an opening.
* The top of release 1.2 is signed off (D1). Its configuration has no frozen table, since the
  top's layout of release 1.2 is that of release 1.1, and whole runs with `--release` of both
  configurations of release 1.2 give SIGNOFF PASS (`runs/release_5.rst`).

The configurations of release 1.3, `signoff/rpm_slice_spares.toml` and
`signoff/rpm_engine_spares.toml`, hold each level to its database of release 1.2 in a frozen
table (ports, netlist, logic, pins, pin order, outline, clock tree, placement, and every layer from
V5 up), with the spare and tie cells under except. Their whole runs s7 and e10 give SIGNOFF PASS
with 30 and 32 checks, and every figure of release 1.2 holds, as the table below shows. `make
release && make handoff` on a clean checkout of 91ef42c (the flow of 7a14d88 and the tool layer's
notes) signs off both levels with the release bars (SIGNOFF PASS, 31 and 33 checks), passes every
own check and collects 25 views (`runs/release_6.rst`). The
pending list is empty. Still open: no chip router has been run on the opened abstract, so the 34
tracks rest on the technology LEF's rules as read by the project's count, and the top's clusters
are spread over the spine by area, so its eastern quarter, where few of the top's cells are, has
seven of them.

Release 1.2 is commit 312f766 (`runs/learn_wait_1.rst`, `runs/release_5.rst`). It changed the
slice's lrn_wait threshold from 16 to 8 lost cycles as a functional ECO on the routed databases of
release 1.1 (finding B4), with the RTL change and the slice testbench's wait limit as patches in
`eco/learn_wait/`. The slice's ECO stage rewired three pins in metal only, the ECO'd netlist is
proved equal to the patched RTL, and under one hot slice the engine passes 0.188 forward and 0.917
reverse descriptors a cycle (0.103 and 0.950 in release 1.1). The top took the new slice views
with no repair, so its layout and views are those of release 1.1, now kept in
`views/release-1.2/`.

Engines are placed with the gap between them left as the channel that the edge ports need. The
block must stand in R0 with its origin 25 um to the lower left of a VDD bump, so the next engine
east stands 400 um on, or 350 um on and 50 um higher or lower, which leaves 97.33 or 47.33 um for
the roughly 1,250 wires of the facing west and east ports (finding C2, integration notes).

Release 1.1 is commit 6d0ae87 (`runs/release_4.rst`): the neighbouring engines' M6 bus stripes
open from the block's west edge to its east edge, plain hand-off SDC files per mode and corner,
content-stamped make rules, and hold repair at the top on the clock tree and in the routed ECO
only (findings B1 to B3). Release 1.0 is commit f7b9886 (`runs/release_3.rst`).

The RTL was frozen at commit da31a2e. The slice's RTL is unchanged since. The top's RTL changed
once after the freeze, at commit d1297aa (the last RTL change), for two findings of the review of
the design as built in `doc/design_review.rst`: the reverse buffer no longer relies on the register
file holding its read data (A1, commit d3f694a), and EPOCH_LENGTH stores 32 for any smaller value
(A11, commit d1297aa). From there an RTL change needs a reason from a report, a review or a failing
test. The lrn_wait threshold of release 1.2 is such a change, made as an ECO patch in
`eco/learn_wait/` with finding B4 as its reason, so `rtl/` still holds the frozen 16.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 1.125 GHz (889 ps) at SS, slice | setup slack +43.3 ps, sign-off extraction | s7 sign-off, 7a14d88 |
| Hold at FF, slice | +9.8 ps | s7 sign-off, 7a14d88 |
| Core clock at SS, top | setup slack +53.5 ps | e10 sign-off, 7a14d88 |
| Hold at FF, top | +6.4 ps | e10 sign-off, 7a14d88 |
| Flat timing across the hierarchy | func SS +36.4 ps, hold +23.6 ps at SS and +3.3 ps at FF; shift met | e10, `make spares-checks` |
| Setup and hold uncertainty 27 ps and 8 ps | in both levels' SDC, held by the sdc check | e10 sign-off |
| Port budgets: forward 355/400 ps, reverse 445/320 ps, AHB-Lite 1.0 ns | in the top's SDC and the hand-off SDC files, sdc and slack checks pass | e10 sign-off, `make spares-checks` |
| SLVT at most 25% of instances | slice 17.2%, top 0%, engine 12.25% | e10, `make spares-checks` |
| Partition outline about 2:3, 54% utilization | 146.34 x 97.47 um (1.50:1), 53.8% with the spares | s7, `make spares-checks` |
| Plain channels at most 10 um | 9.948 um | e10, `make spares-checks` |
| A third of the M6 tracks over every partition for the neighbours' bus | 34 usable tracks on each whole stripe, 530 and 532 a row beside a third of 1,523 and 1,522 | e10 abstract, `make check-engine` |
| Die area at most the locked goals | slice 14,264 um2 (goal 15,400), engine 85,725 um2 (goal 89,900) | s7 and e10 sign-off, goals check |
| Reverse latency at most 12 cycles | 10 cycles (FIGURE rev_latency_max) | test=latency, s7 and e10 sign-off |
| One forward and one reverse descriptor a cycle | 2,400 and 2,400 in 2,400 cycles, no stall cycle (storm, keys at random) | test=workload, s7 and e10 sign-off |
| Hot slice, release 1.2's goals of 0.18 forward and 0.85 reverse a cycle | 0.188 forward, 0.917 reverse (0.103 and 0.950 in release 1.1) | test=hot_slice, s7 and e10 sign-off |
| Static IR, slice share 0.6% at storm power | VDD 0.44%, VSS 0.39% | s7 sign-off, 7a14d88 |
| Static IR, top share 1.8% at storm power | VDD 1.38%, VSS 1.51% | e10 sign-off, 7a14d88 |
| Static IR at most 3% per rail at 1.25 x storm, each instance | worst 2.16% (u_slice2, VSS) | e10, `make spares-checks` |
| About 101,000 instances and 37 SRAMs | 102,804 instances as placed, spares included, 37 SRAMs (below) | s7 and e10 |

Outside the even-hash condition, one slice taking a lookup every cycle (test=hot_slice) lets 0.188
forward and 0.917 reverse descriptors a cycle through with lrn_wait at 8 (0.103 and 0.950 at 16 in
release 1.1). The specification states this as the engine's behaviour there.

Paths through the SRAMs and their power rest on typical-only views, so the figures that involve
them are estimates. The DRC deck ran on the windows that the sign-off command draws at the top,
not on the whole die. At a release the slice's mutant score counts only the top's bench. On the
patched copy of release 1.2, which release 1.3 shares, it catches 26 of 30 (86.7% against 85%)
and 20 of 20 in the control draw, and with the slice's own bench, whose copy gained
test=invalidate_entries for the one mutant that survived both, 30 of 30 (run s6 and
`runs/learn_wait_1.rst`). The top's own check
catches 30 of 30 and 19 of 20. Its one survivor, the row 0 side-flop gate of the reverse buffer
held open, cannot change an output since the buffer keeps R9's row in use (specification, section
Verification).

Instances as placed, other than fill and decap:

| Kind | One slice | Four slices | Top's own | Engine |
|---|---|---|---|---|
| Logic cells | 14,122 | 56,488 | 22,342 | 78,830 |
| Clock buffers and gates' trunk | 273 | 1,092 | 405 | 1,497 |
| Hold buffers | 1,258 | 5,032 | 2,687 | 7,719 |
| Tap cells | 2,111 | 8,444 | 4,933 | 13,377 |
| Spare cells | 200 | 800 | 320 | 1,120 |
| Tie cells of the spares | 40 | 160 | 64 | 224 |
| SRAMs | 8 | 32 | 5 | 37 |
| Total | 18,012 | 72,048 | 30,756 | 102,804 |

The plan's 101,000 was an as-placed estimate. After synthesis the engine has about 68,000 logic
cells, because the function as specified needs about 2,800 registers a slice (the specification's
section on sizing gives the counts and the choice of PENDING_LEARNS = 10). Scan, repair, the clock
trees, hold buffers, taps and the spares of release 1.3 bring it to the count above.

![Top floorplan, run e10](runs/rpm_engine_layout.png)

The top of run e10 is 302.67 x 283.23 um: the four slices with their port edges facing the spine,
the chain map and the four buffer regfiles in one row along the spine, the top's units where
their registers cluster, and the 32 spare clusters of the top, each marked S. M6 obstructions and
blockages are drawn as well, so the 34 bus stripes show across both slice rows: over the slices
as the darker bands, where the slices' abstract is open, and in the channels as the top's routing
blockages.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, with wrappers for the SRAMs, clock gates and synchronizers |
| sim/ | model of the 64x64 register file macro |
| tb/, refmodel/, tests/cases/ | testbench, reference model and the cases it generates |
| murphi/ | protocol models of learns and lookups (`make model`) |
| constraints/ | SDC per level and mode |
| flow/, scripts/ | layout flow per level (Tcl, one script per stage), the ECO stages of release 1.2 (`flow/learn_wait.mk`), the spare stages of release 1.3 (`flow/spares.mk`), the 1.2 GHz grade's settings and rules (`flow/*_1200`, `flow/grade_1200.mk`) and analysis scripts |
| eco/ | the RTL and testbench patches of release 1.2, and the grade's testbench and case patches, applied to a copy of the sources |
| tools/ | the tool layer: make include, synthesis script, versions and which tool runs each step |
| signoff/, designs/ | sign-off configurations (releases 1.1 to 1.3 and the 1.2 GHz grade), locked limits and open items (`pending`, and `pending-1.2` for the own checks of releases 1.1 and 1.2) |
| doc/ | specification, interface, design review and integration notes |
| runs/ | table of runs and a record of each run that decided something |
| views/ | the engine's abstract and timing models of release 1.3 (`make release-views`), those of the grade in views/release-1.4 (`make release-views-1200`), and those of releases 1.1 and 1.2 in views/release-1.2 |
| tests/faults/ | deliberate bugs that sign-off's faults check plants, one for each serious review finding |

## Building and testing

The test command is

    make ci

which `.ci/run` calls from an empty HOME. It runs the function checks of both levels (lock, design,
testbench, coverage, mutants), three configurations at a time, as released in 1.1, in release 1.3, whose patched copy of the
sources is that of release 1.2, and in the 1.2 GHz grade with its own cases, the slice's flow through placement with its equivalence proof and
its floorplan check, the early sign-off of both levels, and the check of the IR feed points
against the top's grid.

`make signoff` builds both levels' databases of release 1.1 to GDS and their views from the
committed files, applies the ECO of release 1.2 to them (`make learn-wait`, in
`build/eco/learn_wait`) and the spare stages of release 1.3 (`make spares`, in
`build/eco/spares`), runs the whole sign-off of the slice of release 1.3 and then of its top, and
then the project's own checks on the layouts of release 1.3 (`make spares-checks`: floorplan
checks and their failing cases, the spare check and its failing cases, per-instance IR, flat
timing, scan shift and reset X checks, the count of hold buffers by cause, and the hand-off SDC
check and its failing case). `make release` runs the same with the sign-off's release bars.
`make signoff-1.2` and `make release-1.2` sign off release 1.2 with its configurations and run
`make check-engine-frozen` with its failing case, and `make signoff-base` and `make release-base`
sign off the databases of release 1.1. Their own checks stay runnable (`make learn-wait-checks`
for release 1.2), and their check-engine lists the bus count of their abstract as open in
`signoff/pending-1.2`. `make bench` and `make model` run the testbench and the protocol models on
`rtl/`.

`make signoff-1200` builds release 1.3 where the grade's frozen tables need it, lays out both
levels of the grade (`make grade-1200`, in `build/grade_1200`), runs the whole sign-off of its
slice and then of its top, and then the own checks on its layouts (`make grade-1200-checks`: those
of release 1.3 on the grade's constraints, the bus check against the grade's abstract and release
1.3's committed one, the spare checks and the spare distances). `make check-release-1.3` compares release 1.3's
rebuilt final layouts with its release run, and `make check-release-1.4` the grade's with its sums
and its released views. `make check-abstract-route` routes the released abstracts of releases 1.3
and 1.4 over with the router (release 1.5, `flow/abstract_route.mk`), from the committed views
alone; `make release` and `make release-1200` run it too, and `make abstract-route-picture` draws
its pictures.
`make release-1200` runs the same with the release bars, and `make handoff-1200` collects the
grade's views in `build/handoff_1200`, with hand-off SDC files at 833 ps. `make
grade-1200-measure` times release 1.3's layouts at the grade's clock by class of path.

After `make signoff`, `make handoff` collects the views of release 1.3 for the chip in
`build/handoff` with a MANIFEST that names the ECO of release 1.2 and the changes of release 1.3,
as the integration notes describe (`make handoff-1.2` and `make handoff-base` collect those of
releases 1.2 and 1.1). Its constraints are plain SDC files, one per mode and corner, written by
`make handoff-sdc`, and `make check-handoff-sdc` shows that each of them gives every port the
slacks of the sign-off SDC. `make release-views` copies the engine's abstract and timing models
into `views/`, where the sign-off's rebuilt check holds them, and `make release-pictures` draws
the labelled floorplan pictures of both levels into `runs/`.

Each stage of both levels keeps a stamp in `build/rpm_slice/stamps` or `build/rpm_engine/stamps`
(the ECO's in `build/eco/learn_wait/stamps`, the spares' in `build/eco/spares/stamps`),
a digest of what the stage reads: its scripts, the constraints, the database of the stage before,
the libraries and slice views, and the make settings that reach it. A stage is redone only when its
stamp changes, so a fresh checkout over a kept build folder redoes nothing. The flow writes the same
bytes from the same inputs at a fixed thread count, so a stage that is redone without a change in
its database stops the rebuild there. Note that `make -n` lists every stage, because it does not
run the stamps. `make check-stamps`, which CI runs, checks the stamp script itself.

The project needs the installed sign-off command `signoff`, which is its sign-off, and the tools
named in `tools/README.rst` (synthesis, place and route, the simulator and the equivalence
checker), with OpenROAD, KLayout, Verilator, Python 3, patch and the ASAP7 platform of
OpenROAD-flow-scripts. `make model` needs the Debian package rumur.
