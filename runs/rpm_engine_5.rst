Top run e5: a denser M8 and M9 mesh
===================================

After run e4 the top's static drop stood at 2.68% on VDD (at the buffer regfile g_window[2]) and
2.36% on VSS (at u_slice1's supply pins), against the top's share of 1.8%. This run is the third
grid change and the first whole top sign-off with ``--record``.

Cause
-----

A run of the ir check with the slices drawing nothing (their own sign-off run was missing from
the build) still gave 2.15% on VDD at the regfiles, and the cells around the spine's centre stood
near 11 mV. So most of the drop came from the path from the bumps to the spine's centre, and
about 4 mV from the regfiles' own supply straps. In the e4 grid each net had 1.6 um straps every
8 um on both M8 and M9, which at 0.4 ohm a square is about 2 ohm a square a net in each
direction. At 265 mW for the engine (sign-off's power check, with 52.5 mW for each slice) each VDD bump
carries about 21 mA.

Fix
---

============================ ===================== =====================
Layer                        e4                    e5
============================ ===================== =====================
M9 straps, a net             1.6 um every 8 um     3.0 um every 8 um
M8 straps, a net             1.6 um every 8 um     2.0 um every 6 um
SRAM straps on M5            0.12 um, pair 2.16 um 0.312 um, pair 2.16 um
============================ ===================== =====================

2.0 um is the widest M8 wire that the technology allows, and M9 keeps 1.0 um of space to the
other net, which wide metal needs. The pads still cover two or three straps of their net, and the
bump stage wrote the new feed points (117 on VDD, 108 on VSS), which the sign-off configuration
now holds. ``make check-sources`` compares the two in CI.

The first trial changed M8 and M9 only (M9 3.0 um, M8 2.0 um at 8 um). With the slices' power it
gave 1.92% on VDD at the regfile, and VSS passed. The wider SRAM straps and M8 at 6 um then took
VDD under the share. Each trial was judged with ``signoff run --only ir`` on a layout rebuilt from
the grid stage.

Results
-------

=========================== ============ ============
Item                        e4           e5
=========================== ============ ============
IR drop VDD                 2.68%        1.52%
IR drop VSS                 2.36%        1.61%
IR per instance, worst      3.42%        2.49%
Setup, SS (ps)              +39.4        +47.1
Hold, FF (ps)               +4.3         +4.9
Global route overflow       18           22
Router violations           0            0
=========================== ============ ============

The e5 drop and timing come from its whole sign-off. The per-instance figure is 1.25 times the
top's drop at the instance's supply pins plus 1.25 times the slice's own drop (``make
engine-ir-instances``), u_slice1's VSS in both runs; for e4 the script read that run's ir check. The overflow is the global router's last
count before detailed routing, each edge one or two tracks over the adjusted capacity, with no
edge short of tracks.

The whole sign-off of this layout passed every check. Its report lines stand in
``rpm_engine_signoff.rst``.
