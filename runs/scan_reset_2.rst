Scan shift and reset X checks, second run
=========================================

The first run (``scan_reset_1.rst``) left the top's reset check failing on seven bits of the output
skid buffers. Those fields got a reset value before the RTL freeze, and the layouts have since been
routed. Both checks ran again on the layouts of run e5 at commit ceac39a, with
``make reset-xcheck scan-sim-slice scan-sim-engine scan-sim-fails reset-xcheck-fails``.

Scan shift
----------

The top's chains 0 to 5 hold 2,549 cells each, against 2,719 in the first run. The lengths come
from the stitch report of the current layout.

======= ============ ============ ========== ======
Level   Chain        Cells        Inverting  Result
======= ============ ============ ========== ======
slice   0 to 3       705 each     yes        pass
top     0 to 5       2,549 each   yes        pass
top     6            2,552        no         pass
top     7 (fab_clk)  104          no         pass
======= ============ ============ ========== ======

Reset X check
-------------

=================================== ======
Run                                 Result
=================================== ======
rpm_engine RTL                      pass
rpm_slice RTL                       pass
rpm_slice stitched netlist          pass
=================================== ======

Bad inputs
----------

The same bad inputs as in the first run still fail:

.. code-block:: text

   ERROR: tb/scan/scan_shift_tb.sv:99: chain 2: 29 mismatches and 0 unknown bits in 64 checked shifts for 705 cells
   SCAN FAIL: 1 of 4 chains
   ERROR: tb/reset_xcheck_tb.sv:128: lrn_credit unknown in 500 samples, first at cycle 0 of the check
   XCHECK FAIL: 1 of 5 control outputs unknown after reset

Not checked
-----------

The top's reset check runs on its RTL, with the slices as RTL. The top's netlist was not run through
it, and the scan shift runs without timing.
