# Bajada-RPM

Bajada-RPM is the chain-termination and reverse-path mapping engine of a service-chaining gateway,
hardened in ASAP7 at 1.125 GHz. Forward descriptors arrive with a Network Service Header (RFC 8300).
The engine strips it, forms the reverse key from the inner IPv4 5-tuple and the VRF, and learns a
binding to the reverse service path. Return descriptors look that key up and leave with a new header
in front, so that they re-enter the same chain in reverse. The top level, rpm_engine, holds both
descriptor paths, the crossbar, an AHB-Lite register slave, a chain map and a 64-row descriptor
buffer. It places one hardened partition, rpm_slice, four times. Each slice holds a 4-way table of
1,024 bindings and a table of pending learns.

![Slice floorplan, run s6](runs/rpm_slice_layout.png)

The picture shows the routed rpm_slice of release 1.2 (run s6, the ECO of run s5, which changed
four nets and no cell) with its wires and supply grid left out: the
eight table macros upright along the north edge, back to back in pairs around the three channels,
and every port on the south edge. Checks and figures come from the sign-off command `signoff` and
the project's own scripts, which are listed in the specification's section on verification.

## Status

Release 1.2 is commit 312f766, and later commits change only documents and records. It changes
the slice's lrn_wait threshold from 16 to 8 lost cycles, as a functional ECO on the routed
databases of release 1.1, for finding B4 of the review at release 1.0 in `doc/design_review.rst`.
With one slice taking a lookup in every cycle (test=hot_slice), the forward path had passed only
0.103 descriptors a cycle. The record of the ECO is `runs/learn_wait_1.rst`.

* `rtl/`, the flow scripts and the constraints stay as released, and `make` still rebuilds the 1.1
  databases of both levels from them. The RTL change and the slice testbench's wait limit are
  patches in `eco/learn_wait/`, which make applies to a copy of the sources in the build folder.
* The slice's ECO stage (`flow/rpm_slice/learn_wait_eco.tcl`) works on the routed slice of release
  1.1. It moves the two enable pins of the wait count from bit 4 to bit 3 and the lrn_wait port
  to an inverter of bit 3 that the count's adder already had. No cell is added, removed, resized
  or moved, and four nets are routed again. Bit 4's register stays in the layout and its scan
  chain, unread. The ECO'd netlist is proved equal to the patched RTL.
* The top takes the ECO'd slice's views. Its lrn_wait paths keep +578.2 ps of setup at SS and
  +48.4 ps of hold at FF (+591.3 and +41.8 ps before), so its own layout needs no repair and its
  DEF, abstract and timing models are those of release 1.1.
* Under one hot slice the engine now passes 0.188 forward and 0.917 reverse descriptors a cycle
  (0.103 and 0.950 in release 1.1). The storm still runs at one of each a cycle with no stall, and
  the reverse latency stays 10 cycles.

The slice's ECO configuration (`signoff/rpm_slice_learn_wait.toml`) gives SIGNOFF PASS, its frozen
table holding ports, pins, pin order, outline, clock tree, placement and base layers equal to
release 1.1. The top's configuration (`signoff/rpm_engine_learn_wait.toml`) carries no frozen
table, because release 1.2 leaves the top's layout byte for byte as in release 1.1, and a frozen
table belongs to the level that a change reaches. `make check-engine-frozen` compares the top's
DEF with the routed 1.1 database section by section and shows it unchanged, and its failing case
shows it catching one moved cell. Both levels of release 1.2 are signed off with the release bars:
the whole runs with `--release` at commit fce79f1 plus that configuration change give SIGNOFF PASS
for the slice (31 checks) and for the top (32 checks), every figure equal to runs s6 and e9
(`runs/release_5.rst`, section "Sign-off of the top without a frozen table"). `make release` on a
clean checkout of 312f766 (`runs/release_5.rst`) had already signed off the slice and passed every
own check and `make handoff`, while the frozen table then in the top's configuration stopped the
top's run.

Engines are placed with the gap between them left as the channel that the edge ports need. The
block must stand in R0 with its origin 25 um to the lower left of a VDD bump, so the next engine
east stands 400 um on, or 350 um on and 50 um higher or lower, which leaves 97.33 or 47.33 um for
the roughly 1,250 wires of the facing west and east ports (finding C2, integration notes). Still
open from the review at release 1.1: a bus stripe gives a chip router 30 usable M6 tracks over the
north row and 31 over the south row, not 32 (C1), and the layout has no spare cells (C3).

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
| Core clock 1.125 GHz (889 ps) at SS, slice | setup slack +43.3 ps, sign-off extraction | s6 sign-off, 35389b4 |
| Hold at FF, slice | +9.5 ps | s6 sign-off, 35389b4 |
| Core clock at SS, top | setup slack +53.5 ps | e9 sign-off, 35389b4 |
| Hold at FF, top | +6.4 ps | e9 sign-off, 35389b4 |
| Flat timing across the hierarchy | func SS +36.4 ps, hold +23.6 ps at SS and +3.3 ps at FF; shift met | e9, `make learn-wait-checks` |
| Setup and hold uncertainty 27 ps and 8 ps | in both levels' SDC, held by the sdc check | e9 sign-off |
| Port budgets: forward 355/400 ps, reverse 445/320 ps, AHB-Lite 1.0 ns | in the top's SDC and the hand-off SDC files, sdc and slack checks pass | e9 sign-off, `make learn-wait-checks` |
| SLVT at most 25% of instances | slice 17.5%, top 0%, engine 12.4% | e9, `make learn-wait-checks` |
| Partition outline about 2:3, 54% utilization | 146.34 x 97.47 um (1.50:1), 53.1% | s6, `make learn-wait-checks` |
| Plain channels at most 10 um | 9.948 um | e9, `make learn-wait-checks` |
| Die area at most the locked goals | slice 14,264 um2 (goal 15,400), engine 85,725 um2 (goal 89,900) | s6 and e9 sign-off, goals check |
| Reverse latency at most 12 cycles | 10 cycles (FIGURE rev_latency_max) | test=latency, s6 and e9 sign-off |
| One forward and one reverse descriptor a cycle | 2,400 and 2,400 in 2,400 cycles, no stall cycle (storm, keys at random) | test=workload, s6 and e9 sign-off |
| Hot slice, release 1.2's goals of 0.18 forward and 0.85 reverse a cycle | 0.188 forward, 0.917 reverse (0.103 and 0.950 in release 1.1) | test=hot_slice, s6 and e9 sign-off |
| Static IR, slice share 0.6% at storm power | VDD 0.44%, VSS 0.39% | s6 sign-off, 35389b4 |
| Static IR, top share 1.8% at storm power | VDD 1.38%, VSS 1.51% | e9 sign-off, 35389b4 |
| Static IR at most 3% per rail at 1.25 x storm, each instance | worst 2.16% (u_slice2, VSS) | e9, `make learn-wait-checks` |
| About 101,000 instances and 37 SRAMs | 101,460 instances as placed, 37 SRAMs (below) | s6 and e9 |

Outside the even-hash condition, one slice taking a lookup every cycle (test=hot_slice) lets 0.188
forward and 0.917 reverse descriptors a cycle through with lrn_wait at 8 (0.103 and 0.950 at 16 in
release 1.1). The specification states this as the engine's behaviour there.

Paths through the SRAMs and their power rest on typical-only views, so the figures that involve
them are estimates. The DRC deck ran on the windows that the sign-off command draws at the top,
not on the whole die. At a release the slice's mutant score counts only the top's bench. On the
patched copy of release 1.2 it catches 26 of 30 (86.7% against 85%) and 20 of 20 in the control
draw, and with the slice's own bench, whose copy gained test=invalidate_entries for the one
mutant that survived both, 30 of 30 (run s6 and `runs/learn_wait_1.rst`). The top's own check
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
| flow/, scripts/ | layout flow per level (Tcl, one script per stage), the ECO stages of release 1.2 (`flow/learn_wait.mk`) and analysis scripts |
| eco/ | the RTL and testbench patches of release 1.2, applied to a copy of the sources |
| tools/ | the tool layer: make include, synthesis script, versions and which tool runs each step |
| signoff/, designs/ | sign-off configurations (as released and of the ECO), locked limits and open items |
| doc/ | specification, interface, design review and integration notes |
| runs/ | table of runs and a record of each run that decided something |
| views/ | the engine's released abstract and timing models, generated by `make release-views` |
| tests/faults/ | deliberate bugs that sign-off's faults check plants, one for each serious review finding |

## Building and testing

The test command is

    make ci

which `.ci/run` calls from an empty HOME. It runs the function checks of both levels (lock, design,
testbench, coverage, mutants), as released and in the patched copy of release 1.2, the slice's flow
through placement with its equivalence proof and its floorplan check, the early sign-off of both
levels, and the check of the IR feed points against the top's grid.

`make signoff` builds both levels' databases of release 1.1 to GDS and their views from the
committed files, applies the ECO of release 1.2 to them (`make learn-wait`, in
`build/eco/learn_wait`), runs the whole sign-off of the ECO'd slice and then of the ECO'd top,
and then the project's own checks on the ECO'd layouts (`make learn-wait-checks`: floorplan checks
and their failing cases, per-instance IR, flat timing, scan shift and reset X checks, the count of
hold buffers by cause, and the hand-off SDC check and its failing case), with `make
check-engine-frozen` and its failing case. `make release` runs the same with the sign-off's release
bars. `make signoff-base` and `make release-base` sign off the databases of release 1.1 as built,
with the configurations `signoff/rpm_slice.toml` and `signoff/rpm_engine.toml`. `make bench` and
`make model` run the testbench and the protocol models on `rtl/`.

After `make signoff`, `make handoff` collects the views of release 1.2 for the chip in
`build/handoff` with a MANIFEST that names the ECO, as the integration notes describe
(`make handoff-base` collects those of release 1.1). Its constraints are plain SDC files, one per
mode and corner, written by `make handoff-sdc`, and `make check-handoff-sdc` shows that each of
them gives every port the slacks of the sign-off SDC. `make release-views` copies the engine's
abstract and timing models into `views/`, where the sign-off's rebuilt check holds them, and
`make release-pictures` draws the labelled floorplan pictures of both levels into `runs/`.

Each stage of both levels keeps a stamp in `build/rpm_slice/stamps` or `build/rpm_engine/stamps`
(the ECO's in `build/eco/learn_wait/stamps`),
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
