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

The hand-off is release 1.9, commit b886474, at both grades. It is release 1.8 with the AHB-Lite
slave mended at the edges of the fabric reset: an access in the first cycle after fab_rst_n rises
is served unless fab_rst_n fell less than one fab_clk period before the edge that samples it, a
transfer that a master starts while fab_rst_n is low ends with the two-cycle ERROR, and no transfer
ends with OKAY unless it was performed (Bajada-RPM interface specification, section Resets). The
mend is a patch of release 1.8's sources (`eco/ahb_reset`) with its test in test=fab_reset, and
only the top is laid out again. The slices are release 1.8's byte for byte, and die, pins, pin
order, outline, abstracts, bus openings and bump rule are release 1.8's. The hand-off carries the
slice's GDS, abstract, timing models and constraints. Its verdict is SIGNOFF PASS at both levels
and both grades (runs s13, e16, s14 and e18), and only SIGNOFF PASS counts as signed off ([run
record](runs/ahb_reset_1.rst)). Every own check that ran passes but the 1.2 GHz top's hold buffers
(below). These figures come from the working build, and a clean `make release` of 4262154 (release
1.9 with documents changed since) gave the same: it rebuilt releases 1.3, 1.4, 1.7 and 1.8 byte for
byte with their failing cases and release 1.9's layouts byte for byte as the working build's, and
signed off all four configurations with `--release`. The abstract routing check, which that run
could not start, passed on the same build at 64eaf72. A clean `make signoff` of 89d5048 signed off
all four again with the same figures and layouts and ended without error in 96 min 32 s, the 1.2
GHz top's hold buffers printed as the one listed miss (run record, section Sign-off from a clean
checkout).

Release 1.8 (commit eaa78d2) and the releases before it keep their own targets, and the
[release history](doc/history.rst) gives every release from 1.0 to 1.9 with its commit, its
release run and its run records.

## Open

* The top's hold buffers at 1.2 GHz are 2,722 against release 1.3's 2,687 (the 1.125 GHz top has
  2,613 and meets it, the reverse of release 1.8). They pad the top's own pipeline registers, input
  ports and SRAM pins and move by hundreds with placement. `make check-hold-buffers-1.9` fails on
  it, and its row in `signoff/pending` lists it as a miss: `make signoff` and `make release` print
  the miss with its figure and end without error while it is the only one (below).
* No clean release run of 64eaf72 or later: the clean release run is of 4262154. What came after
  changes the abstract routing's and the checks' make files, the pending list's check, the hold
  bar's messages and documents. A clean `make signoff` of 89d5048 ran the part that they touch, and
  `make release` of 89d5048 ended without error in 82 min 9 s on a build kept from a clean
  `make signoff` of 14fa0b4, with release 1.7 rebuilt in it (run record, section Sign-off from a
  clean checkout).
* F1 of the review at release 1.4 ([Design review](doc/design_review.rst)): the grade's retimed
  cases catch their faults at one point of each scenario.
* Why the router leaves one track of a full part stripe empty under a guide over the whole opening
  was not found, and the abstract routing fixture has no chip supply grid, cells or other wiring.
* The SRAM figures rest on typical-only views, and the top's DRC deck runs on the windows that the
  sign-off command draws.
* In shift, OpenROAD's timer leaves 17 core_clk ports of the hand-off SDC files unconstrained
  ([Bajada-RPM integration notes](doc/integration.rst), section Known limits).
* At power-up the slave's outputs settle by the fourth fab_clk edge of the fabric reset, not the
  second, since a state left from power-up can look like a cut-off transfer.

![Engine layout, release 1.9](runs/rpm_engine_r19_layout.png)

The picture shows the routed top of release 1.9 at 1.125 GHz (run e16) without its wires and
supply grid: the four slices with their port edges facing the spine, the top's units and SRAMs in
the spine, and the 40 spare clusters marked S.

## Targets

The specification's targets (Bajada-RPM engine specification, sections Floorplan, Power, Timing
budgets, Throughput, Release 1.3 and Release 1.4) stand against release 1.9's figures from runs
s13 and e16 (1.125 GHz) and s14 and e18 (1.2 GHz), whose whole sign-off runs are recorded in
`runs/signoff.csv`, and the own checks on them, beside release 1.8's runs s11, e14, s12 and e15.

| Target | 1.9, 1.125 GHz | 1.9, 1.2 GHz | 1.8, 1.125 GHz | 1.8, 1.2 GHz |
|---|---|---|---|---|
| Slice setup slack at SS and hold at FF, core_clk at 889 ps (833 ps at the grade) | +50.5, +8.5 ps | +22.2, +9.5 ps | +50.5, +8.5 ps | +22.2, +9.5 ps |
| Top setup slack at SS and hold at FF | +44.5, +6.1 ps | +43.4, +3.7 ps | +41.3, +6.0 ps | +35.5, +3.0 ps |
| Flat timing, setup at SS and hold at SS and FF, shift met | +42.2, +18.5, +4.0 ps | +22.4, +13.4, +3.8 ps | +42.2, +17.1, +6.4 ps | +22.4, +13.4, +2.4 ps |
| Uncertainty 27 and 8 ps, ports forward 355/400 ps, reverse 445/320 ps, AHB-Lite 1.0 ns, scan 30% of the period; slice minimum 30 ps in, 15 ps out | sdc and slack checks pass | the same at 833 ps | the same | the same at 833 ps |
| SLVT at most 25% of instances (slice, top, engine) | 20.48%, 0%, 14.50% | 21.76%, 0%, 15.29% | 20.48%, 0%, 14.46% | 21.76%, 0%, 15.49% |
| Slice outline about 2:3, plain channels at most 10 um | 146.34 x 97.47 um, 9.948 um | the same | the same | the same |
| Die area at most the locked goals (slice 15,400 um2, engine 89,900 um2) | 14,264 and 85,725 um2 | 14,264 and 85,725 um2 | 14,264 and 85,725 um2 | 14,264 and 85,725 um2 |
| At least 32 usable M6 tracks on each whole bus stripe | 34 | 34 | 34 | 34 |
| Every shape of the final GDS inside its outline | yes, both levels | yes, both levels | yes, both levels | yes, both levels |
| Reverse latency at most 12 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles |
| One forward and one reverse descriptor a cycle (storm) | 1.0 and 1.0 a cycle | 1.0 and 1.0 a cycle | 1.0 and 1.0 | 1.0 and 1.0 |
| Hot slice at least 0.18 forward and 0.85 reverse a cycle | 0.188, 0.917 | 0.188, 0.917 | 0.188, 0.917 | 0.188, 0.917 |
| Static IR, slice share 0.6% at storm power (VDD, VSS) | 0.30%, 0.27% | 0.22%, 0.27% | 0.30%, 0.27% | 0.22%, 0.27% |
| Static IR, top share 1.8% at storm power (worse rail) | 1.50% | 1.61% | 1.50% | 1.60% |
| At most 3% per rail at 1.25 x storm, each instance | 2.03% (u_slice2, VSS) | 2.14% (u_slice2, VSS) | 2.03% (u_slice2, VSS) | 2.14% (u_slice2, VSS) |
| Spares: 200 in the slice, 320 in the top; mean at most 8 um and worst at most 25 um at the top | 40 clusters of 8, 7.60 and 23.25 um | 7.48 and 23.37 um | 7.36 and 23.28 um | 7.44 and 23.29 um |
| Hold buffers no more than release 1.3's (slice 1,258, top 2,687) | 577 and 2,613 | 669 and 2,722 (top missed) | 577 and 2,800 (top missed) | 669 and 2,284 |
| Storm power of the engine | 259.5 mW | 277.4 mW | 259.5 mW | 277.2 mW |
| About 101,000 instances and 37 SRAMs | 100,359 and 37 | 102,015 and 37 | 100,602 and 37 | 100,909 and 37 |

The hot-slice rates come from test=hot_slice, in which every return packet looks up slice 2, and
about nine in ten of slice 2's learns write a binding. The 1.2 GHz top carries three delay cells in
front of the answer register file's write address, which flat timing needs (run record, section
Flat timing at 1.2 GHz); they are not counted as hold buffers.

## Building and testing

The test command is

    make ci

which `.ci/run` calls from an empty HOME. It runs the function checks (lock, design, testbench,
coverage, mutants) of eight configurations four at a time, the slice's flow through placement with
its equivalence proof and floorplan check, the stamp script's check, the pending list check's
failing cases (`make check-pending-fails`, which needs no layout), the early sign-off of both
levels, and the check of the IR feed points against the top's grid. It must finish within 20
minutes, and took 13 min 39 s on bad5c5e beside a `make release` (17 min 58 s on be471dc and 21
min 18 s on release 1.9's commit b886474, with the checks three at a time). `make bench` runs the testbench on `rtl/` in Verilator and in the
four-state simulator, and `make model` runs the protocol models.

`make signoff` builds release 1.9 at both grades from the committed files to GDS and views, signs
off each grade's slice and then its top (the grades side by side), and runs the project's own
checks, the check that the slices equal release 1.8's, the hold-buffer bar, the test of the slave
without its mend, the outline checks, the spare distances, the abstract routing and the pending
list's own rows on the same layouts. It builds the layouts of releases 1.3 and 1.4 too, which the
failing cases of the outline and spare-distance checks read. It fails when any check fails, except a check that
`signoff/pending` lists as an own row: `make check-pending` runs each such check, prints it as a
miss with its FAIL lines (for the hold bar, `2722 hold buffers, above 2687`) and fails when the
check passes, cannot run or fails without a figure. The hold bar of the three levels that meet it
runs on its own as well (`make check-hold-buffers-1.9-met`), and the last line of the output says
whether every check passed but the listed misses.
`make release` first checks that releases 1.3, 1.4, 1.7 and 1.8 and release 1.6's abstracts rebuild as
released, then runs the same with the sign-off's release bars, and the storm power by group. `make
handoff` collects the views of both grades for the chip in `build/handoff` and `build/handoff_1200`,
each with a MANIFEST, and checks that every view the requirements name is there. Earlier releases
keep their own targets (`make signoff-1.8`, `handoff-1.8`, `signoff-1.7`, `handoff-1.7`, `signoff-1.3`, `release-1.3`,
`handoff-1.3`, `signoff-1200`, `release-1200`, `release-1.6`), and the history gives them. `make
release-views-1.9` copies the engine's abstracts and timing models of both grades into
`views/release-1.9/`, where the sign-off's rebuilt check holds them.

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
