Sign-off from a clean checkout, second run
==========================================

The top's mutant check of run e5 left four survivors (``rpm_engine_signoff.rst``). The top bench
then got test=ager_pending_fabric, which catches each of them when the mutant is applied by hand
and passes on the RTL. ``make signoff`` ran again on a fresh clone of commit 336e537 with an empty
build folder. The layouts are those of runs s4 and e5, rebuilt from the committed files.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 529 s      (rpm_slice)
   PASS  mutants      2 of 2 items passed, 569 s        (rpm_slice)
   SIGNOFF PASS rpm_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   PASS  bench        16 of 16 items passed, 478 s      (rpm_engine)
   PASS  gatesim      24 of 24 items passed, 748 s      (rpm_engine)
   PASS  mutants      2 of 2 items passed, 1456 s       (rpm_engine)
   PASS  drc          3 of 3 items passed, 1670 s       (rpm_engine)
   SIGNOFF PASS rpm_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   check_floorplan: PASS
   check_engine: PASS
   limit 3.0% per rail at 1.25 times storm power: pass
   func SS wns_ps 45.3 tns_ps 0.0 hold_ps 20.0
   func FF wns_ps 205.5 tns_ps 0.0 hold_ps 4.9

========================================== ============== ==============
Mutant check                               release 1      release 2
========================================== ============== ==============
rpm_engine, all modules                    29 of 30       30 of 30
rpm_engine, control                        17 of 20       20 of 20
rpm_slice, both benches, all modules       30 of 30       30 of 30
rpm_slice, top bench alone, all modules    23 of 30       25 of 30
========================================== ============== ==============

The record check compared every figure with ``signoff.csv`` and found them equal. As in the first
run, the clone stood where the locked limits could not be read, so the lock check was N/A; the
whole runs in the working checkout compared them.

Not met at a release: the slice's mutant check counts only the top bench there, which catches
25 of the 30 mutants drawn (83.3%) against 85%. The slice's own directed bench catches the rest.
No ``--release`` run was made.
