Release 1.2: make release on a clean checkout
=============================================

``make release`` runs the whole of ``make signoff`` with the sign-off's release bars: both levels
are built from the committed files to the databases of release 1.1, the ECO of release 1.2 is
applied to them, the ECO'd slice and then the ECO'd top are signed off with ``--release``, and the
project's own checks run on the ECO'd layouts. ``make handoff`` then collects the views for the
chip. The run was made on a fresh clone of commit 312f766 beside the locked limits (so the lock
check compares them), with an empty build folder, at four threads. ``make release`` took 43
minutes and ``make handoff`` 11 seconds. Commits after 312f766 change only documents, records and
the tool layer's notes.

The slice's configuration gives SIGNOFF PASS with the release bars. The top's configuration then
carried a frozen table against the routed 1.1 database, and the sign-off command stopped that
check with "frozen.start is the final layout itself", because the top's DEF of release 1.2 equals
that of release 1.1 in content. The release allows no open item, so ``make release`` ended with an
error after every own check had passed. ``make check-engine-frozen`` shows the two DEFs equal
section by section. Since the change leaves the top as it was, the frozen table left the top's
configuration, and the top was signed off again without it (below).

Every figure equals those of runs s6 and e9, and so those of s5 and e8, to the last digit: the
slice at +43.3 ps of setup and +9.5 ps of hold with 0.44% and 0.39% of drop, the top at +53.5 ps
and +6.4 ps with 1.38% and 1.51% and 259.9 mW, test=hot_slice at 0.188 forward and 0.917 reverse
descriptors a cycle, and the slice's frozen figures 0 cells added, removed or moved and 4 nets
routed again.

Check lines
-----------

The slice, then the top, with ``--release``:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 14 s
   PASS  grid         7 of 7 items passed, 16 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  frozen       7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 54 s
   PASS  crossings    2 of 2 items passed, 63 s
   PASS  lvs          7 of 7 items passed, 69 s
   PASS  routing      6 of 6 items passed, 110 s
   PASS  parasitics   3 of 3 items passed, 119 s
   PASS  corners      11 of 11 items passed, 119 s
   PASS  electrical   13 of 13 items passed, 119 s
   PASS  slack        36 of 36 items passed, 119 s
   PASS  macros       11 of 11 items passed, 160 s
   PASS  power        3 of 3 items passed, 225 s
   PASS  clocks       10 of 10 items passed, 248 s
   PASS  exceptions   3 of 3 items passed, 248 s
   PASS  constrained  19 of 19 items passed, 248 s
   PASS  sdc          20 of 20 items passed, 248 s
   PASS  rtl          6 of 6 items passed, 260 s
   PASS  coverage     3 of 3 items passed, 285 s
   PASS  bench        15 of 15 items passed, 290 s
   PASS  ir           2 of 2 items passed, 354 s
   PASS  gatesim      24 of 24 items passed, 398 s
   PASS  drc          3 of 3 items passed, 425 s
   PASS  mutants      2 of 2 items passed, 498 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       7 of 7 items passed, 87 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS rpm_slice_learn_wait: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  lock         2 of 2 items passed, 4 s
   ERROR frozen       0 of 1 items passed, 6 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 20 s
   PASS  placement    4 of 4 items passed, 20 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  design       14 of 14 items passed, 34 s
   PASS  grid         7 of 7 items passed, 49 s
   PASS  crossings    7 of 7 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  lvs          7 of 7 items passed, 196 s
   PASS  electrical   13 of 13 items passed, 216 s
   PASS  parasitics   3 of 3 items passed, 217 s
   PASS  slack        42 of 42 items passed, 217 s
   PASS  corners      11 of 11 items passed, 217 s
   PASS  rtl          6 of 6 items passed, 251 s
   PASS  power        4 of 4 items passed, 285 s
   PASS  coverage     3 of 3 items passed, 376 s
   PASS  exceptions   3 of 3 items passed, 462 s
   PASS  clocks       16 of 16 items passed, 462 s
   PASS  constrained  19 of 19 items passed, 462 s
   PASS  sdc          21 of 21 items passed, 464 s
   PASS  macros       15 of 15 items passed, 465 s
   PASS  bench        16 of 16 items passed, 465 s
   PASS  routing      6 of 6 items passed, 493 s
   PASS  ir           2 of 2 items passed, 555 s
   PASS  gatesim      24 of 24 items passed, 632 s
   PASS  mutants      2 of 2 items passed, 1321 s
   PASS  drc          3 of 3 items passed, 1565 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 80 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF FAIL rpm_engine_learn_wait (not signed off): 32 passed; failed: frozen; not applicable: antenna
   FAIL COMPONENTS: 1 differ, such as FILLER_0_2741

The faults check catches seven planted faults at the slice, the ECO script without the output's
rewire among them, and five at the top. At a release the slice's mutants count only the top's
bench, which catches 26 of 30 and 20 of 20 in this draw, and the top's 30 of 30 and 19 of 20.

Own checks and hand-off
-----------------------

.. code-block:: text

   make learn-wait-checks check-engine-frozen check-engine-frozen-fails
   check_floorplan: PASS
   check_engine: PASS
   check_engine fails on tests/cases/check_engine_bad.def, on it with the north row lowered, on a slice wire on a bus stripe and on an abstract with M6 open, as it should
   pass VDD: 117 points, as the bump stage wrote them
   pass VSS: 118 points, as the bump stage wrote them
   check_sources fails on a moved VSS point as it should
     u_slice2  0.0,0.0 FS         VSS       11.76        1.68        0.48        2.16        pass
   limit 3.0% per rail at 1.25 times storm power: pass
   func SS wns_ps 36.4 tns_ps 0.0 hold_ps 23.6
   func FF wns_ps 213.7 tns_ps 0.0 hold_ps 3.3
   shift SS wns_ps 6529.6 tns_ps 0.0 hold_ps 23.6
   shift FF wns_ps 6735.3 tns_ps 0.0 hold_ps 6.3
   scan-sim-slice: pass (1 s)
   scan-sim-engine: pass (2 s)
   reset-xcheck engine_rtl: pass (1 s)
   reset-xcheck slice_rtl: pass (0 s)
   reset-xcheck slice_netlist: pass (0 s)
   hold cause: total             1258
   hold cause: total             2687
   check-handoff-sdc: PASS, every port within 0.5 ps at 6 modes and corners
   check-handoff-sdc fails on scan_in[7] moved by 10 ps, on that port alone, and on the sign-off SDC's
   source line, procedure call and variables, as it should
   check_frozen_def: PASS, build/eco/learn_wait/rpm_engine/final.def equals build/rpm_engine/final.def in every section
   check_frozen_def fails on a top with one cell moved, as it should
   handoff: 25 views in build/handoff, listed in build/handoff/MANIFEST

The hand-off folder holds 25 views. Its MANIFEST names commit 312f766 and release 1.2, the layouts
of 1.1 with the ECO learn_wait.

What was not run
----------------

The top's frozen check, as above (the later run without a frozen table is at the end). The top's DRC deck ran on the windows that the sign-off command
draws, as in release 1.1.

The base configurations stay valid. ``make release-base`` on the same clone and build, after the
run above, signed off the databases of release 1.1 as built with the release bars (SIGNOFF PASS
rpm_slice, 30 checks, and SIGNOFF PASS rpm_engine, 32 checks, records within their bars) and passed
the own checks on them, in 42 minutes.

.. code-block:: text

   make release-base
   SIGNOFF PASS rpm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rpm_engine: 32 passed; not applicable: frozen, antenna

Sign-off of the top without a frozen table
-------------------------------------------

``signoff/rpm_engine_learn_wait.toml`` now has no frozen table, with a comment that the top's
layout is that of release 1.1 and that ``make check-engine-frozen`` shows it, and the pending list
is empty. Both configurations of release 1.2 were then signed off in whole runs with ``--release``,
at commit fce79f1 with that change and the build folder of the runs above, the slice first, since
the top reads its run. Every figure equals runs s6 and e9: setup +53.5 ps and hold +6.4 ps at the
top, 259.9 mW, test=hot_slice at 0.188 forward and 0.917 reverse descriptors a cycle.

.. code-block:: text

   signoff run signoff/rpm_slice_learn_wait.toml -j 8 --release
   SIGNOFF PASS rpm_slice_learn_wait: 31 passed; not applicable: antenna, rebuilt, levels

   signoff run signoff/rpm_engine_learn_wait.toml -j 8 --release
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 44 s
   PASS  slack        42 of 42 items passed, 97 s
   PASS  ir           2 of 2 items passed, 370 s
   PASS  mutants      2 of 2 items passed, 704 s
   PASS  drc          3 of 3 items passed, 818 s
   PASS  faults       5 of 5 items passed, 69 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS rpm_engine_learn_wait: 32 passed; not applicable: frozen, antenna

