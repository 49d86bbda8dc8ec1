# Bajada-RPM

Bajada-RPM is the chain-termination and reverse-path mapping engine of a service-chaining gateway,
hardened in ASAP7 at 1.125 GHz. Forward descriptors arrive with a Network Service Header (RFC 8300).
The engine strips it, forms the reverse key from the inner IPv4 5-tuple and the VRF, and learns a
binding to the reverse service path. Return descriptors look that key up and leave with a new header
in front, so that they re-enter the same chain in reverse. The top level, rpm_engine, holds both
descriptor paths, the crossbar, an AHB-Lite register slave, a chain map and a 64-row descriptor
buffer. It places one hardened partition, rpm_slice, four times. Each slice holds a 4-way table of
1,024 bindings and a table of pending learns.

![Slice layout, run s4](runs/rpm_slice_layout.png)

The picture shows the routed rpm_slice of run s4: the eight table macros upright along the north
edge and every port on the south edge. Checks and figures come from the sign-off command
`signoff` and the project's own scripts, which are listed in the specification's section on
verification.

## Status

Both levels are routed, streamed to GDS and signed off: the whole sign-off run of each gives
SIGNOFF PASS, the slice's on its run s4 layout and the top's on run e5 (report excerpts in
`runs/rpm_slice_signoff.rst` and `runs/rpm_engine_signoff.rst`). The project's own checks pass
on the same layouts, and `signoff/pending` lists no open item. The RTL was frozen at commit
da31a2e; from there an RTL change needs a reason from a report, a review or a failing test. The
slice's RTL is unchanged since. The top's reverse buffer and EPOCH_LENGTH register changed after
the review of the design as built (findings A1 and A11 in `doc/design_review.rst`), so the top's
layout of run e5 predates them and must be rebuilt.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 1.125 GHz (889 ps) at SS, slice | setup slack +51.4 ps, sign-off extraction | s4 sign-off, a41f063 |
| Hold at FF, slice | +9.9 ps | s4 sign-off, a41f063 |
| Core clock at SS, top | setup slack +47.1 ps | e5 sign-off, ceac39a |
| Hold at FF, top | +4.9 ps | e5 sign-off, ceac39a |
| Flat timing across the hierarchy | func SS +45.3 ps, hold +20.0 ps at SS and +4.9 ps at FF; shift met | e5, `make flat-timing` |
| Setup and hold uncertainty 27 ps and 8 ps | in both levels' SDC, held by the sdc check | e5 sign-off |
| Port budgets: forward 355/400 ps, reverse 445/320 ps, AHB-Lite 1.0 ns | in the top's SDC, sdc and slack checks pass | e5 sign-off |
| SLVT at most 25% of instances | slice 4.9%, top 0%, engine 3.5% | e5, `make check-engine` |
| Partition utilization 54% | 55.4% | s4, `make check-floorplan-final` |
| Plain channels at most 10 um | 9.978 um | e5, `make check-engine` |
| Reverse latency at most 12 cycles | 10 cycles (FIGURE rev_latency_max) | test=latency, e5 sign-off |
| One forward and one reverse descriptor a cycle | 2,400 and 2,400 in 2,400 cycles, no stall cycle (storm, keys at random) | test=workload, bench sign-off check |
| Static IR, slice share 0.6% at storm power | VDD 0.49%, VSS 0.38% | s4 sign-off, a41f063 |
| Static IR, top share 1.8% at storm power | VDD 1.52%, VSS 1.61% | e5 sign-off, ceac39a |
| Static IR at most 3% per rail at 1.25 x storm, each instance | worst 2.49% (u_slice1, VSS) | e5, `make engine-ir-instances` |
| About 101,000 instances and 37 SRAMs | about 68,000 logic cells after synthesis, 37 SRAMs | synthesis, e55163f and 3fcea69 |

Paths through the SRAMs and their power rest on typical-only views, so the figures that involve
them are estimates. The DRC deck ran on 191 of the top's 952 windows, as the sign-off command
draws them. `make signoff` on clean checkouts repeated both verdicts and every recorded figure
(`runs/release_1.rst`, `runs/release_2.rst`). At a release the slice's mutant score counts only
the top's bench, which now catches 29 of 30 (96.7% against 85%) and 20 of 20 in the control
draw. The top's own check catches 30 of 30 and 19 of 20. Its one survivor, the row 0 side-flop
gate of the reverse buffer held open, cannot change an output since the buffer keeps R9's row in
use (specification, section Verification). No `--release` run has been made.

The partition's outline is 160.33 x 95.85 um (1.67:1 against the plan's "about 2:3"), set by the
width of the macro row and the 54% target at the synthesized count. The top's die is 330.6 x
271.9 um.

![Top layout, run e5](runs/rpm_engine_layout.png)

The instance count is below the plan because the function as specified needs about 2,800
registers a slice. The specification's section on sizing gives the counts and the choice of
PENDING_LEARNS = 10.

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

## Building and testing

The test command is

    make ci

which `.ci/run` calls from an empty HOME. It runs the function checks of both levels (lock, design,
testbench, coverage, mutants), the slice's flow through placement with its equivalence proof and its
floorplan check, the early sign-off of both levels, and the check of the IR feed points against
the top's grid. `make signoff` builds both levels to GDS and their views from the committed files,
runs the whole sign-off of the slice and then of the top, and then the project's own checks
(floorplan checks, per-instance IR, flat timing, scan shift and reset X checks). `make bench` and
`make model` run the testbench and the protocol models.

After `make signoff`, `make handoff` collects the views for the chip in `build/handoff` with a
MANIFEST, as the integration notes describe. `make release-views` copies the engine's abstract
and timing models into `views/`, where the sign-off's rebuilt check holds them, and
`make release-pictures` draws the labelled floorplan pictures of both levels into `runs/`.

The project needs the installed sign-off command `signoff`, which is its sign-off, and the tools
named in `tools/README.rst` (synthesis, place and route, the simulator and the equivalence
checker), with OpenROAD, KLayout, Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts. `make model` needs the Debian package rumur.
