Storm power by group and unit
=============================

Storm power is the power of the testbench's workload case, with both descriptor paths at one
descriptor a cycle, and the sign-off's power check gives it for each level. Release 1.7 signed off
260.0 mW for the engine at 1.125 GHz and 277.4 mW at 1.2 GHz. We split those figures, and the
slice's, by group of cells and by top-level unit with ``make power-groups-1.7``. It reads the four
sign-off folders (``build/signoff/rpm_slice_r17``, ``rpm_engine_r17`` and their ``_1200``
twins), runs ``scripts/power_groups.tcl`` in the router's timer and ``scripts/power_groups.py``
on its table, and writes ``summary.rst`` and ``groups.json`` to ``build/power/NAME``. Every
level's total equals its sign-off figure to within 0.0002%.

How the sign-off takes storm power
----------------------------------

Each sign-off folder holds the script, command line and log of every step, and they show the
following.

* The activity comes from a Verilator run of ``+test=workload`` at the mode's period, without
  cell delays, so glitch power is left out. The top runs its layout netlist with the slices as
  RTL. The slice runs inside the top's testbench with its layout netlist in all four places, and
  only ``u_slice0`` is counted. Toggles and high time are counted over the whole run (4,021 ns at
  1.125 GHz, 3,822 ns at 1.2 GHz) and written to ``activity/activity.tcl`` as a density per second
  and a duty for every connected pin and port, so every pin is annotated.
* The corner is TT: the NLDM libraries of the Vt families in use and the kit's SRAM views. The
  parasitics are one OpenRCX extraction of the sign-off's own database, read from the release
  DEF, and ``TT.spef`` is that extraction.
* Each input port is driven by BUFx4_ASAP7_75t_L and each output port loaded with 4 fF, as the
  configuration's ``[[timing.port]]`` entries say. No clock or other constraint is read for the
  power itself.
* Each leaf cell gives OpenSTA's internal power, the switching power of the nets it drives and its
  leakage, and the cells are summed.
* Every instance of a macro named under ``[power] macro_mw`` adds that figure to its Liberty
  power (table below).
* The slice's Liberty view carries no power. Each ``rpm_slice`` instance counts with the
  ``power_mw`` of the slice report that its ``[[macro]]`` entry names, so the four slices add
  4 x 51.534 = 206.137 mW (4 x 55.099 = 220.394 mW at the grade).
* The report's clock group holds the cells with an output on a clock net (clock buffers and
  clock gates, with the switching of the clock nets they drive), its sequential group the
  registers, its macro group the SRAMs with their macro_mw and the slices, and its combinational
  group the rest.

The engine at 1.125 GHz is therefore 47.245 mW of cells, 6.600 mW of macro_mw and 206.137 mW of
slices, 259.982 mW in all.

================= ========== ========= =======
Macro             Level      1.125 GHz 1.2 GHz
================= ========== ========= =======
fakeram_256x128   slice      3.0 mW    3.2 mW
fakeram_256x64    both       1.8 mW    1.92 mW
fakeregfile_64x64 top        1.2 mW    1.28 mW
================= ========== ========= =======

Groups and units
----------------

The script reads the sign-off's DEF, SPEF and activity file with the kit's TT libraries, sets the
same port drivers and loads, and takes the power of every cell before any clock is created, so
that every pin keeps the activity of the file. Only then does it create the clocks on the clock
ports to find the clock network.

==================== ===============================================================================
Group                Cells
==================== ===============================================================================
Clock network        cells with an output on a clock net, with the clock nets they drive
Registers            flops (``all_registers``), macros aside
Combinational logic  the other standard cells, hold buffers aside
SRAM macros          Liberty power of the SRAMs plus their macro_mw
Hold buffers         cells named ``hold*`` or ``*/hold*``, as ``scripts/hold_causes.tcl`` finds them
Rest                 fill, tap and edge cells, which draw nothing
==================== ===============================================================================

The clock and register sets equal the sign-off's own (``power/clocks.log``) cell for cell at all
four levels. In the engine's figure each slice counts with the groups of the slice's own run.

A unit is the first level of an instance name, such as ``u_fwd_pipe`` for
``u_fwd_pipe.u_f0_gate.u_icg``. Registers written in the level's own module (``lrn_key_q`` in the
slice, ``init_seen`` in the top) form the row ``own logic``, and ``spare_*`` cells the row
``spares``. Synthesis keeps every register under its RTL name but names its logic ``_12345_``,
and the layout adds repair buffers, hold buffers, port buffers and the clock tree without a unit.
Those cells carry 11.2 of the top's 47.3 mW of cells at 1.125 GHz, so they are placed by their
connections.

* An unnamed cell takes the unit of most of its loads, working back from the named cells one
  level of logic at a time, so it joins the nearest named cells in its fan-out.
* A cell whose fan-out reaches only output ports or slice pins takes the unit of its drivers.
* An unnamed clock cell takes a unit only when everything it drives is in that unit. The others
  are the row ``clock tree``.
* Slices and spares lend their unit to no neighbour.

``u_rev_key`` has no register, so its logic counts with the units that it feeds. Between 43 and
55 cells (tie cells and the buffers of constant outputs) stay unattributed, at under 0.1 uW.

Results
-------

From ``build/power/*/summary.rst``. The power run took 3 to 4 s a level, and
``make power-groups-1.7`` took 18 s for all four.

==================== ============== ============== =============== ===============
Group                Slice 1.125    Slice 1.2      Engine 1.125    Engine 1.2
==================== ============== ============== =============== ===============
Clock network        1.203 (2.3%)   1.202 (2.2%)   8.392 (3.2%)    8.619 (3.1%)
Registers            2.570 (5.0%)   2.758 (5.0%)   18.020 (6.9%)   19.236 (6.9%)
Combinational logic  2.749 (5.3%)   3.101 (5.6%)   18.223 (7.0%)   19.671 (7.1%)
SRAM macros          44.806 (86.9%) 47.825 (86.8%) 214.035 (82.3%) 228.476 (82.4%)
Hold buffers         0.205 (0.4%)   0.213 (0.4%)   1.312 (0.5%)    1.384 (0.5%)
Rest                 0              0              0               0
Total (mW)           51.534         55.099         259.982         277.386
Sign-off (mW)        51.534         55.099         259.982         277.386
==================== ============== ============== =============== ===============

The top's own cells alone (the slices left out) are 53.845 mW at 1.125 GHz and 56.991 mW at the
grade: clock network 3.578 and 3.809, registers 7.740 and 8.205, combinational logic 7.226 and
7.269, SRAM macros 34.811 and 37.178, hold buffers 0.490 and 0.531 mW. The SRAMs dominate both
levels. Of the engine's 214 mW of SRAM, 179 mW are the 32 SRAMs of the four slices, and macro_mw
is 39% of it at both grades.

=============== =============== ===============
Engine unit     1.125 GHz (mW)  1.2 GHz (mW)
=============== =============== ===============
u_slice0..3     51.534 each     55.099 each
u_desc_buffer   32.390 (12.5%)  34.615 (12.5%)
u_chain_map     5.071 (2.0%)    5.402 (1.9%)
u_fwd_pipe      3.517 (1.4%)    3.747 (1.4%)
u_learn_issue   2.622 (1.0%)    2.667 (1.0%)
u_lookup_issue  2.161 (0.8%)    2.295 (0.8%)
u_fwd_in        1.606 (0.6%)    1.780 (0.6%)
u_fwd_out       1.393 (0.5%)    1.446 (0.5%)
u_header_insert 1.201 (0.5%)    0.916 (0.3%)
clock tree      1.189 (0.5%)    1.216 (0.4%)
u_rev_in        1.163 (0.4%)    1.235 (0.4%)
u_rev_out       1.031 (0.4%)    1.099 (0.4%)
u_regs          0.265 (0.1%)    0.334 (0.1%)
u_reg_cdc       0.162 (0.1%)    0.175 (0.1%)
u_ahb_slave     0.062           0.052
own logic       0.007           0.008
u_core_reset    0.003           0.003
u_fab_reset     0.001           0.001
=============== =============== ===============

Each slice is 19.8% of the engine at 1.125 GHz and 19.9% at the grade.

=============== =============== ===============
Slice unit      1.125 GHz (mW)  1.2 GHz (mW)
=============== =============== ===============
u_table         47.859 (92.9%)  51.114 (92.8%)
u_pending       1.620 (3.1%)    1.756 (3.2%)
own logic       1.115 (2.2%)    1.252 (2.3%)
clock tree      0.850 (1.6%)    0.802 (1.5%)
u_ager          0.047 (0.1%)    0.085 (0.2%)
u_credit        0.030 (0.1%)    0.076 (0.1%)
u_arbiter       0.013           0.014
=============== =============== ===============

Each summary also gives every unit by group, the SRAMs by macro, the rule that placed each
unnamed cell, and our figures against the sign-off's own four groups, which agree to 0.001 mW.

Differences from the sign-off
-----------------------------

The router's timer charges each slice instance with the switching of the top's nets that its
outputs drive, 0.026 mW over the four at 1.125 GHz and 0.054 mW at the grade. The sign-off's run
gives the slices none and counts each at its own run, so the summary leaves those figures out and
says so.

The sign-off's power run reads copies of the SRAM views in which the clock-to-output arcs are
combinational. The router's timer gives the same SRAM power from the kit's own views (28.2105
against 28.2106 mW in the top). OpenROAD's timer with the kit's views gave 31.993 mW for the
slice's cells against the sign-off's 32.334 mW, which is why the script runs in the router.
What remains is under 0.0002% at every level.

Running it
----------

``make power-groups`` runs one level, ``make power-groups-1.7`` and ``make power-groups-1.8`` run
a release at both grades, slice before top. A release target reads
``build/signoff/rpm_LEVEL_rTAG[_1200]``, ``signoff/rpm_LEVEL_rTAG[_1200].toml`` and the slice
views in ``build/release_R[_1200]``. The run fails on a missing input, an unparsed report or
table, or a total more than ``POWER_TOLERANCE_PCT`` from the sign-off's figure.

======================= ========================================== ======================================
Variable                Default                                    Meaning
======================= ========================================== ======================================
POWER_SIGNOFF           ``build/signoff/rpm_slice_r17``            sign-off folder of the level
POWER_CONFIG            ``signoff/NAME.toml``                      configuration, for macro_mw and ports
POWER_REPORT            ``POWER_SIGNOFF/report.json``              figure to meet
POWER_DEF               ``POWER_SIGNOFF/layout/final.def``         layout
POWER_SPEF              ``POWER_SIGNOFF/parasitics/TT.spef``       parasitics
POWER_ACTIVITY          ``POWER_SIGNOFF/activity/activity.tcl``    activity, in the sign-off's format
POWER_CLOCKS            ``core_clk``                               clock ports
POWER_PARTS             empty                                      ``MASTER=groups.json`` of a partition
POWER_PART_LEFS, _LIBS  empty                                      the partition's abstract and TT view
POWER_TOLERANCE_PCT     1                                          allowed miss of the total
POWER_MIN_ANNOTATED_PCT 95                                         pins that the activity must cover
======================= ========================================== ======================================

Failing cases
-------------

``make power-groups-fails`` runs 17 cases on release 1.7's slice and top, and passes only when
each exits non-zero with its message. It took 29 s with the four runs of release 1.7 before it.

==================== ============================================= =====================================================================
Case                 Input                                         Message
==================== ============================================= =====================================================================
no_activity          activity file left out                        ``POWER_ACTIVITY build/power/fails/none.tcl is missing``
no_liberty           fakeram_256x64's view left out                ``4 connected instances have no Liberty cell``
other_activity       the top's activity on the slice               ``the activity file annotates 20.53% of the pins, under 95%``
no_macro_mw          configuration without macro_mw                ``32.334 mW misses the sign-off's 51.534 mW by -37.257%``
no_figure            report without power_mw                       ``no storm power figure (KeyError: 'power_mw')``
corner_ss            report taken at SS                            ``storm power is taken at corner SS, and this run reads TT``
cut_table            table cut at 100 lines                        ``the table is cut short``
garbled_table        a power field that is no number               ``garbled.tsv:50: unparsed line``
other_top            the slice's table against the top's report    ``the table is of rpm_slice, and the report of rpm_engine``
port_load            8 fF on the outputs                           ``loads ports ... with 4.0 fF, and this run with 8.0 fF``
port_driver          BUFx2 on the inputs                           ``drives ports ... with BUFx4_ASAP7_75t_L``
config_variable      an include through a variable                 ``includes $sources, a variable``
no_config            configuration missing                         ``configuration build/power/fails/none.toml``
no_slice_groups      the top without the slice's groups            ``u_slice0 counts with the run of rpm_slice``
missing_slice_groups slice groups file missing                     ``groups of rpm_slice (build/power/fails/none.json)``
other_grade_slice    the grade's slice groups in the 1.125 GHz top ``were checked against build/signoff/rpm_slice_r17_1200/report.json``
no_slice_report      a configuration that names no slice report    ``which the configuration gives no report for``
==================== ============================================= =====================================================================

With ``POWER_MIN_ANNOTATED_PCT=10`` the case other_activity ran through and the target failed as it
should. That run also showed the total check on real activity: the top's activity on the slice
gave 55.521 mW against 51.534 mW, 7.7% over.

Not checked
-----------

* The units of unnamed cells follow the rule above and are not compared with a hierarchical
  netlist, which synthesis does not write.
* The four slice rows are equal by construction, since the sign-off counts every slice with
  ``u_slice0``'s activity.
* The switching of nets driven from ports, the clock root wire from ``core_clk`` among them,
  counts in no cell, in the sign-off as here.
* ``make power-groups-1.8`` has only run without release 1.8's folders, where each of its four
  levels fails on the missing DEF.
* The top's two sign-off reports carry verdict FAIL, because their faults check ended with an
  error. Their power checks passed, with release 1.7's figures.
