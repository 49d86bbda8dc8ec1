Spare cells of release 1.3: runs s7 and e10
===========================================

Release 1.3 puts spare cells into the fill of both routed databases of release 1.2, so that a
later change of a count, a state or a compare can be made in metal only. The slice's spare stage
(``flow/rpm_slice/spares.tcl``) works on the routed slice of run s6 and gives run s7. The top's
(``flow/rpm_engine/spares.tcl``) works on the routed top of run e9, reads the views of s7 and gives
run e10, whose views stage also opens the abstract on the bus stripes (``bus_tracks_1.rst``). Both
stages share the procedures of ``flow/spares.tcl``, and the mix and its reasons are given in the
specification, section Release 1.3. Every figure below comes from ``make spares`` and the whole
sign-off runs with ``--record`` on the tree of commit 7a14d88, at four threads for the flow and
eight for the sign-off command.

Where the spares went
---------------------

Each cluster holds a DFFHQNx1 with its clock and data tied low, XOR2x1, XNOR2x1, AOI22x1,
OAI22x1, AO22x1, NAND2x1, NOR2x1 and two INVx2, with two TIELOx1 that tie every input. The
cluster centres come from Lloyd's iterations over the row area, and each cell takes the nearest
free run of fill. The positions of the first tie cell of each cluster (um, lower left):

.. code-block:: text

   slice, 20 clusters (front strip 7, ch0 4, ch1 5, ch2 4)
   (8.910, 4.860) (20.898, 22.680) (20.898, 45.090) (20.898, 66.960) (20.736, 86.940)
   (30.888, 6.750) (53.028, 4.860) (72.900, 24.840) (72.846, 40.770) (72.900, 58.860)
   (72.954, 75.060) (72.954, 90.720) (74.898, 6.750) (96.876, 4.860) (118.908, 7.020)
   (122.904, 46.710) (122.904, 66.960) (122.904, 86.940) (124.902, 24.840) (136.890, 4.860)

   top, 32 clusters over the spine, y 97.470 to 185.760
   (4.914, 140.400) (11.124, 172.260) (12.906, 108.270) (36.882, 172.260) (42.876, 142.290)
   (46.872, 112.590) (64.908, 172.260) (66.906, 136.350) (80.892, 110.430) (86.886, 156.330)
   (94.878, 132.300) (100.872, 174.420) (116.910, 112.320) (118.908, 150.390) (134.892, 172.260)
   (146.880, 112.050) (150.876, 148.230) (168.912, 172.260) (172.908, 112.320) (184.896, 150.390)
   (198.882, 116.100) (204.876, 172.260) (212.868, 144.450) (226.908, 112.320) (236.898, 170.370)
   (238.896, 138.240) (256.878, 114.210) (262.872, 146.340) (266.868, 174.420) (286.902, 110.430)
   (286.902, 136.350) (290.898, 168.210)

The layout pictures of both levels (``rpm_slice_layout.png``, ``rpm_engine_layout.png``) mark
each cluster with an S. The top's clusters are spread over the whole spine by area, so the
eastern quarter, which holds few of the top's cells, has seven clusters of its own.

=============================== ============== ==============
Count                           Slice (s7)     Top (e10)
=============================== ============== ==============
Spare cells                     200            320
Tie cells                       40             64
Share of the level's logic      1.42% of 14,122 1.43% of 22,342
Fill cells taken                1,037          356
Fill cells put back             67             615
Tie nets                        40             64
Other nets with changed wires   41             22
=============================== ============== ==============

``make check-spares`` holds every spare input to a tie cell of its own cluster, every output open
and the same mix in every cluster, on both levels:

.. code-block:: text

   check_spares: 200 spares and 40 tie cells in 20 clusters of build/eco/spares/rpm_slice/final.def
   check_spares: 1.42% of 14122 logic cells
   check_spares: PASS
   check_spares: 320 spares and 64 tie cells in 32 clusters of build/eco/spares/rpm_engine/final.def
   check_spares: 1.43% of 22342 logic cells
   check_spares: PASS

Touched nets
------------

The router routed the new tie nets and, to make room for them, moved wires of 41 nets in the
slice and 22 in the top. Counted as changed route segments against the DEF of release 1.2:

=============== ===================== ===================== =====================
Layer           Slice, tie nets       Slice, other nets     Top, other nets
=============== ===================== ===================== =====================
M1              489                   11                    2
M2              963                   244                   134
M3              294                   177                   87
M4              10                    41                    23
M5              0                     3                     1
M6 and above    0                     0                     0
=============== ===================== ===================== =====================

The three M5 segments of the slice and the one of the top are M4 to M5 vias of moved nets, so
the frozen tables keep the layers from V5 up and leave M1 to M5 out. The detailed router ended
with 0 violations at both levels.

Frozen figures
--------------

Each configuration holds its level to the DEF of release 1.2, with the spare and tie cells
(spare_*) under except:

================ ============================ ============================
Figure           s7 (rpm_slice_spares)        e10 (rpm_engine_spares)
================ ============================ ============================
cells_added      240                          384
cells_removed    0                            0
cells_resized    0                            0
cells_moved      0                            0
nets_rerouted    81                           86
================ ============================ ============================

Ports, netlist, logic, pins, pin order, outline, clock tree and placement pass, and so do V5 to
V9, M6 to M9 and Pad. The netlist item lets the 240 and 384 new cells pass, logic and clock tree
the 20 and 32 flops with a tied clock. The fill under the spares is not counted as removed.

Timing, power and drop
----------------------

=================================== ============== ============== ============== ==============
Figure                              s6             s7             e9             e10
=================================== ============== ============== ============== ==============
Setup at SS (ps), sign-off          +43.3          +43.3          +53.5          +53.5
Hold at FF (ps), sign-off           +9.5           +9.8           +6.4           +6.4
Power (mW)                          51.54          51.54          259.9          259.9
Static drop, worst rail             0.44%          0.44%          1.51%          1.51%
Standard-cell area (um2)            2,375          2,404          4,000          4,046
=================================== ============== ============== ============== ==============

The slice's hold rose by 0.3 ps on a path whose wires the router moved. The own checks on the
layouts of release 1.3 give the figures of release 1.2: flat timing func SS +36.4 ps with hold
+23.6 ps at SS and +3.3 ps at FF, per-instance drop at 1.25 times storm power worst 2.16%
(u_slice2, VSS), 1,258 and 2,687 hold buffers, slice utilization 53.8% (53.1% before), SLVT
17.2% in the slice and 12.25% over the engine, scan shift through every chain, reset X and the
hand-off SDC files within 0.5 ps of the sign-off SDC.

Sign-off
--------

.. code-block:: text

   signoff run signoff/rpm_slice_spares.toml -j 8 --record
   PASS  frozen       19 of 19 items passed, 50 s
           note: netlist: frozen.except allows 240 changes
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  slack        36 of 36 items passed, 50 s
   PASS  ir           2 of 2 items passed, 244 s
   PASS  faults       7 of 7 items passed, 77 s
   SIGNOFF PASS rpm_slice_spares: 30 passed; not applicable: antenna, rebuilt, levels, record

   signoff run signoff/rpm_engine_spares.toml -j 8 --record
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  frozen       19 of 19 items passed, 87 s
           note: netlist: frozen.except allows 384 changes
   PASS  equiv        6 of 6 items passed, 59 s
   PASS  slack        42 of 42 items passed, 104 s
   PASS  ir           2 of 2 items passed, 319 s
   PASS  drc          3 of 3 items passed, 832 s
   PASS  faults       7 of 7 items passed, 72 s
   SIGNOFF PASS rpm_engine_spares: 32 passed; not applicable: antenna, record

The slice's faults include spares_open_input, a spare stage that leaves input B of the first
cluster's XOR2 unconnected, which ``make check-spares-slice`` catches ("FAIL 1 spare inputs not
tied in their cluster, such as spare_c00_xor2/B"). ``make check-spares-fails`` shows the same
on a cut copy of the DEF, and the floorplan check failing on a spare flop whose clock is cut,
since it passes a flop outside the scan chains only when its clock is tied. The top's faults
include the two bus faults of the floorplan check, on the layout of release 1.3.

Not run
-------

No later change was tried on the spares, so their use rests on the mix and the places above. The
top's equivalence with its spares was proved only by the sign-off's equiv and rtl checks, not by
a separate run of the flow's equivalence proof, which the slice had.
