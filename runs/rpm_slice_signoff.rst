rpm_slice sign-off, run s5
==========================

The whole sign-off of the routed slice of run s5 (layout from commit 0f6d94b and its clock pin
move, testbenches and top RTL of commit 376a59a and later) was run at commit bdeb0e7 with
``signoff run signoff/rpm_slice.toml -j 4 --record``. Every check passes, the faults check
catches all ten planted faults, and the verdict is SIGNOFF PASS. ``signoff.csv`` holds the
figures of this run.

Check lines of the report:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 11 s
   PASS  grid         7 of 7 items passed, 16 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    6 of 6 items passed, 21 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  lvs          7 of 7 items passed, 57 s
   PASS  rtl          6 of 6 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  routing      6 of 6 items passed, 125 s
   PASS  macros       11 of 11 items passed, 135 s
   PASS  crossings    2 of 2 items passed, 136 s
   PASS  bench        15 of 15 items passed, 186 s
   PASS  parasitics   3 of 3 items passed, 206 s
   PASS  electrical   13 of 13 items passed, 206 s
   PASS  slack        36 of 36 items passed, 206 s
   PASS  corners      11 of 11 items passed, 206 s
   PASS  clocks       10 of 10 items passed, 326 s
   PASS  constrained  19 of 19 items passed, 326 s
   PASS  exceptions   3 of 3 items passed, 326 s
   PASS  sdc          20 of 20 items passed, 327 s
   PASS  coverage     3 of 3 items passed, 376 s
   PASS  power        3 of 3 items passed, 398 s
   PASS  gatesim      24 of 24 items passed, 448 s
   PASS  drc          3 of 3 items passed, 461 s
   PASS  ir           2 of 2 items passed, 469 s
   PASS  mutants      2 of 2 items passed, 490 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       10 of 10 items passed, 89 s
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Figures:

.. code-block:: text

   figures: bench_cycles=2400 bench_fwd_descriptors=2400 bench_rev_descriptors=2400 
   bench_fwd_stall_cycles=0 bench_rev_stall_cycles=0 bench_fwd_per_cycle=1 bench_rev_per_cycle=1 
   bench_rev_latency_max=10 bench_hot_cycles=1500 bench_hot_fwd_descriptors=154 
   bench_hot_rev_descriptors=1425 bench_hot_fwd_stall_cycles=1346 bench_hot_rev_stall_cycles=75 
   bench_hot_fwd_per_cycle=0.10267 bench_hot_rev_per_cycle=0.95 synth_cells=12287 
   die_area_um2=14264 core_area_um2=14264 cell_area_um2=2375.3 wire_length_um=1.9596e+05 
   power_mw=51.542 period_ns=0.889 setup_slack_ns=0.043346 hold_slack_ns=0.0095 
   timed_endpoints=13174 exceptions=4 excepted_endpoints=0

Static drop and slack items, from report.json:

.. code-block:: text

   ir: drop/VDD: 0.43971 % (at most 0.6), 3.08 mV at clkbuf_3_5__f_core_clk (120.744, 57.51)
   ir: drop/VSS: 0.38743 % (at most 0.6), 2.71 mV at clkbuf_3_5__f_core_clk (120.744, 57.24)
   slack: setup/func/SS: 0.043346 ns (at least 0), u_table.compare_stamp[1]$_DFF_P_/QN to u_pending.g_entry[6].way_q[0]$_DFFE_PP_/D
   slack: hold/func/SS: 0.022841 ns (at least 0), lrn_key[34] to lrn_key_q[34]$_DFF_P_/D
   slack: setup/func/FF: 0.31621 ns (at least 0), u_table.g_way[0].u_way.u_key_state.u_macro/rd_out[40] to u_table.compare_bind_q[37]$_SDFF_PP0_/D
   slack: hold/func/FF: 0.0095 ns (at least 0), lrn_key[34] to lrn_key_q[34]$_DFF_P_/D
