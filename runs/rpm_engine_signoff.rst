rpm_engine sign-off, run e6
===========================

The whole sign-off of the top of run e6 (layout from commit 34cc0fd, on the slice of run s5) was
run at that commit with ``signoff run signoff/rpm_engine.toml -j 4 --record``, after the slice's
whole run. Every check passes, the faults check catches all ten planted faults, the rebuilt check
finds the released views equal to the new build, and the verdict is SIGNOFF PASS.
``signoff.csv`` holds the figures of this run.

Check lines of the report:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 20 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  lvs          7 of 7 items passed, 202 s
   PASS  routing      6 of 6 items passed, 285 s
   PASS  rtl          6 of 6 items passed, 306 s
   PASS  crossings    7 of 7 items passed, 318 s
   PASS  parasitics   3 of 3 items passed, 350 s
   PASS  electrical   13 of 13 items passed, 350 s
   PASS  slack        42 of 42 items passed, 350 s
   PASS  corners      11 of 11 items passed, 350 s
   PASS  coverage     3 of 3 items passed, 350 s
   PASS  bench        16 of 16 items passed, 406 s
   PASS  power        4 of 4 items passed, 411 s
   PASS  macros       15 of 15 items passed, 522 s
   PASS  ir           2 of 2 items passed, 560 s
   PASS  clocks       16 of 16 items passed, 685 s
   PASS  constrained  19 of 19 items passed, 685 s
   PASS  exceptions   3 of 3 items passed, 685 s
   PASS  sdc          21 of 21 items passed, 686 s
   PASS  gatesim      24 of 24 items passed, 728 s
   PASS  mutants      2 of 2 items passed, 1441 s
   PASS  drc          3 of 3 items passed, 1648 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       10 of 10 items passed, 86 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rpm_engine: 31 passed; not applicable: frozen, antenna, record

Static drop, slack and power items, from report.json:

.. code-block:: text

   ir: drop/VDD: 1.3837 % (at most 1.8), 9.69 mV at u_desc_buffer.u_answer.u_macro (181.192, 129.504)
   ir: drop/VSS: 1.5054 % (at most 1.8), 10.5 mV at u_desc_buffer.g_window[1].u_rows.u_macro (132.592, 129.504)
   slack: setup/func/SS: 0.039624 ns (at least 0), rev_out_ready to u_rev_out.u_skid_gate.u_icg/ENA
   slack: hold/func/SS: 0.020448 ns (at least 0), u_fwd_in.main_data[324]$_DFF_P_/QN to u_fwd_pipe.data2[204]$_DFF_P_/D
   slack: setup/func/FF: 0.20708 ns (at least 0), rev_out_ready to u_rev_out.u_skid_gate.u_icg/ENA
   slack: hold/func/FF: 0.003049 ns (at least 0), rev_in_data[231] to u_rev_in.main_data[247]$_DFF_P_/D
   power: total: 259.5 mW on the run test=workload, mode func, corner TT
