# Bajada-RPM

Bajada-RPM is the chain-termination and reverse-path mapping engine of a service-chaining gateway,
hardened in ASAP7 at 1.125 GHz. Forward descriptors arrive with a Network Service Header (RFC 8300).
The engine strips it, forms the reverse key from the inner IPv4 5-tuple and the VRF, and learns a
binding to the reverse service path. Return descriptors look that key up and leave with a new header
in front, so that they re-enter the same chain in reverse. The top level, rpm_engine, holds both
descriptor paths, the crossbar, an AHB-Lite register slave, a chain map and a 64-row descriptor
buffer. It places one hardened partition, rpm_slice, four times. Each slice holds a 4-way table of
1,024 bindings and a table of pending learns.

![Slice floorplan, run s5](runs/rpm_slice_layout.png)

The picture shows the routed rpm_slice of run s5 with its wires and supply grid left out: the
eight table macros upright along the north edge, back to back in pairs around the three channels,
and every port on the south edge. Checks and figures come from the sign-off command `signoff` and
the project's own scripts, which are listed in the specification's section on verification.

## Status

Release 1.1 is commit 6d0ae87. Both levels are routed, streamed to GDS and signed off on the
outline of about 2:3: the whole sign-off run of each gives SIGNOFF PASS, the slice's on run s5 and
the top's on run e8, and both pass again with the release bars on a clean checkout, where the
project's own checks and `make handoff` pass too (`runs/release_4.rst`). `signoff/pending` lists no
open item. Release 1.0 is commit f7b9886 (`runs/release_3.rst`).

Release 1.1 changes the top's layout, its views and the make rules, for the findings B1 to B3 of
the review at release 1.0 in `doc/design_review.rst`. The RTL of both levels, the slice's layout
and views, the locked limits, and the engine's die, pins and bumps are as in 1.0, so a chip
floorplan made for 1.0 holds.

* The neighbouring engines' bus stripes on M6 are open from the block's west edge to its east
  edge over both slice rows. The top keeps its straps and wires off them in the channels, routing
  blockages cover them from the floorplan on, and the abstract leaves M6 open there and nowhere
  else (B1, `runs/rpm_engine_7.rst`). `make check-engine` fails on the layout and the abstract of
  1.0.
* The hand-off constraints are plain SDC files, one per mode and corner, with every port budget as
  a number and its reference register named, and they need nothing from the sign-off install. The
  sign-off SDC picks the register nearest the mean clock arrival at each corner, and port slacks
  follow that register's place in the tree, so one file per mode could not give sign-off's slacks.
  `make check-handoff-sdc` shows every port agreeing to 0.000 ps in all six (B2).
* Every layout stage of both levels is redone only when the content of its inputs changes (B3).
* Hold at the top is repaired on the clock tree and in the routed ECO, no longer on global routes,
  where the repair padded 607 ends that met hold.

Still open from the same review: one hot slice holds the forward path to 0.103 descriptors a cycle
(B4), which is the engine's behaviour outside the even-hash condition until the slice's lrn_wait
threshold changes in a release of its own; and engines cannot abut on the bump checkerboard
(B5). The block must stand in R0 with its origin 25 um to the lower left of a VDD bump, so the next
engine east stands 400 um on, or 350 um on and 50 um higher or lower (integration notes).

The RTL was frozen at commit da31a2e. The slice's RTL is unchanged since. The top's RTL changed
once after the freeze, at commit d1297aa (the last RTL change), for two findings of the review of
the design as built in `doc/design_review.rst`: the reverse buffer no longer relies on the register
file holding its read data (A1, commit d3f694a), and EPOCH_LENGTH stores 32 for any smaller value
(A11, commit d1297aa). From there an RTL change needs a reason from a report, a review or a failing
test.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 1.125 GHz (889 ps) at SS, slice | setup slack +43.3 ps, sign-off extraction | s5 sign-off, bdeb0e7 |
| Hold at FF, slice | +9.5 ps | s5 sign-off, bdeb0e7 |
| Core clock at SS, top | setup slack +53.5 ps | e8 sign-off, 200e4b7 |
| Hold at FF, top | +6.4 ps | e8 sign-off, 200e4b7 |
| Flat timing across the hierarchy | func SS +36.4 ps, hold +23.6 ps at SS and +3.3 ps at FF; shift met | e8, `make flat-timing` |
| Setup and hold uncertainty 27 ps and 8 ps | in both levels' SDC, held by the sdc check | e8 sign-off |
| Port budgets: forward 355/400 ps, reverse 445/320 ps, AHB-Lite 1.0 ns | in the top's SDC and the hand-off SDC files, sdc and slack checks pass | e8 sign-off, `make check-handoff-sdc` |
| SLVT at most 25% of instances | slice 17.5%, top 0%, engine 12.4% | e8, `make check-engine` |
| Partition outline about 2:3, 54% utilization | 146.34 x 97.47 um (1.50:1), 53.1% | s5, `make check-floorplan-final` |
| Plain channels at most 10 um | 9.948 um | e8, `make check-engine` |
| Die area at most the locked goals | slice 14,264 um2 (goal 15,400), engine 85,725 um2 (goal 89,900) | s5 and e8 sign-off, goals check |
| Reverse latency at most 12 cycles | 10 cycles (FIGURE rev_latency_max) | test=latency, s5 sign-off |
| One forward and one reverse descriptor a cycle | 2,400 and 2,400 in 2,400 cycles, no stall cycle (storm, keys at random) | test=workload, s5 sign-off |
| Static IR, slice share 0.6% at storm power | VDD 0.44%, VSS 0.39% | s5 sign-off, bdeb0e7 |
| Static IR, top share 1.8% at storm power | VDD 1.38%, VSS 1.51% | e8 sign-off, 200e4b7 |
| Static IR at most 3% per rail at 1.25 x storm, each instance | worst 2.16% (u_slice2, VSS) | e8, `make engine-ir-instances` |
| About 101,000 instances and 37 SRAMs | 101,460 instances as placed, 37 SRAMs (below) | s5 and e8 |

Outside the even-hash condition, one slice taking a lookup every cycle (test=hot_slice) lets 0.103
forward and 0.950 reverse descriptors a cycle through. The specification states this as the
engine's behaviour there.

Paths through the SRAMs and their power rest on typical-only views, so the figures that involve
them are estimates. The DRC deck ran on the windows that the sign-off command draws at the top,
not on the whole die. At a release the slice's mutant score counts only the top's bench, which
catches 29 of 30 (96.7% against 85%) and 20 of 20 in the control draw. The top's own check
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
| SRAMs | 8 | 32 | 5 | 37 |
| Total | 17,772 | 71,088 | 30,372 | 101,460 |

The plan's 101,000 was an as-placed estimate. After synthesis the engine has about 68,000 logic
cells, because the function as specified needs about 2,800 registers a slice (the specification's
section on sizing gives the counts and the choice of PENDING_LEARNS = 10). Scan, repair, the clock
trees, hold buffers and taps bring it to the count above.

![Top floorplan, run e8](runs/rpm_engine_layout.png)

The top of run e8 is 302.67 x 283.23 um: the four slices with their port edges facing the spine,
the chain map and the four buffer regfiles in one row along the spine, and the top's units where
their registers cluster. M6 obstructions and blockages are drawn as well, so the 34 bus stripes
show across both slice rows: over the slices as the darker bands, where the slices' abstract is
open, and in the channels as the top's routing blockages.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, with wrappers for the SRAMs, clock gates and synchronizers |
| sim/ | model of the 64x64 register file macro |
| tb/, refmodel/, tests/cases/ | testbench, reference model and the cases it generates |
| murphi/ | protocol models of learns and lookups (`make model`) |
| constraints/ | SDC per level and mode |
| flow/, scripts/ | layout flow per level (Tcl, one script per stage) and analysis scripts |
| tools/ | the tool layer: make include, synthesis script, versions and which tool runs each step |
| signoff/, designs/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review and integration notes |
| runs/ | table of runs and a record of each run that decided something |
| views/ | the engine's released abstract and timing models, generated by `make release-views` |
| tests/faults/ | deliberate bugs that sign-off's faults check plants, one for each serious review finding |

## Building and testing

The test command is

    make ci

which `.ci/run` calls from an empty HOME. It runs the function checks of both levels (lock, design,
testbench, coverage, mutants), the slice's flow through placement with its equivalence proof and its
floorplan check, the early sign-off of both levels, and the check of the IR feed points against
the top's grid. `make signoff` builds both levels to GDS and their views from the committed files,
runs the whole sign-off of the slice and then of the top, and then the project's own checks
(floorplan checks and their failing cases, per-instance IR, flat timing, scan shift and reset X
checks, the count of hold buffers by cause, and the hand-off SDC check and its failing case).
`make release` runs the same with the sign-off's release bars, as releases 1.0 and 1.1 were made. `make bench` and `make model` run the testbench and the protocol models.

After `make signoff`, `make handoff` collects the views for the chip in `build/handoff` with a
MANIFEST, as the integration notes describe. Its constraints are plain SDC files, one per mode
and corner, written by `make handoff-sdc`, and `make check-handoff-sdc` shows that each of them
gives every port the slacks of the sign-off SDC. `make release-views` copies the engine's abstract
and timing models into `views/`, where the sign-off's rebuilt check holds them, and
`make release-pictures` draws the labelled floorplan pictures of both levels into `runs/`.

Each stage of both levels keeps a stamp in `build/rpm_slice/stamps` or `build/rpm_engine/stamps`,
a digest of what the stage reads: its scripts, the constraints, the database of the stage before,
the libraries and slice views, and the make settings that reach it. A stage is redone only when its
stamp changes, so a fresh checkout over a kept build folder redoes nothing. The flow writes the same
bytes from the same inputs at a fixed thread count, so a stage that is redone without a change in
its database stops the rebuild there. Note that `make -n` lists every stage, because it does not
run the stamps. `make check-stamps`, which CI runs, checks the stamp script itself.

The project needs the installed sign-off command `signoff`, which is its sign-off, and the tools
named in `tools/README.rst` (synthesis, place and route, the simulator and the equivalence
checker), with OpenROAD, KLayout, Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts. `make model` needs the Debian package rumur.
