Release 1.1: make release on a clean checkout
=============================================

``make release`` runs the whole of ``make signoff`` with the sign-off's release bars at both levels:
both levels are built from the committed files to GDS, views and routed timing, the slice and then
the top are signed off with ``--release``, and the project's own checks run on the same build.
``make handoff`` then collects the views for the chip. The run was made on a fresh clone of commit
6d0ae87 beside the locked limits (so the lock check compares them), with an empty build folder, at
four threads. Both commands passed in 53 minutes.

The slice's figures equal those of run s5 and the top's those of run e8 to the last digit, so the
build repeats from the committed files: the slice at +43.3 ps of setup and +9.5 ps of hold with
0.44% of drop, the top at +53.5 ps and +6.4 ps with 1.38% and 1.51%, and 259.9 mW.

Check lines
-----------

The slice, then the top, with ``--release``:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  design       14 of 14 items passed, 46 s
   PASS  lvs          7 of 7 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  crossings    2 of 2 items passed, 99 s
   PASS  rtl          6 of 6 items passed, 100 s
   PASS  routing      6 of 6 items passed, 126 s
   PASS  electrical   13 of 13 items passed, 144 s
   PASS  parasitics   3 of 3 items passed, 144 s
   PASS  slack        36 of 36 items passed, 144 s
   PASS  corners      11 of 11 items passed, 144 s
   PASS  power        3 of 3 items passed, 379 s
   PASS  macros       11 of 11 items passed, 436 s
   PASS  coverage     3 of 3 items passed, 460 s
   PASS  exceptions   3 of 3 items passed, 465 s
   PASS  clocks       10 of 10 items passed, 465 s
   PASS  constrained  19 of 19 items passed, 465 s
   PASS  sdc          20 of 20 items passed, 466 s
   PASS  ir           2 of 2 items passed, 524 s
   PASS  bench        15 of 15 items passed, 527 s
   PASS  drc          3 of 3 items passed, 568 s
   PASS  gatesim      24 of 24 items passed, 571 s
   PASS  mutants      2 of 2 items passed, 635 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       10 of 10 items passed, 104 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS rpm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 5 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  crossings    7 of 7 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  parasitics   3 of 3 items passed, 220 s
   PASS  electrical   13 of 13 items passed, 221 s
   PASS  slack        42 of 42 items passed, 223 s
   PASS  corners      11 of 11 items passed, 223 s
   PASS  lvs          7 of 7 items passed, 278 s
   PASS  power        4 of 4 items passed, 347 s
   PASS  macros       15 of 15 items passed, 461 s
   PASS  routing      6 of 6 items passed, 529 s
   PASS  rtl          6 of 6 items passed, 530 s
   PASS  coverage     3 of 3 items passed, 562 s
   PASS  bench        16 of 16 items passed, 565 s
   PASS  ir           2 of 2 items passed, 598 s
   PASS  clocks       16 of 16 items passed, 630 s
   PASS  constrained  19 of 19 items passed, 630 s
   PASS  exceptions   3 of 3 items passed, 630 s
   PASS  sdc          21 of 21 items passed, 632 s
   PASS  gatesim      24 of 24 items passed, 802 s
   PASS  mutants      2 of 2 items passed, 1878 s
   PASS  drc          3 of 3 items passed, 1994 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       12 of 12 items passed, 121 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS rpm_engine: 32 passed; not applicable: frozen, antenna

The faults check catches ten planted faults at the slice and twelve at the top, among them the
top's wire on a bus stripe in the channel and its abstract with a stripe closed. The slice's
mutants by the top's bench alone score 29 of 30 and 20 of 20, and the top's 30 of 30 and 19 of 20.

Own checks and hand-off
-----------------------

.. code-block:: text

   make check-floorplan-final check-engine check-engine-fails check-sources engine-ir-instances flat-timing scan-sim-slice scan-sim-engine reset-xcheck hold-causes check-handoff-sdc check-handoff-sdc-fails
   check_floorplan: PASS
   check_engine: PASS
   check_engine fails on tests/cases/check_engine_bad.def, on it with the north row lowered, on a slice wire on a bus stripe and on an abstract with M6 open, as it should
   pass VDD: 117 points, as the bump stage wrote them
   pass VSS: 118 points, as the bump stage wrote them
     u_slice2  0.0,0.0 FS         VSS       11.76        1.68        0.48        2.16        pass
   func SS wns_ps 36.4 tns_ps 0.0 hold_ps 23.6
   func FF wns_ps 213.7 tns_ps 0.0 hold_ps 3.3
   shift SS wns_ps 6529.6 tns_ps 0.0 hold_ps 23.6
   shift FF wns_ps 6735.3 tns_ps 0.0 hold_ps 6.3
   scan-sim-slice: pass (1 s)
   scan-sim-engine: pass (4 s)
   reset-xcheck engine_rtl: pass (0 s)
   reset-xcheck slice_rtl: pass (0 s)
   reset-xcheck slice_netlist: pass (1 s)
   hold cause: total             1258
   hold cause: total             2687
   check-handoff-sdc: PASS, every port within 0.5 ps at 6 modes and corners
   MISS scan_in[7] func SS setup: sign-off 1535.006 ps, hand-off 1525.006 ps
   check-handoff-sdc fails on scan_in[7] moved by 10 ps, on that port alone, and on the sign-off SDC's
   source line, procedure call and variables, as it should
   handoff: 25 views in build/handoff, listed in build/handoff/MANIFEST

The hand-off folder holds 25 views with a MANIFEST that names commit 6d0ae87, the six SDC files
among them.

Hand-off constraints per corner
-------------------------------

The first plan was one hand-off SDC per mode. Measured with a draft generator on the views of
release 1.0 (run e6), no core_clk register lies within 0.5 ps of the mean clock arrival at SS, TT
and FF together (the best is 0.535 ps off, and 14 registers lie within 1 ps). A file per mode that
named that register gave port slacks up to 11.2 ps (SS), 13.8 ps (TT) and 7.1 ps (FF) away from the
sign-off SDC's, because the timer credits clock reconvergence pessimism by the reference pin's place
in the tree: on one input path the pin's arrival moved by 0.5 ps and the credit by 10.7 ps. So the
hand-off files are one per mode and corner, each naming the pin that the sign-off SDC picks on the
released netlist and extraction at that corner, and they agree with it to 0.000 ps.

What was not run
----------------

The top's DRC deck ran on 180 of the die's 899 windows, those that the sign-off command draws, as
in release 1.0. The hand-off check times the files in the flow's own timer. OpenROAD's timer was
not used for it: in shift it finds no clock behind a clock gate whose test input is held high, and
leaves 17 core_clk ports of the shift files unconstrained (integration notes, known limits).
