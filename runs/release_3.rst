Release 1.0: make release on a clean checkout
=============================================

``make release`` runs the whole of ``make signoff`` with the sign-off's release bars at both levels:
both levels are built from the committed files to GDS, views and routed timing, the slice and
then the top are signed off with ``--release``, and the project's own checks run on the same
build. ``make handoff`` then collects the views for the chip. The run was made on a fresh clone of
commit f7b9886 beside the locked limits (so the lock check compares them), with an empty HOME and an
empty build folder, at four threads. It took 46 minutes.

First attempt
-------------

The first clean run, at commit ceaee27, passed the slice with the release bars and every check of
the top but one. The top's faults check found that its flat timing fault failed on the clean copy
as well, because a clean build had not written the slice's routed SPEF that the fault reads::

   SIGNOFF PASS rpm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF FAIL rpm_engine (not signed off): 31 passed; failed: faults; not applicable: frozen, antenna
   error flat_timing_short_period: the command fails without the fault: ...
   flat timing: build/rpm_slice/final.spef is missing

``make signoff`` now also builds the slice's routed timing (``route-slice``), which writes it. The
project's own checks and ``make handoff`` passed on that first build, with the figures below.

Check lines
-----------

The slice, then the top, with ``--release``:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 11 s
   PASS  grid         7 of 7 items passed, 15 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    6 of 6 items passed, 21 s
   PASS  design       14 of 14 items passed, 33 s
   PASS  lvs          7 of 7 items passed, 58 s
   PASS  crossings    2 of 2 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  rtl          6 of 6 items passed, 180 s
   PASS  parasitics   3 of 3 items passed, 238 s
   PASS  slack        36 of 36 items passed, 238 s
   PASS  electrical   13 of 13 items passed, 238 s
   PASS  corners      11 of 11 items passed, 238 s
   PASS  power        3 of 3 items passed, 243 s
   PASS  routing      6 of 6 items passed, 253 s
   PASS  macros       11 of 11 items passed, 253 s
   PASS  bench        15 of 15 items passed, 332 s
   PASS  coverage     3 of 3 items passed, 333 s
   PASS  ir           2 of 2 items passed, 409 s
   PASS  exceptions   3 of 3 items passed, 471 s
   PASS  clocks       10 of 10 items passed, 471 s
   PASS  constrained  19 of 19 items passed, 471 s
   PASS  sdc          20 of 20 items passed, 471 s
   PASS  gatesim      24 of 24 items passed, 507 s
   PASS  drc          3 of 3 items passed, 510 s
   PASS  mutants      2 of 2 items passed, 566 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       10 of 10 items passed, 105 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS rpm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  crossings    7 of 7 items passed, 161 s
   PASS  electrical   13 of 13 items passed, 183 s
   PASS  parasitics   3 of 3 items passed, 184 s
   PASS  slack        42 of 42 items passed, 184 s
   PASS  corners      11 of 11 items passed, 184 s
   PASS  lvs          7 of 7 items passed, 220 s
   PASS  power        4 of 4 items passed, 314 s
   PASS  rtl          6 of 6 items passed, 322 s
   PASS  macros       15 of 15 items passed, 357 s
   PASS  bench        16 of 16 items passed, 388 s
   PASS  coverage     3 of 3 items passed, 515 s
   PASS  constrained  19 of 19 items passed, 554 s
   PASS  clocks       16 of 16 items passed, 554 s
   PASS  exceptions   3 of 3 items passed, 554 s
   PASS  routing      6 of 6 items passed, 554 s
   PASS  sdc          21 of 21 items passed, 555 s
   PASS  ir           2 of 2 items passed, 623 s
   PASS  gatesim      24 of 24 items passed, 723 s
   PASS  mutants      2 of 2 items passed, 1561 s
   PASS  drc          3 of 3 items passed, 1787 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       10 of 10 items passed, 110 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS rpm_engine: 32 passed; not applicable: frozen, antenna

The project's own checks on the same build (floorplan, top floorplan, IR feed points,
per-instance IR, flat timing, scan shift, reset X, hold buffers of the slice and the top), then
``make handoff``:

.. code-block:: text

   check_floorplan: PASS
   check_engine: PASS
   pass VDD: 117 points, as the bump stage wrote them
   pass VSS: 118 points, as the bump stage wrote them
   limit 3.0% per rail at 1.25 times storm power: pass
   func SS wns_ps 35.8 tns_ps 0.0 hold_ps 20.5
   func FF wns_ps 200.7 tns_ps 0.0 hold_ps 4.9
   shift SS wns_ps 6550.4 tns_ps 0.0 hold_ps 20.5
   shift FF wns_ps 6738.3 tns_ps 0.0 hold_ps 4.9
   scan-sim-slice: pass (1 s)
   scan-sim-engine: pass (4 s)
   reset-xcheck engine_rtl: pass (0 s)
   reset-xcheck slice_rtl: pass (0 s)
   reset-xcheck slice_netlist: pass (1 s)
   hold cause: total             1258
   hold cause: total             2108
   handoff: 21 views in build/handoff, listed in build/handoff/MANIFEST
   handoff exit 0

Figures against the record
--------------------------

The record check compared every figure of both levels with ``signoff.csv`` (the rows of runs s5
and e6) and found each within its bar, so the README's table stands for this run:

============================================= ================ ================
Figure                                        rpm_slice        rpm_engine
============================================= ================ ================
Setup slack at SS (ps)                        +43.3            +39.6
Hold slack at FF (ps)                         +9.5             +3.0
Static drop at the workload, worst rail       0.44% (VDD)      1.51% (VSS)
Power at the workload (mW)                    51.5             259.5
Die (um)                                      146.34 x 97.47   302.67 x 283.23
Mutants, all modules / control                29/30, 20/20     30/30, 19/20
Planted faults caught                         10 of 10         10 of 10
============================================= ================ ================

At a release the slice's mutant check counts only the top's bench, which caught 29 of 30 (96.7%,
at least 85% needed) and 20 of 20 in control logic. Nothing is pending at either level.

What this run does not cover: the SRAM paths and power rest on typical-only views, the top's DRC
deck runs on the windows that the sign-off command draws, and the reserved M6 tracks are not yet
open through the engine's abstract (integration notes, section Known limits).
