rpm_engine sign-off, run e5
===========================

The whole sign-off of the routed top of run e5 ran at commit ceac39a with ``signoff run
signoff/rpm_engine.toml -j 4 --record``, after the slice's whole run on the same slice GDS had
passed. Every check passed and the verdict is SIGNOFF PASS. It took 29 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 18 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  grid         7 of 7 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  parasitics   3 of 3 items passed, 151 s
   PASS  electrical   13 of 13 items passed, 152 s
   PASS  slack        42 of 42 items passed, 154 s
   PASS  corners      11 of 11 items passed, 154 s
   PASS  crossings    7 of 7 items passed, 178 s
   PASS  lvs          7 of 7 items passed, 231 s
   PASS  power        4 of 4 items passed, 243 s
   PASS  rtl          6 of 6 items passed, 325 s
   PASS  macros       15 of 15 items passed, 394 s
   PASS  bench        15 of 15 items passed, 395 s
   PASS  clocks       16 of 16 items passed, 460 s
   PASS  constrained  19 of 19 items passed, 461 s
   PASS  exceptions   3 of 3 items passed, 461 s
   PASS  sdc          21 of 21 items passed, 463 s
   PASS  routing      6 of 6 items passed, 484 s
   PASS  ir           2 of 2 items passed, 566 s
   PASS  coverage     3 of 3 items passed, 584 s
   PASS  gatesim      22 of 22 items passed, 641 s
   PASS  mutants      2 of 2 items passed, 1648 s
   PASS  drc          3 of 3 items passed, 1726 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS rpm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup slack 47.1 ps and hold slack 4.9 ps (worst over SS, TT and FF in both modes), static
drop 1.52% (VDD) and 1.61% (VSS) at the workload's power against the top's share of 1.8%, power
265.1 mW at TT, 16,881 cells after synthesis, 0 router violations. The figures are in
``signoff.csv``.

Notes that the report gives, and that limit what these figures mean:

- Paths through the regfiles and the chain map, and their power, are estimates, since their views
  are typical only. Each slice counts with the 52.46 mW of its own run.
- The slices are timed by their Liberty views, not flat. Flat timing of both levels is the
  project's own check (``make flat-timing``).
- The kit has no LVS deck. The GDS's metal and vias were traced to the cells' pins, the SRAMs are
  black boxes taken as their LEF pins, and the slices are traced to their pins.
- The DRC deck ran on 191 of the die's 952 windows, drawn by the run's seed. 316,809 markers lie in
  16 rules that stock blocks break too and are not judged.
- Equivalence compares the functional mode only (scan_en and the slices' scan inputs at 0),
  without the scan outputs.
- The mutant check caught 29 of 30 mutants drawn over all modules and 17 of 20 in the control
  draw. The survivors are listed below.

Mutants that survived the top's bench:

.. code-block:: text

   survivor 12 (all): rtl/rpm_slice_ager.sv:53: '(phase_q == WRITE) & (index == decide_index)' inverted, u_slice0.u_ager.held
   survivor 93 (control): rtl/rpm_slice_ager.sv:72: bit 4 of 'index + 1'b1' inverted, u_slice3.u_ager.index
   survivor 101 (control): rtl/rpm_slice_pending.sv:214: 'phase_q == IN_FLIGHT' stuck at 1, u_slice1.u_pending.g_entry[1].phase_q
   survivor 106 (control): rtl/rpm_reg_cdc.sv:82: 'quiet == 2'd3' stuck at 1, u_reg_cdc.fab_idle

test=ager_pending_fabric was added to the top bench for these four. The second clean sign-off
(``release_2.rst``) caught 30 of 30 and 20 of 20.
