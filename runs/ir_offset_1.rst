Static IR with the bumps offset
===============================

The chip places each engine's origin on its placement grid of 0.144 x 0.192 um, at the grid point
nearest the bump array, so in the engine's frame the bumps stand at (25 + 50i + dx, 25 + 50j + dy)
um with dx up to 0.072 um and dy up to 0.096 um either way. We ran the sign-off's power and ir
checks of the top at both grades with the bump sources moved to the four corners of that range,
with ``make check-ir-offset`` in the release run of commit 543b5e8 (record Placement grid, section Release run). The bump stage takes the
offset (``BUMP_OFFSET_X``, ``BUMP_OFFSET_Y`` and ``BUMP_OUT``), and at zero offset it writes the
released bump files of both grades byte for byte. The offset corners run
``signoff/rpm_engine_offset.toml`` (release 1.3, 1.125 GHz) and
``signoff/rpm_engine_1200_offset.toml`` (release 1.4, 1.2 GHz), which include the offset stage's
sources. Each run is followed by the per-instance drop at 1.25 times storm power
(``scripts/ir_instances.py``), and the strap count comes from the offset bump map.

Results
-------

From ``build/ir_offset/summary.txt``. Limits are 1.8% a rail for the top, 3% a rail for each
instance at 1.25 times storm power, and two M9 straps of its net under every pad.

===== ======== ====== ====== ====== ====== ================== ====== ======= =======
Grade Corner   dx um  dy um  VDD %  VSS %  Instance %         Straps Run (s) Verdict
===== ======== ====== ====== ====== ====== ================== ====== ======= =======
1125  released 0      0      1.3840 1.5083 2.16 u_slice2 VSS  2      399     PASS
1125  zero     0      0      1.3840 1.5083 2.16 u_slice2 VSS  2      283     PASS
1125  sw       -0.072 -0.096 1.3841 1.5066 2.16 u_slice2 VSS  2      281     PASS
1125  nw       -0.072 +0.096 1.3843 1.5083 2.16 u_slice2 VSS  2      293     PASS
1125  se       +0.072 -0.096 1.3841 1.5066 2.16 u_slice2 VSS  2      295     PASS
1125  ne       +0.072 +0.096 1.3843 1.5083 2.16 u_slice2 VSS  2      333     PASS
1200  released 0      0      1.4750 1.6129 2.05 u_slice2 VSS  2      396     PASS
1200  zero     0      0      1.4750 1.6129 2.05 u_slice2 VSS  2      322     PASS
1200  sw       -0.072 -0.096 1.4753 1.6110 2.05 u_slice2 VSS  2      349     PASS
1200  nw       -0.072 +0.096 1.4754 1.6129 2.05 u_slice2 VSS  2      342     PASS
1200  se       +0.072 -0.096 1.4753 1.6110 2.05 u_slice2 VSS  2      295     PASS
1200  ne       +0.072 +0.096 1.4754 1.6129 2.05 u_slice2 VSS  2      295     PASS
===== ======== ====== ====== ====== ====== ================== ====== ======= =======

The zero corner gives the released figures exactly: 259.9 mW, 1.384% and 1.508% for release 1.3
(run e10) with 2.16% at u_slice2's VSS, and 277.5 mW, 1.48% and 1.61% for the grade (run e11) with
2.05%. The offset moves the top's drop by less than 0.002% of the supply at any corner. A shift
in x changes nothing but the VDD figure's fourth decimal, since the feed points stay at the
strap centres, and a shift of 0.096 um down takes 0.0017% off VSS. Every pad keeps the straps
that it has at zero offset (two or three of its net, 81 in all) and all three feed points on
each strap, 117 on VDD and 118 on VSS. The straps under a pad overlap it by 1.13 um or more at
every corner, and the nearest strap of its net beside a pad stays 0.128 um clear of it (dx =
-0.072 um), so no pad gains or loses a strap. The north row keeps 0.134 um of its 0.23 um margin
at dy = +0.096 um. Note that nine straps, at every corner as at zero offset, lie under a pad with
one edge only and are fed at their centre, up to 0.37 um outside the pad.

The released rows
-----------------

The released configurations count each slice at the power of its own whole sign-off run. In the
working build the slice reports came first from runs with ``--only power,ir``, and the released
rows then found 53.7 and 56.9 mW in place of 259.9 and 277.5 mW. The offset configurations take
``power.macro_mw.rpm_slice`` from the slice report's own ``power_mw``
(``build/ir_offset/slice_power_GRADE.toml``), and the summary fails a run whose macro power leaves
out four times the slice's own. ``make release-1.6`` signs off both slices whole first, and in its
run the released rows equal the zero rows. The released rows' run times are the release run's, the others the working build's, whose figures the release run gave the same.

Run time and failing cases
--------------------------

One top run with ``--only power,ir -j 4`` took 319 s alone (power 98 s, ir the rest), and 264 to
349 s two at a time. The whole target took 31 minutes for twelve runs, and 76 s once they were up
to date. ``make check-ir-offset-fails`` passes, with the summary failing on a pad over one strap,
a map without the north row, a bump 0.1 um off its offset, a zero-offset map unlike the released
one, a report without the VSS drop, a drop of 1.92%, an instance at 3.05% and a top without the
slices' power.

Not checked: the drop with the released configurations on whole slice runs, and the pads' own
resistance, which sign-off leaves out as before.
