# Bajada-RPM

Bajada-RPM is the chain-termination and reverse-path mapping engine of a service-chaining gateway,
hardened in ASAP7 at 1.125 GHz and, since release 1.4, at a 1.2 GHz speed grade on the same
floorplan. Forward descriptors arrive with a Network Service Header (RFC 8300). The engine strips
it, forms the reverse key from the inner IPv4 5-tuple and the VRF, and learns a binding to the
reverse service path. Return descriptors look that key up and leave with a new header in front, so
that they re-enter the same chain in reverse. The top level, rpm_engine, holds both descriptor
paths, the crossbar, an AHB-Lite register slave, a chain map and a 64-row descriptor buffer. It
places one hardened partition, rpm_slice, four times. Each slice holds a 4-way table of 1,024
bindings and a table of pending learns. The engine is 302.67 x 283.23 um and each slice
146.34 x 97.47 um.

## Hand-off

The hand-off is release 1.7, commit b9b1129, at both grades. Both levels are laid out again with
the rows on the north and south edges left out, so that every shape of their final GDS lies inside
its outline, with the die, pins, pin order, bus openings and bump rule of release 1.3. Its verdict
is SIGNOFF PASS at both levels and both grades with the release bars, on one clean clone of
b9b1129 that ran `make release` in 87 min 6 s, and only SIGNOFF PASS counts as signed off
([run record](runs/outline_1.rst), section Release run). That run ended with an error for one own
check, the spares' mean distance (below).

The signed-off layouts before it are release 1.3 (commit 7a14d88) at 1.125 GHz and release
1.4 (commit e42db6f) at 1.2 GHz. Each gave SIGNOFF PASS at both levels with the release bars on a
clean checkout. Release 1.6 (commit 543b5e8) gave the chip new abstracts of those two layouts in
`views/release-1.6/` and a placement grid of 0.144 x 0.192 um for the engine. The
[release history](doc/history.rst) gives every release from 1.0 to 1.7 with its commit, its
release run and its run records.

## Open

* The mean distance from a top logic cell to its nearest spare cluster is 8.44 um at 1.125 GHz and
  9.05 um at the grade, against the review's 8 um, after three attempts (the worst, 23.16 and
  23.33 um, meets 25 um). `make spare-distances-1.7` fails on it, so `make signoff` and `make
  release` end with an error for it alone.
* Hold buffers exceed release 1.3's count at both levels and grades (slice 1,477 and 1,503 against
  1,258, top 2,776 and 2,807 against 2,687).
* The sign-off's frozen outline item also compares the rows' extent, which the fix moves in by one
  row, so the frozen tables hold ports, pins and pin order and `make check-die-1.7` holds the die.
* F1 of the review at release 1.4 ([Design review](doc/design_review.rst)): the grade's retimed
  cases catch their faults at one point of each scenario.
* Why the router leaves one track of a full part stripe empty under a guide over the whole opening
  was not found, and the abstract routing fixture has no chip supply grid, cells or other wiring.
* The SRAM figures rest on typical-only views, and the top's DRC deck runs on the windows that the
  sign-off command draws.
* In shift, OpenROAD's timer leaves 17 core_clk ports of the hand-off SDC files unconstrained
  ([Bajada-RPM integration notes](doc/integration.rst), section Known limits).

![Engine layout, release 1.7](runs/rpm_engine_r17_layout.png)

The picture shows the routed top of release 1.7 at 1.125 GHz (run e12) without its wires and
supply grid: the four slices with their port edges facing the spine, the top's units and SRAMs in
the spine, and the spare clusters marked S.

## Targets

The specification's targets (Bajada-RPM engine specification, sections Floorplan, Power, Timing
budgets, Throughput, Release 1.3 and Release 1.4) stand against release 1.7's figures from runs
s9 and e12 (1.125 GHz) and s10 and e13 (1.2 GHz), whose whole sign-off runs are recorded in
`runs/signoff.csv`, and the own checks on them. The history gives the runs of releases 1.3 and 1.4.

| Target | 1.7, 1.125 GHz | 1.7, 1.2 GHz | 1.3 (s7, e10) | 1.4 (s8, e11) |
|---|---|---|---|---|
| Slice setup slack at SS and hold at FF, core_clk at 889 ps (833 ps at the grade) | +44.3, +9.7 ps | +34.7, +8.8 ps | +43.3, +9.8 ps | +25.3, +8.7 ps |
| Top setup slack at SS and hold at FF | +74.5, +3.1 ps | +30.6, +4.7 ps | +53.5, +6.4 ps | +22.3, +2.4 ps |
| Flat timing, setup at SS and hold at SS and FF, shift met | +34.6, +12.6, +2.9 ps | +24.1, +22.8, +5.9 ps | +36.4, +23.6, +3.3 ps | +22.1, +22.3, +4.4 ps |
| Uncertainty 27 and 8 ps, ports forward 355/400 ps, reverse 445/320 ps, AHB-Lite 1.0 ns, scan 30% of the period | as release 1.3, sdc and slack checks pass | as release 1.4 | in the SDC and the hand-off SDC files, sdc and slack checks pass | the same at 833 ps (scan 250 ps) |
| SLVT at most 25% of instances (slice, top, engine) | 15.98%, 0%, 11.24% | 21.79%, 0%, 15.55% | 17.2%, 0%, 12.25% | 21.78%, 0%, 15.50% |
| Slice outline about 2:3, 54% utilization, plain channels at most 10 um | 146.34 x 97.47 um, 53.6%, 9.948 um | same outline, 54.6%, 9.948 um | 146.34 x 97.47 um, 53.8%, 9.948 um | same outline, 54.5%, 9.948 um |
| Die area at most the locked goals (slice 15,400 um2, engine 89,900 um2) | 14,264 and 85,725 um2 | 14,264 and 85,725 um2 | 14,264 and 85,725 um2 | as release 1.3 (frozen check) |
| At least 32 usable M6 tracks on each whole bus stripe | 34 | 34 | 34 | 34 |
| Every shape of the final GDS inside its outline | yes, both levels | yes, both levels | supply rails and via stacks of the top up to 23 nm past the north and south edges | the same |
| Reverse latency at most 12 cycles (10.67 ns, 10.0 ns at the grade) | 10 cycles | 10 cycles | 10 cycles | 10 cycles (8.33 ns) |
| One forward and one reverse descriptor a cycle (storm) | 1.0 and 1.0 a cycle | 1.0 and 1.0 a cycle | 2,400 and 2,400 in 2,400 cycles | 2,400 and 2,400 in 2,400 cycles |
| Hot slice at least 0.18 forward and 0.85 reverse a cycle | 0.188, 0.917 | 0.188, 0.917 | 0.188, 0.917 | 0.188, 0.917 |
| Static IR, slice share 0.6% at storm power (VDD, VSS) | 0.36%, 0.36% | 0.21%, 0.22% | 0.44%, 0.39% | 0.25%, 0.20% |
| Static IR, top share 1.8% at storm power (VDD, VSS) | 1.38%, 1.51% | 1.47%, 1.61% | 1.38%, 1.51% | 1.48%, 1.61% |
| Top share with the bumps off by up to 72 x 96 nm (VDD, VSS) | not run on 1.7 | not run on 1.7 | 1.384%, 1.508% at worst | 1.475%, 1.613% at worst |
| At most 3% per rail at 1.25 x storm, each instance | 2.13% (u_slice2, VSS) | 2.07% (u_slice2, VSS) | 2.16% (u_slice2, VSS) | 2.05% (u_slice2, VSS) |
| Spares, 20 clusters of ten in the slice and 32 in the top | 200 (1.28%), 320 (1.23%) | 200 (1.26%), 320 (1.26%) | 200 (1.42%), 320 (1.43%) | 200 (1.42%), 320 (1.42%) |
| Hold buffers no more than release 1.3's (slice, top) | 1,477 and 2,776 (missed) | 1,503 and 2,807 (missed) | 1,258 and 2,687 | 1,356 and 2,582 |
| About 101,000 instances and 37 SRAMs | 103,451 and 37 | 104,065 and 37 | 102,804 and 37 | not recorded |

## Building and testing

The test command is

    make ci

which `.ci/run` calls from an empty HOME. It runs the function checks (lock, design, testbench,
coverage, mutants) of six configurations three at a time, the slice's flow through placement with
its equivalence proof and floorplan check, the stamp script's check, the early sign-off of both
levels, and the check of the IR feed points against the top's grid. It must finish within 20
minutes, and took 10 min 12 s on release 1.7's commit b9b1129 (12 min 54 s on release 1.6). `make bench` runs the
testbench on `rtl/` in Verilator and in the four-state simulator, and `make model` runs the
protocol models.

`make signoff` builds release 1.7 at both grades from the committed files to GDS and views, signs
off each grade's slice and then its top (the grades side by side), and runs the project's own
checks, the outline and die checks, the spare distances and the abstract routing on the same
layouts. `make release` first checks that releases 1.3 and 1.4 and release 1.6's abstracts rebuild
as released, then runs the same with the sign-off's release bars. `make handoff` collects the
views of both grades for the chip in `build/handoff` and `build/handoff_1200`, each with a
MANIFEST, and the slice's own GDS and abstract among them. Earlier releases keep their own
targets (`make signoff-1.3`, `release-1.3`, `handoff-1.3`, `signoff-1200`, `release-1200`,
`release-1.6`), and the history gives them. `make release-views-1.7` copies the engine's abstracts
and timing models of both grades into `views/release-1.7/`, where the sign-off's rebuilt check
holds them.

Each layout stage is redone only when its stamp changes, a digest of what it reads (scripts,
constraints, the database before it, libraries, slice views and make settings), so a fresh
checkout over a kept build folder redoes nothing. Note that `make -n` lists every stage.

## Tools

The project needs the installed sign-off command `signoff`, which is its sign-off, and
only SIGNOFF PASS is signed off. The synthesis, place-and-route, simulation and equivalence
tools, their versions and the step that each runs are listed in [tools/README.rst](tools/README.rst).
The flow also needs OpenROAD, KLayout, Verilator, Python 3, patch and the ASAP7 platform of
OpenROAD-flow-scripts, and `make model` needs the Debian package rumur. The tool layer is
`tools/`, whose make includes (`tools.mk`, `sim.mk`, `check_sim.mk`) hold every tool command
beside the synthesis script, the equivalence job and the tools' log excerpts.

The RTL is in `rtl/`, the testbench and reference model in `tb/` and `refmodel/`, constraints in
`constraints/`, the layout flow in `flow/`, analysis scripts in `scripts/`, sign-off configurations
in `signoff/`, documents in `doc/` and run records in `runs/`.
