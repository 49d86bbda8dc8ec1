The AHB-Lite slave at the edges of the fabric reset
===================================================

Release 1.9 mends the register slave so that no transfer ends with OKAY unless it was performed,
and lays out the top again at both grades. The change is ``eco/ahb_reset/rtl.patch`` on release
1.8's sources, with its test in ``eco/ahb_reset/tb.patch``. The slices, the flow scripts, settings
and constraints are release 1.8's. The runs are s13 and e16 (1.125 GHz) and s14, e17 and e18 (1.2 GHz),
on the flow of commit 3054de2 (e18 on 6dc1ac5), and their whole sign-off runs were recorded with
``--record``.


Cause
-----

The synchronized fabric reset rises at the second fab_clk edge after fab_rst_n (E2, with fab_rst_n
rising between E0 and E1). In reset the slave's response register set ``ready_q <= ~transfer`` and
``hresp <= 0`` and never raised pending, so every address phase sampled at a reset edge got one
wait state and then OKAY, with no effect. The flag that kept an address phase in flops without reset
was rewritten at every edge, so a phase sampled at E1 was flagged at E1, cleared at E2 (no transfer
there, since HREADY was low) and ended OKAY at E3. Only a phase sampled at E2 was served, which
suited a master released by the synchronized reset but not one released by fab_rst_n itself, nor a
master that keeps running through the reset.

On release 1.8's RTL the new checks of test=fab_reset fail 28 times (``make check-ahb-reset-fails``
keeps that run): a write at E1 ends at E2 with OKAY and is lost, a read at E1 returns stale data,
every transfer sampled inside the reset ends OKAY after one wait state, and a read cut off in its
data phase ends OKAY with stale data. For example::

    fab cycle 4082: write of 00000004 with fab_rst_n released 5 ps after E0, address phase at E1: OKAY, HREADYOUT rose at E2
    %Error: rpm_tb.sv:276: Assertion failed in rpm_tb.fail: fab cycle 4082: first write after fabric reset (00000004, fab_rst_n released 5 ps after E0): HREADYOUT high at E2, expected low through E3


Fix
---

The slave cannot see fab_rst_n itself: sign-off's crossing check lets the raw reset reach only its
synchronizer. It learns whether fab_rst_n was low at an edge from the synchronized reset two edges
later. An address phase sampled while the synchronized reset is low is therefore kept and held with
wait states, followed by two flags without reset (``sampled``, ``held``). If the synchronized reset
is still low two edges after the sampling edge, fab_rst_n was low at it and the phase gets the
two-cycle ERROR. Otherwise it is taken at the first edge out of reset and served. A third flag
(``running``, the previous edge was outside the reset) refuses a phase sampled at a reset's first
edge at once, and that edge ends a data phase cut off before the core's acknowledge with ERROR.

A state left from power-up can look like a cut-off transfer or a held phase, so the outputs now
settle by the fourth edge of the power-up reset instead of the second. The testbench's power-up
window moves with it: with its old window, runs from random starts failed at the second edge
(seeds 3, 6 and 7 of 12 in Verilator, "HREADYOUT 1 HRESP 1 in fabric reset").

========================================= ============================ ============================
Address phase                             release 1.8                  release 1.9
========================================= ============================ ============================
sampled at E1                             OKAY at E3, not performed    held, taken at E3, served
sampled at E2                             served                       served
sampled at a reset's first edge           OKAY after one wait state,   two-cycle ERROR, no wait
                                          not performed                state
sampled at a later edge of the reset      OKAY after one wait state,   two wait states, then the
                                          not performed                two-cycle ERROR
in its data phase at the reset's first    OKAY, maybe not performed    ERROR, or OKAY if the
edge                                                                   acknowledge is seen there
========================================= ============================ ============================


Test
----

test=fab_reset (the bench has twelve runs, all taken) ends with 462 fab_clk cycles of new checks:
twelve resets released 5 ps after E0, 0.3 ns after the falling edge and 5 ps before E1, each with a
write of EPOCH_LENGTH or CTRL or a read of EPOCH_LENGTH or MAP_LOW[1] in the first cycle, whose
result, timing (HREADYOUT low through E3, rising no earlier than E9) and effect are checked; six
resets with writes and reads of EPOCH_LENGTH and CTRL driven inside them at the first edge and at
later edges, with the exact response sequence and a read-back after the reset; and two reads cut
off in their data phase. All twelve runs pass on the mended RTL at both grades, and the function
checks of both configurations pass with mutants and coverage. Sign-off's fault check plants
``tests/faults/ahb_reset_unmended.patch``, which drops the mend from release 1.9's sources, and
requires test=fab_reset to fail.

Not covered: the ERROR after the wait states of a phase held through the reset end while core
ready is low, the OKAY of a data phase whose acknowledge is seen at the reset's first edge, and a
write cut off in its data phase.


Layouts
-------

Both grades' slices come out byte for byte as release 1.8's (``make check-slice-1.9``), and so do
their pictures. The tops' abstracts equal release 1.8's but for their header comments
(``make check-abstract-1.9``). The top is laid out again from synthesis:

================================= ================ ================ ================ ================
Figure                            1.8, 1.125 GHz   1.9, 1.125 GHz   1.8, 1.2 GHz     1.9, 1.2 GHz
                                  (e14)            (e16)            (e15)            (e18)
================================= ================ ================ ================ ================
top setup at SS, hold at FF       +41.3, +6.0 ps   +44.5, +6.1 ps   +35.5, +3.0 ps   +43.4, +3.7 ps
flat setup at SS, hold at SS, FF  +42.2, +17.1,    +42.2, +18.5,    +22.4, +13.4,    +22.4, +13.4,
                                  +6.4 ps          +4.0 ps          +2.4 ps          +3.8 ps
hold buffers of the top           2,800            2,613            2,284            2,722
top's cell area                   4,022.1 um2      4,008.7 um2      3,993.3 um2      4,117.2 um2
storm power of the engine         259.5 mW         259.5 mW         277.2 mW         277.4 mW
top static drop (worse rail)      1.50%            1.50%            1.60%            1.61%
instances as placed, SRAMs        100,602, 37      100,359, 37      100,909, 37      102,015, 37
spares' mean and worst distance   7.36, 23.28 um   7.60, 23.25 um   7.44, 23.29 um   7.48, 23.37 um
================================= ================ ================ ================ ================

The 1.125 GHz top now meets release 1.3's bar of 2,687 hold buffers and the 1.2 GHz top misses it,
the reverse of release 1.8. The slave's change adds two flops and a few gates, and the count moves
by hundreds with placement, mostly at the top's input ports (546 to 889 at 1.2 GHz). The miss stays
in ``signoff/pending`` under ``check-hold-buffers-1.9``.


Flat timing at 1.2 GHz
----------------------

The first 1.2 GHz top (e17, SIGNOFF PASS with hold +3.7 ps at FF) failed flat timing, in which both
levels' netlists and parasitics are timed together::

    func SS wns_ps 22.4 tns_ps 0.0 hold_ps 13.4
    func FF wns_ps 162.9 tns_ps 0.0 hold_ps -4.5

    Startpoint: u_desc_buffer.stage_tag[3][5]$_DFF_P_
    Endpoint: u_desc_buffer.u_answer.u_macro
     225.8  225.8   clock network delay (propagated)
      40.8  313.7 ^ hold8704/Y (HB3xp67_ASAP7_75t_L)
     293.2  293.2   clock network delay (propagated)
     -32.5  268.7   clock reconvergence pessimism
      50.0  318.7   library hold time
              -4.5   slack (VIOLATED)

Two write-address pins of the answer register file missed (waddr_in[5] by 4.5 ps, waddr_in[4] by
3.0 ps) and a third held 0.3 ps, against the file's 50 ps library hold and 67 ps of skew between
the launching flop and the file's clock. The top's own timing, with the slices as their timing
models, passed them by 3.7 ps or more, so neither the tree's hold repair nor the routed ECO padded
them. The grade's spare stage (``flow/rpm_engine_r19_1200/spares.tcl``) now puts one HB1xp67 in
front of each of the three pins, legalizes the new cells alone, destroys the old nets' wires and
routes incrementally (0 violations). The 1.125 GHz engine met flat timing as it was (+4.0 ps at
FF) and is unchanged. With the delay cells (e18, SIGNOFF PASS)
flat timing at 1.2 GHz gives setup +22.4 ps at SS and hold +13.4 ps at SS and +3.8 ps at FF, and
shift is met (``make flat-timing-1.9-1200``). The 1.2 GHz top's figures in the table above are e18's.


Sign-off
--------

SIGNOFF PASS for every configuration of release 1.9 in the working build: rpm_slice_r19 and
rpm_slice_r19_1200 (29 checks each, as release 1.8's slices), rpm_engine_r19 (e16, 32 checks) and
rpm_engine_r19_1200 (e18, 32 checks), the tops each with release 1.8's frozen interface and outline,
the crossing check on the slave's new flags and the slave without its mend as a fault. Of the own
checks that ``make signoff-1.9`` runs, these pass: r19-checks at 1.125 GHz and r19-1200-checks on
e18 (flat timing, IR per instance, scan shift, reset X check, hand-off SDC, floorplan and spare
checks, each with its failing case where it has one), check-slice-1.9, the spare distances,
check-ahb-reset-fails, the outline and abstract checks of release 1.9 and check-pending. The hold
buffers of the 1.2 GHz top fail as listed. Four checks that read older releases' layouts did not
run to an end in the working build, which had not built them: spare-distances-bound-fails (release
1.4's slice), measure-outline (release 1.4's GDS), check-abstract-route and check-pending-fails
(release 1.7's layouts). ``make release`` builds those first, and the release run below passed
three of them. check-abstract-route stopped at its first step in every build since 3054de2,
because ``flow/release_1_9.mk`` set the make variable ``AR_DIR``, which the abstract routing rules
also used for their folder, so they wrote into a folder that was never made. Commit 64eaf72 renames
the abstract routing's variable, and the check then passed on the release run's build.

Release run
-----------

A clean clone of 4262154 (release 1.9's layouts and flow, with documents changed since b886474) ran
``make release`` on an empty build folder in 180 min 32 s, the machine also running CI for 22
minutes of it. It passed ``check-release-1.3``, ``check-release-1.4``, ``check-views-1.6``,
``check-release-1.7`` and ``check-release-1.8``, each with its failing case, and rebuilt release
1.9's final DEFs and GDS at both levels and grades byte for byte as the working build's. The
sign-off with ``--release`` gave SIGNOFF PASS for rpm_slice_r19 and rpm_slice_r19_1200 (30 checks
each, record among them) and for rpm_engine_r19 and rpm_engine_r19_1200 (33 checks each), with the
working build's figures: slices +50.5/+8.5 and +22.2/+9.5 ps, tops +44.5/+6.1 and +43.4/+3.7 ps,
storm power 51.739, 55.327, 259.537 and 277.406 mW, flat timing +42.2/+18.5/+4.0 and
+22.4/+13.4/+3.8 ps (func SS setup and hold, FF hold). The own checks passed, each with its failing
case, but two: the 1.2 GHz top's hold buffers (2,722 against 2,687, the pending row) and
check-abstract-route, which stopped at its first step on the variable clash above. With 64eaf72
pulled into the same clone, ``make check-abstract-route`` passed in 5 min 35 s: the eight abstract
runs that must pass pass, the five that must fail fail for their reasons, and the seven planted
faults are caught. The storm power by group matched the sign-off's within 0.0001% for all four.
``make release`` ended with an error for the pending row and that check. No whole release run of
64eaf72 or later was made: they change only the abstract routing's make file and documents.

CI (``.ci/run``) passed on clean clones of 8110867 in 20 min 54 s (the machine also running the
sign-off and the release run), of b886474 in 21 min 18 s, of be471dc, which runs the eight
function checks four at a time, in 17 min 58 s, and of 4262154 in 22 min 17 s beside the release
run.

Sign-off from a clean checkout
------------------------------

A clean clone of 14fa0b4 ran ``make signoff`` on an empty build folder in 98 min 54 s (a second
clone's run beside it) and ended with an error. The four configurations signed off (SIGNOFF PASS),
and four own checks failed:

- check-hold-buffers-1.9, on the 1.2 GHz top's 2,722 hold buffers against 2,687, the pending list's
  own row, which the target also ran as a check of its own;
- spare-distances-bound-fails (``release 1.4 did not fail``) and measure-outline (``FAIL slice_1.4``,
  ``FAIL engine_1.4``), on release 1.4's layouts, which only ``make release`` built;
- check-pending-fails (``1 of 2 own rows``), whose row with a passing check read release 1.7's
  layouts, which only ``make release`` built as well.

From 89d5048 (commits c35b399, e03170c and 89d5048), the pending list's check runs each own row's
check and lets the row stand only while the check fails with a FAIL line and shows no sign that it
could not run, and prints it as a miss with those lines. ``make signoff`` leaves the hold bar of
all four levels to it, holds the three levels that meet the bar on their own
(check-hold-buffers-1.9-met), and fails on any other failing check. check-pending-fails runs on a
make file of its own and needs no layout, and CI runs it. The two checks that read release 1.4's
layouts build them (``grade-1200``). No bar or expected figure changed.

A clean clone of 89d5048 ran ``make signoff`` on an empty build folder in 96 min 32 s (the machine
also running ``make signoff`` on the first clone's build) and ended without error. SIGNOFF PASS for
rpm_slice_r19 and rpm_slice_r19_1200 (30 checks each) and rpm_engine_r19 and rpm_engine_r19_1200
(33 checks each, record among them), with slices +50.5/+8.5 and +22.2/+9.5 ps, tops +44.5/+6.1 and
+43.4/+3.7 ps, storm power 51.739, 55.327, 259.54 and 277.41 mW, and flat timing +42.2/+18.5/+4.0
and +22.4/+13.4/+3.8 ps (func SS setup and hold, FF hold). Release 1.9's final DEFs and GDS at both
levels and grades are byte-identical to those of the clean run of 14fa0b4. Every own check passed
with its failing cases, and the end of the output reads::

  hold_bar: build/release_1.9/rpm_slice/hold_causes.log: 577 hold buffers, at most 1258
  hold_bar: build/release_1.9/rpm_engine/hold_causes.log: 2613 hold buffers, at most 2687
  hold_bar: build/release_1.9_1200/rpm_slice/hold_causes.log: 669 hold buffers, at most 1258
  ...
  measure-outline: slice_1.4 exit 1, north: 2915 shapes outside, up to 23 nm south: 12093 shapes outside, ...
  measure-outline: engine_1.4 exit 1, north: 6421 shapes outside, up to 23 nm south: 6415 shapes outside, ...
  ...
  check-gds-outline-fails: PASS
  ...
  check-abstract-route: PASS (figures in build/abstract_route/summary.txt)
  MISS row check-hold-buffers-1.9: make check-hold-buffers-1.9 fails with its verdict (0 s, build/pending_check/pending/check-hold-buffers-1.9.log), so the row stands:
    hold_bar: FAIL build/release_1.9_1200/rpm_engine/hold_causes.log: 2722 hold buffers, above 2687
  PASS signoff/pending: 1 own row, each a listed miss (check-hold-buffers-1.9); 0 rows with a colon left to the sign-off command
  check_pending fails on a row whose check passes, a key that is no target, a check without a verdict and checks that could not run, and lists the miss with its figure, as it should
  signoff-1.9: every check passes but the misses that signoff/pending lists (above)

On the first clone's build, with release 1.4's layouts added and 89d5048 pulled, ``make signoff``
ended the same way in 64 min 41 s, redoing no layout stage. ``make release`` then ran on that build
in 82 min 9 s (CI running beside it for 14 minutes) and ended without error: check-release-1.3,
-1.4, -1.7 and -1.8 and check-views-1.6 passed with their failing cases (release 1.7 rebuilt in this
run), SIGNOFF PASS with ``--release`` for all four configurations, every own check passed but the
listed miss, printed as above, and the storm power by group matched the sign-off's within 0.0001%
for all four (51.739, 259.537, 55.327 and 277.406 mW). It is not a release run from an empty build.

CI (``.ci/run``) passed on a clean clone of bad5c5e in 13 min 39 s, beside that ``make release``.

Pictures: ``rpm_engine_r19_layout.png`` and ``rpm_engine_r19_1200_layout.png``.
