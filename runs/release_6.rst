Release 1.3: make release on a clean checkout
=============================================

``make release`` runs the whole of ``make signoff`` with the sign-off's release bars: both levels
are built from the committed files to the databases of release 1.1, the ECO of release 1.2 is
applied to them, the spare stages of release 1.3 follow, the slice and then the top of release
1.3 are signed off with ``--release``, and the project's own checks run on the layouts of release
1.3. ``make handoff`` then collects the views for the chip. The run was made on a fresh clone of
commit 91ef42c beside the locked limits (so the lock check compares them), with an empty build
folder, at four threads. 91ef42c holds the flow of 7a14d88 and adds only the tool layer's notes.
``make release`` and ``make handoff`` took 50 minutes together.

Both configurations give SIGNOFF PASS with the release bars, the record check included, and every
own check passes. The pending list is empty. Every figure equals runs s7 and e10: the slice at
+43.3 ps of setup and +9.8 ps of hold with 0.44% and 0.39% of drop and 51.54 mW, the top at
+53.5 ps and +6.4 ps with 1.38% and 1.51% and 259.9 mW, test=hot_slice at 0.188 forward and 0.917
reverse descriptors a cycle, and the frozen figures 240 and 384 cells added, none removed,
resized or moved.

Check lines
-----------

.. code-block:: text

   make release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       19 of 19 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  slack        36 of 36 items passed, 208 s
   PASS  ir           2 of 2 items passed, 430 s
   PASS  drc          3 of 3 items passed, 461 s
   PASS  mutants      2 of 2 items passed, 547 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       7 of 7 items passed, 119 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS rpm_slice_spares: 31 passed; not applicable: antenna, rebuilt, levels

   PASS  lock         2 of 2 items passed, 4 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  frozen       19 of 19 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  slack        42 of 42 items passed, 193 s
   PASS  ir           2 of 2 items passed, 693 s
   PASS  mutants      2 of 2 items passed, 1520 s
   PASS  drc          3 of 3 items passed, 1750 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 98 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS rpm_engine_spares: 33 passed; not applicable: antenna

The own checks on the layouts of release 1.3 (``make spares-checks``):

.. code-block:: text

   check_floorplan: PASS
   check_engine: bus_usable_south 15 whole stripes 34 each, part stripes 10 and 10, 530 in the row beside a third of its 1523 M6 tracks, 507.7 PASS
   check_engine: bus_usable_north 15 whole stripes 34 each, part stripes 12 and 10, 532 in the row beside a third of its 1522 M6 tracks, 507.3 PASS
   check_engine: bus_opening_shapes 0 of the top, 0 of the slices within spacing of 34 openings PASS
   check_engine: PASS
   check_engine fails on tests/cases/check_engine_bad.def, on it with the north row lowered, on a slice wire on a bus stripe, on an abstract with M6 open, on the abstract of release 1.2 and on an opening widened past a slice wire, as it should
   check_sources fails on a moved VSS point as it should
     u_slice2  0.0,0.0 FS         VSS       11.76        1.68        0.48        2.16        pass
   limit 3.0% per rail at 1.25 times storm power: pass
   func SS wns_ps 36.4 tns_ps 0.0 hold_ps 23.6
   scan-sim-slice: pass (1 s)
   scan-sim-engine: pass (2 s)
   reset-xcheck engine_rtl: pass (1 s)
   reset-xcheck slice_rtl: pass (0 s)
   reset-xcheck slice_netlist: pass (0 s)
   hold cause: total             1258
   hold cause: total             2687
   check-handoff-sdc: PASS, every port within 0.5 ps at 6 modes and corners
   check_spares: PASS
   check_spares: PASS
   check_spares fails on a spare input cut from its tie, and check_floorplan on a spare flop with its clock cut, as they should

   make handoff
   handoff: 25 views in build/handoff, listed in build/handoff/MANIFEST

The MANIFEST names commit 91ef42c and "release 1.3: the layouts of release 1.2 (1.1 with the ECO
learn_wait; lrn_wait at 8 lost cycles; eco/learn_wait) with spare cells at both levels and the bus
stripes of the abstract opened to the real M6 shapes".

What was not run
----------------

``make release-1.2`` and ``make release-base`` were not run on this clone. Their configurations
now read the views of releases 1.1 and 1.2 from views/release-1.2, whose rebuilt and lock checks
passed against the build of runs e8 and e9 (``signoff run ... --only rebuilt,lock``), and both
configurations of release 1.2 were signed off in whole with ``--release`` before this release
(``release_5.rst``). The top's DRC deck ran on the windows that the sign-off command draws, as in
the releases before.
