rpm_engine sign-off, run e8
===========================

The whole sign-off of the top of run e8 (release 1.1's layout, with the bus stripes open, on the
slice of run s5) was run at commit 200e4b7 with ``signoff run signoff/rpm_engine.toml -j 4
--record``, beside the slice's whole run of s5, which is unchanged. Every check passes, the faults
check catches all twelve planted faults, among them a wire of the top on a bus stripe and an
abstract that closes one, the rebuilt check finds the released views equal to the new build, and
the verdict is SIGNOFF PASS. ``signoff.csv`` holds the figures of this run. The excerpts of
earlier whole runs are in this file's history (run e6, release 1.0, at commit e2e864e).

Check lines of the report:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 59 s
   PASS  crossings    7 of 7 items passed, 120 s
   PASS  electrical   13 of 13 items passed, 215 s
   PASS  parasitics   3 of 3 items passed, 216 s
   PASS  slack        42 of 42 items passed, 217 s
   PASS  corners      11 of 11 items passed, 217 s
   PASS  lvs          7 of 7 items passed, 224 s
   PASS  rtl          6 of 6 items passed, 303 s
   PASS  coverage     3 of 3 items passed, 312 s
   PASS  constrained  19 of 19 items passed, 513 s
   PASS  clocks       16 of 16 items passed, 513 s
   PASS  exceptions   3 of 3 items passed, 513 s
   PASS  sdc          21 of 21 items passed, 514 s
   PASS  routing      6 of 6 items passed, 525 s
   PASS  macros       15 of 15 items passed, 592 s
   PASS  power        4 of 4 items passed, 597 s
   PASS  bench        16 of 16 items passed, 699 s
   PASS  ir           2 of 2 items passed, 793 s
   PASS  gatesim      24 of 24 items passed, 795 s
   PASS  mutants      2 of 2 items passed, 1675 s
   PASS  drc          3 of 3 items passed, 1789 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       12 of 12 items passed, 114 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rpm_engine: 31 passed; not applicable: frozen, antenna, record

Static drop, slack, power and the two bus stripe faults, from report.json:

.. code-block:: text

   ir: drop/VDD: 1.384 % (at most 1.8), 9.69 mV at u_desc_buffer.u_answer.u_macro (181.192, 129.504)
   ir: drop/VSS: 1.5083 % (at most 1.8), 10.6 mV at u_desc_buffer.g_window[1].u_rows.u_macro (132.592, 129.504)
   slack: setup/func/SS: 0.053453 ns (at least 0), u_regs.hit_count[0]$_DFF_P_/QN to u_regs.hit_count[31]$_DFF_P_/D
   slack: hold/func/SS: 0.02364 ns (at least 0), u_lookup_issue.line_bytes[16]$_DFF_P_/QN to u_lookup_issue.key2[79]$_DFF_P_/SI
   slack: setup/func/FF: 0.21586 ns (at least 0), rev_in_valid to u_rev_in.u_main_gate.u_icg/ENA
   slack: hold/func/FF: 0.006396 ns (at least 0), ahb_hwrite to u_ahb_slave.write$_DFFE_PP_/D
   power: total: 259.9 mW on the run test=workload, mode func, corner TT
   faults: bus_wire_in_channel: the command exited with 2 and printed 'FAIL bus_tracks: 1 top shapes on M6 bus stripes'
   faults: abstract_closes_stripe: the command exited with 2 and printed 'FAIL bus_tracks: the abstract obstructs M6 on the stripe at y 47.711'
