Sign-off from a clean checkout, first run
=========================================

``make signoff`` ran on a fresh clone of commit 076a41d with an empty build folder. It built both
levels from the committed files to GDS and their views, ran the slice's whole sign-off and then the
top's, and then the project's own checks. It took 43 minutes with four threads a tool.

.. code-block:: text

   SIGNOFF PASS rpm_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rpm_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   check_floorplan: PASS
   check_engine: PASS
   pass VDD: 117 points, as the bump stage wrote them
   pass VSS: 108 points, as the bump stage wrote them
   limit 3.0% per rail at 1.25 times storm power: pass
   func SS wns_ps 45.3 tns_ps 0.0 hold_ps 20.0
   func FF wns_ps 205.5 tns_ps 0.0 hold_ps 4.9
   scan-sim-slice: pass (1 s)
   scan-sim-engine: pass (1 s)
   reset-xcheck engine_rtl: pass (0 s)

The record check compared every figure with ``signoff.csv`` (17 for the slice, 18 for the top) and
found them equal, so the layouts of runs s4 and e5 rebuild exactly from the committed files.

The clone stood outside the project's usual place, where the locked limits could not be read, so
the lock check had nothing to compare (N/A) in this run. The whole runs of s4 and e5 in the working
checkout compared them and passed.
