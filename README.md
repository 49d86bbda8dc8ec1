# Bajada-RPM

Bajada-RPM is the chain-termination and reverse-path mapping engine of a service-chaining gateway,
hardened in ASAP7 at 1.125 GHz. Forward descriptors arrive with a Network Service Header (RFC 8300).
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

Release 1.3 is commit 7a14d88, and later commits change only documents, records and the tool
layer's notes. It changes no function: rtl/, eco/learn_wait, the testbench and the constraints are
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
| flow/, scripts/ | layout flow per level (Tcl, one script per stage), the ECO stages of release 1.2 (`flow/learn_wait.mk`), the spare stages of release 1.3 (`flow/spares.mk`) and analysis scripts |
| eco/ | the RTL and testbench patches of release 1.2, applied to a copy of the sources |
| tools/ | the tool layer: make include, synthesis script, versions and which tool runs each step |
| signoff/, designs/ | sign-off configurations (releases 1.1, 1.2 and 1.3), locked limits and open items (`pending`, and `pending-1.2` for the own checks of releases 1.1 and 1.2) |
| doc/ | specification, interface, design review and integration notes |
| runs/ | table of runs and a record of each run that decided something |
| views/ | the engine's abstract and timing models of release 1.3 (`make release-views`), and those of releases 1.1 and 1.2 in views/release-1.2 |
| tests/faults/ | deliberate bugs that sign-off's faults check plants, one for each serious review finding |

## Building and testing

The test command is

    make ci

which `.ci/run` calls from an empty HOME. It runs the function checks of both levels (lock, design,
testbench, coverage, mutants), as released in 1.1 and in release 1.3, whose patched copy of the
sources is that of release 1.2, the slice's flow through placement with its equivalence proof and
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
