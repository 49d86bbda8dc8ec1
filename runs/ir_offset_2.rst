Static IR with the bumps offset, release 1.7
============================================

Release 1.7 lays out the top of both grades again with the rows on the north and south edges left
out, so the rows and followpins at those edges differ from releases 1.3 and 1.4. The M9 grid and
the bump array are the same. We ran the offset check of the record Static IR with the bumps offset
on release 1.7's tops at both grades with ``make check-ir-offset-1.7``. It runs the sign-off's power
and ir checks at zero offset, at the four corners of +-0.072 x +-0.096 um and with the released
configurations, followed by the per-instance drop at 1.25 times storm power and the strap count
under each pad.

How a release's top is set up
-----------------------------

From release 1.7 on, each top of a release is one line in ``flow/ir_offset.mk``, for example
``$(call ir_offset_release,1.7,r17,1200)``. The release and grade give every input, and the runs
of both grades go to ``build/ir_offset/r17``.

=========================== ============================================ ==================================================
Input                       1.125 GHz                                    1.2 GHz
=========================== ============================================ ==================================================
Final layout and bumps      ``build/release_1.7/rpm_engine``             ``build/release_1.7_1200/rpm_engine``
PDN database (bump stage)   ``build/release_1.7/flow/rpm_engine``        ``build/release_1.7_1200/flow/rpm_engine``
Layout settings             ``flow/rpm_engine_r17``                      ``flow/rpm_engine_r17_1200``
Slice sign-off run          ``build/signoff/rpm_slice_r17``              ``build/signoff/rpm_slice_r17_1200``
Top's whole sign-off run    ``build/signoff/rpm_engine_r17``             ``build/signoff/rpm_engine_r17_1200``
Released configuration      ``signoff/rpm_engine_r17.toml``              ``signoff/rpm_engine_r17_1200.toml``
Offset configuration        ``signoff/rpm_engine_r17_offset.toml``       ``signoff/rpm_engine_r17_1200_offset.toml``
=========================== ============================================ ==================================================

Release 1.8 follows the same names with ``r18`` and ``release_1.8`` (``make check-ir-offset-1.8``),
and its two offset configurations are already written. Releases 1.3 and 1.4 keep their own
targets and outputs.

The bump stage of a release runs bumps.tcl directly on the release's ``3_pdn.odb`` and has no rule
back to the release's layout, so a changed script or view can never start that layout again. At
zero offset it writes release 1.7's bump files byte for byte at both grades, and at each offset
corner it writes the same bump map as release 1.3 or 1.4 at that corner, because the M9 straps did
not move with the edge rows.

The summary now also reads the drop of the top's whole sign-off run at each grade (the
``signed_off`` row) and gives each corner's difference from it. The released corner must repeat
that drop within 0.0005%, so the offsets are compared against the figures that were signed off.
``make check-ir-offset-1.7-fails`` holds the failing cases of that comparison, a signed-off drop
0.01% away from the released run and a missing signed-off report, beside a case that passes.

Results
-------

From ``build/ir_offset/r17/summary.txt``. Limits are 1.8% a rail for the top, 3% a rail for each
instance at 1.25 times storm power, and two M9 straps of its net under every pad.

===== ========== ====== ====== ====== ====== ======= ======= ================= ====== ======= =======
Grade Corner     dx um  dy um  VDD %  VSS %  dVDD %  dVSS %  Instance %        Straps Run (s) Verdict
===== ========== ====== ====== ====== ====== ======= ======= ================= ====== ======= =======
1125  signed_off -      -      1.3750 1.5143 -       -       -                 -      -       PASS
1125  released   0      0      1.3750 1.5143 +0.0000 +0.0000 2.13 u_slice2 VSS 2      346     PASS
1125  zero       0      0      1.3750 1.5143 +0.0000 +0.0000 2.13 u_slice2 VSS 2      373     PASS
1125  sw         -0.072 -0.096 1.3751 1.5126 +0.0001 -0.0017 2.12 u_slice2 VSS 2      379     PASS
1125  nw         -0.072 +0.096 1.3753 1.5143 +0.0003 +0.0000 2.13 u_slice2 VSS 2      388     PASS
1125  se         +0.072 -0.096 1.3751 1.5126 +0.0001 -0.0017 2.12 u_slice2 VSS 2      390     PASS
1125  ne         +0.072 +0.096 1.3753 1.5143 +0.0003 +0.0000 2.13 u_slice2 VSS 2      382     PASS
1200  signed_off -      -      1.4714 1.6051 -       -       -                 -      -       PASS
1200  released   0      0      1.4714 1.6051 +0.0000 +0.0000 2.07 u_slice2 VSS 2      343     PASS
1200  zero       0      0      1.4714 1.6051 +0.0000 +0.0000 2.07 u_slice2 VSS 2      378     PASS
1200  sw         -0.072 -0.096 1.4716 1.6033 +0.0002 -0.0018 2.07 u_slice2 VSS 2      402     PASS
1200  nw         -0.072 +0.096 1.4717 1.6051 +0.0003 +0.0000 2.07 u_slice2 VSS 2      392     PASS
1200  se         +0.072 -0.096 1.4716 1.6033 +0.0002 -0.0018 2.07 u_slice2 VSS 2      379     PASS
1200  ne         +0.072 +0.096 1.4717 1.6051 +0.0003 +0.0000 2.07 u_slice2 VSS 2      384     PASS
===== ========== ====== ====== ====== ====== ======= ======= ================= ====== ======= =======

The released runs repeat the whole sign-off exactly, with 259.98 mW and 277.39 mW of which the
macros take 240.95 and 257.57 mW, and the zero corner gives the same figures. The offset moves the
top's drop by at most 0.0003% on VDD and 0.0018% on VSS, as it did in releases 1.3 and 1.4. A
shift in x only changes the VDD figure's fourth decimal, and a shift of 0.096 um down takes
0.0017% (1.125 GHz) and 0.0018% (1.2 GHz) off VSS. The worst points stay where sign-off found them,
u_desc_buffer.u_answer.u_macro on VDD and u_desc_buffer.g_window[1].u_rows.u_macro on VSS, at
9.62 to 9.63 and 10.6 mV (1.125 GHz) and 10.3 and 11.2 mV (1.2 GHz). Every pad keeps two or three
straps of its net.

Against releases 1.3 and 1.4 at zero offset, from the earlier record:

============================ ================= =================
Top drop at zero offset      VDD %             VSS %
============================ ================= =================
1.125 GHz, release 1.3       1.3840            1.5083
1.125 GHz, release 1.7       1.3750            1.5143
1.2 GHz, release 1.4         1.4750            1.6129
1.2 GHz, release 1.7         1.4714            1.6051
============================ ================= =================

Run time
--------

Each top run with ``--only power,ir -j 4`` took 343 to 402 s, two at a time. The whole target took
38 min 12 s for twelve runs on a shared machine, and the ten bump stages took 2.4 s together.
``make check-ir-offset-1.7-fails`` takes a few seconds.

Failing cases and open points
-----------------------------

``make check-ir-offset-1.7-fails`` passes, with the summary failing on a released drop 0.01% off
the signed-off one and on a missing signed-off report. Release 1.3's ``make check-ir-offset-fails``
still passes, run on copies of its bump maps. 

Release 1.8
-----------

``make check-ir-offset-1.8`` ran on release 1.8's top at both grades (runs e14 and e15, after their
whole sign-off runs) and passed. The released rerun repeats the whole sign-off's drop exactly, and
no corner moves a rail by more than 0.0019%:

=========== ======== ======== ======== ============ =============
Grade       Corner   VDD %    VSS %    Instance %   Run time
=========== ======== ======== ======== ============ =============
1.125 GHz   released 1.3786   1.5036   2.03         361 s
1.125 GHz   sw, se   1.3787   1.5017   2.03         348, 351 s
1.125 GHz   nw, ne   1.3789   1.5034   2.03         348, 346 s
1.2 GHz     released 1.4677   1.6031   2.14         354 s
1.2 GHz     sw, se   1.4680   1.6013   2.14         348, 365 s
1.2 GHz     nw, ne   1.4680   1.6031   2.14         345, 360 s
=========== ======== ======== ======== ============ =============

The worst instance at 1.25 times storm power is u_slice2 on VSS at every corner.

Not checked: the pads' own resistance, which sign-off leaves out as before.
