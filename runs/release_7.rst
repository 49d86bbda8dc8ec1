Release 1.4: make release-1200 on a clean checkout
==================================================

``make release-1200`` was run on a fresh clone of commit e42db6f beside the locked limits (so the
lock check compares them), with an empty build folder, at four threads. It built release 1.3
where the grade's frozen tables need it, laid out both levels of the grade from synthesis, signed
off the slice and then the top with ``--release``, and ran the grade's own checks. It took 55
minutes.

Both configurations give SIGNOFF PASS with the release bars, the record check included: the slice
with 31 checks and the top with 33. The pending list is empty. The grade's final DEFs of both
levels came out byte-identical to those of runs s8 and e11 in the working build.

The own checks then stopped at check-engine's failing cases, whose first two runs read the
script's default abstract under ``build/rpm_engine/views``. A clean release of the grade does not
build the base top's views, so that file was missing and the failing case could not run. Commit
6694e7b names the abstract in each case. On the same clone, updated to 6694e7b,
``make grade-1200-checks`` passed every own check, and ``make handoff-1200`` collected 25 views
with a MANIFEST that names the grade and its interface as release 1.3's. ``make check-release-1.3`` on the same clone then found release 1.3's final DEF and GDS of both
levels byte-identical to its release run. It is not part of ``make grade-1200-checks``. A whole new
run of ``make release-1200`` on 6694e7b was started and stopped unfinished, so the release bars were
last judged on e42db6f and the own checks on 6694e7b.

Check lines
-----------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 58 s
   PASS  slack        36 of 36 items passed, 121 s
   PASS  faults       7 of 7 items passed, 167 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS rpm_slice_1200: 31 passed; not applicable: antenna, rebuilt, levels

   PASS  lock         3 of 3 items passed, 6 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  frozen       4 of 4 items passed, 91 s
   PASS  slack        42 of 42 items passed, 220 s
   PASS  mutants      2 of 2 items passed, 1592 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       7 of 7 items passed, 122 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS rpm_engine_1200: 33 passed; not applicable: antenna

   make grade-1200-checks (6694e7b)
   check_floorplan: utilization_pct 54.5
   check_floorplan: PASS
   check_engine: slvt_slice 21.78% (3475 of 15957 cells) PASS
   check_engine: PASS
   func SS wns_ps 22.1 tns_ps 0.0 hold_ps 22.3
   func FF wns_ps 160.8 tns_ps 0.0 hold_ps 4.4
   handoff: 25 views in build/handoff_1200, listed in build/handoff_1200/MANIFEST
