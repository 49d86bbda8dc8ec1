rpm_slice sign-off, run s4 with both testbenches
================================================

The whole sign-off of the routed slice of run s4 (layout from commit 64f10de, testbenches from
commit f16c011) was run again at commit d5290f1 with ``signoff run signoff/rpm_slice.toml -j 4
--record``. The earlier run failed only on the mutant score of the top's testbench alone. With the
slice's own directed testbench as a second bench, every check passes and the verdict is SIGNOFF
PASS. The recorded figures in ``signoff.csv`` did not move.

Once the GDS writer left the write time out of the header, the slice's GDS changed in its bytes
only. The whole run was repeated on it at commit a41f063 with ``--record``, so that the top's run
reads a slice run on the same GDS. It passed again with the same figures.

Check lines of the report:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  grid         7 of 7 items passed, 188 s
   PASS  lvs          7 of 7 items passed, 230 s
   PASS  crossings    2 of 2 items passed, 267 s
   PASS  rtl          6 of 6 items passed, 271 s
   PASS  power        3 of 3 items passed, 590 s
   PASS  parasitics   3 of 3 items passed, 592 s
   PASS  electrical   13 of 13 items passed, 592 s
   PASS  slack        36 of 36 items passed, 592 s
   PASS  corners      11 of 11 items passed, 592 s
   PASS  routing      6 of 6 items passed, 604 s
   PASS  macros       11 of 11 items passed, 811 s
   PASS  ir           2 of 2 items passed, 812 s
   PASS  bench        14 of 14 items passed, 840 s
   PASS  exceptions   3 of 3 items passed, 956 s
   PASS  constrained  19 of 19 items passed, 956 s
   PASS  clocks       10 of 10 items passed, 956 s
   PASS  sdc          20 of 20 items passed, 957 s
   PASS  coverage     3 of 3 items passed, 963 s
   PASS  gatesim      22 of 22 items passed, 1132 s
   PASS  drc          3 of 3 items passed, 1283 s
   PASS  mutants      2 of 2 items passed, 1339 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rpm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures: setup slack 51.4 ps and hold slack 9.9 ps (worst over SS, TT and FF in both modes),
static drop 0.49% of VDD at the workload's power against the slice's share of 0.6%, 12,282 logic
cells after synthesis and 18,904 placed, 0 router violations, 0 DRC markers outside the rules that
stock blocks break.

Notes that the report gives, and that limit what these figures mean:

- The SRAM views are typical only, so paths through them and their power are estimates.
- The kit has no LVS deck. The GDS's metal and vias were traced to the cells' pins, and the
  fakeram macros are black boxes taken as their LEF pins.
- Equivalence compares the functional mode only (scan_en = 0), without the scan outputs. The scan
  shift itself is the project's own simulation (``scan_reset_1.rst``).
- The DRC deck ran on 36 of the die's 170 windows, as the command does at this size.
