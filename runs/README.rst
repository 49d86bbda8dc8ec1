Runs
====

Each run that decided something has a record beside this file. Timing is at SS with ideal clocks
until the clock tree is built. After routing it is on extracted wires, setup at SS and hold at FF.
Overflow counts the gcell edges over the global router's adjusted capacity, and DRC the detailed
router's violations. For the slice, area is the standard-cell area without fill, taps included,
beside 8,427 um2 of macros.

===== ======== ============= ========= ======== ========= ======== ===== ==========
Run   Commit   Stage reached WNS (ps)  TNS (ps) Hold (ps) Overflow DRC   Area (um2)
===== ======== ============= ========= ======== ========= ======== ===== ==========
s1    c78e454  placement     +53.2     0        -8.4      n/a      n/a   1,390 (1)
s2    c78e454  placement     +79.0     0        -8.4      n/a      n/a   2,290
s3a   (4)      global route  +28.5     0        +11.0     770      n/a   2,683
s3    21cfc6f  route         +46.5     0        +7.7      14 (5)   0     2,718
s4    64f10de  route, ECO    +35.8     0        +10.2     14 (5)   0     2,772
e1    06a317a  global route  +143.9    0        n/a       67       n/a   3,830 (2)
e2    (3)      clock tree    +23.6     0        +9.3      9        n/a   n/a
e3    (6)      route         +32.7     0        +5.1      11 (7)   0     4,546 (2)
e4    (8)      route, ECO    +39.4     0        +4.3      18       0     n/a
e5    (9)      route, ECO    +47.1     0        +4.9      22       0     4,379 (2)
s5    0f6d94b  route         +43.3     0        +9.5      73 (10)  0     2,375
e6    34cc0fd  route         +39.6     0        +3.0      5        0     3,952 (2)
e7    fa94b89  route         +53.5     0        +5.8      4        0     4,039 (2)
e8    200e4b7  route         +53.5     0        +6.4      5        0     4,000 (2)
s6    (11)     ECO of s5     +43.3     0        +9.5      n/a      0     2,375
e9    (11)     e8, s6 views  +53.5     0        +6.4      n/a      0     4,000 (2)
s7    7a14d88  spares on s6  +43.3     0        +9.8      n/a      0     2,404
e10   7a14d88  spares on e9  +53.5     0        +6.4      n/a      0     4,046 (2)
s8    c60635e  833 ps, ECO   +25.3     0        +8.7      n/a      0     2,437
e11   c60635e  833 ps, ECO   +22.3     0        +2.4      n/a      0     4,069 (2)
s9    46ca54b  route, ECO    +44.3     0        +9.7      n/a      0     2,399
e12   46ca54b  route, ECO    +74.5     0        +3.1      n/a      0     4,143 (2)
s10   46ca54b  833 ps, ECO   +34.7     0        +8.8      n/a      0     2,444
e13   46ca54b  833 ps, ECO   +30.6     0        +4.7      n/a      0     4,106 (2)
s11   4f321fe  route, ECO    +50.5     0        +8.5      n/a      0     2,373
e14   4f321fe  route, ECO    +41.3     0        +6.0      n/a      0     4,022 (2)
s12   4f321fe  833 ps, ECO   +22.2     0        +9.5      n/a      0     2,395
e15   4f321fe  833 ps, ECO   +35.5     0        +3.0      n/a      0     3,993 (2)
s13   3054de2  route, ECO    +50.5     0        +8.5      n/a      0     2,373
e16   3054de2  route, ECO    +44.5     0        +6.1      n/a      0     4,009 (2)
s14   3054de2  833 ps, ECO   +22.2     0        +9.5      n/a      0     2,395
e17   3054de2  833 ps, ECO   +43.4     0        +3.7      n/a      0     4,117 (2)
e18   6dc1ac5  833 ps, ECO   +43.4     0        +3.7      n/a      0     4,117 (2)
===== ======== ============= ========= ======== ========= ======== ===== ==========

Runs s1 and s2 are recorded in ``rpm_slice_s1.rst``.

(1) Synthesized area. The placed area of s1 was not kept.

The top's run e1 is recorded in ``rpm_engine_1.rst``.

(2) The top's own cells, beside its five SRAMs and four slices.

The top's run e2 is recorded in ``rpm_engine_2.rst``. Its overflow is from the global route
before the tree.

(3) The commit that adds ``rpm_engine_2.rst``.

Runs s3a and s3 are recorded in ``rpm_slice_s3.rst``, and s4 in ``rpm_slice_s4.rst``.

(4) The trial outline with 14.2 um key channels and a 16 um ch1, which was not committed.

(5) One track over the adjusted capacity at each, at the macros' pin edges, with free tracks left.

The top's run e3 is recorded in ``rpm_engine_3.rst``.

(6) The commit that adds ``rpm_engine_3.rst``.

(7) One track over the adjusted capacity at each, at global route on the tree's database, with free
tracks left.

The top's run e4 is recorded in ``rpm_engine_4.rst``.

(8) The commit that adds ``rpm_engine_4.rst``.

The top's run e5 is recorded in ``rpm_engine_5.rst``, and its whole sign-off in
``rpm_engine_signoff.rst``. Its WNS and hold come from that sign-off.

(9) The commit that adds ``rpm_engine_5.rst``.

Run s5, on the outline of about 2:3, is recorded in ``rpm_slice_s5.rst`` and its whole sign-off in
``rpm_slice_signoff.rst``; its WNS and hold come from that sign-off. The top's run e6 on it is
recorded in ``rpm_engine_6.rst`` and its whole sign-off in ``rpm_engine_signoff.rst``.

(10) At global route before repair, one track over at each, with free tracks left.

Runs e7 and e8, with the bus stripes open from edge to edge, are recorded in
``rpm_engine_7.rst``, and the whole sign-off of e8 in ``rpm_engine_signoff.rst``. Their WNS and
hold come from their whole sign-off runs. e8 is the layout of release 1.1.

Runs s6 and e9 are the ECO of release 1.2 (lrn_wait at 8), recorded in ``learn_wait_1.rst``. s6
rewires the routed slice of s5 in metal only, and e9 is the routed top of e8 with s6's views and
layout in its four places. Their WNS and hold come from their whole sign-off runs and equal those
of s5 and e8.

(11) Commit 35389b4 holds the configurations and the ``--record`` rows of these runs. Their
layouts were built by the rules of commits 149b64f and 68fbe90, which later commits leave as they
are.

The bus stripes' openings in the engine's abstract, measured against the real M6 shapes of runs
e9 and s6 and opened out to them, are recorded in ``bus_tracks_1.rst``. No layout changed.

Runs s7 and e10 are release 1.3, recorded in ``spares_1.rst``: the spare cells placed in the fill
of s6 and e9 with every other cell in place, the tie nets routed, and the top's abstract opened
on the bus stripes. Their WNS and hold come from their whole sign-off runs.

Runs s8 and e11 are the 1.2 GHz grade of release 1.4, both levels laid out again from synthesis at
833 ps, recorded in ``grade_1200_2.rst`` with the attempts that led to them. Their WNS and hold
come from their whole sign-off runs. The slack of release 1.3's layouts at 833 ps by class of path,
measured before any of it, is in ``grade_1200_1.rst``, and the grade's testbench cases in
``grade_1200_3.rst``.

Release 1.5 routes the released abstracts of releases 1.3 and 1.4 over with the router, in a
fixture of three engines placed by the bump rule (``make check-abstract-route``): runs r13_32,
r14_32, r13_34, r14_34, r12_34 and closed, with the attempts that shaped the fixture, are recorded
in ``abstract_route_1.rst``, with its pictures ``abstract_route_layout.png`` and
``abstract_route_gap.png``. No layout of the engine changed.

Release 1.6 places the engine on a placement grid of 0.144 x 0.192 um and routes release 1.6's
abstracts on it, with every signal pin of the four edges (``make check-abstract-route``, runs
r13_32 to r14_rel), in ``placement_grid_1.rst`` with its picture ``placement_grid_north.png``;
the pictures of ``abstract_route_1.rst`` were drawn again from release 1.6's r13_32. The static
drop of the top at both grades with the bumps offset by up to half a step of that grid (``make
check-ir-offset``) is recorded in ``ir_offset_1.rst``. No layout changed.

Runs s9 and e12 (1.125 GHz) and s10 and e13 (the 1.2 GHz grade) are release 1.7: both levels laid
out again from synthesis with the rows on the north and south edges left out, so that every shape of
their GDS lies inside the outline, recorded in ``outline_1.rst`` with the pictures
``rpm_slice_r17_layout.png``, ``rpm_engine_r17_layout.png`` and the grade's. Their WNS and hold come
from their whole sign-off runs.

Runs s11 and e14 (1.125 GHz) and s12 and e15 (1.2 GHz) are release 1.8: both levels laid out again
with minimum budgets at the slice's ports, recorded in ``hold_budget_1.rst`` with the pictures
``rpm_slice_r18_layout.png``, ``rpm_engine_r18_layout.png`` and the grade's. The top's spare
clusters of release 1.8 are tried in ``spares_2.rst``, the storm power by group and unit is in
``power_groups_1.rst``, and the drop with the bumps offset on releases 1.7 and 1.8 in
``ir_offset_2.rst``.

Runs s13 and e16 (1.125 GHz) and s14 and e18 (1.2 GHz) are release 1.9: the top laid out again with
the AHB-Lite slave mended at the edges of the fabric reset, on release 1.8's slices, which come out
byte for byte as before. e17 is the 1.2 GHz top before the delay cells that flat timing asked for.
They are recorded in ``ahb_reset_1.rst`` with the pictures
``rpm_engine_r19_layout.png`` and ``rpm_engine_r19_1200_layout.png``.

``signoff.csv`` is written by the sign-off command's ``--record`` option: the slice's rows by the
whole run of s5, the top's by the whole run of e8, and the rows of the two ECO configurations
(rpm_slice_learn_wait, rpm_engine_learn_wait) by the whole runs of s6 and e9, and those of
release 1.3 (rpm_slice_spares, rpm_engine_spares) by the whole runs of s7 and e10, and those of
the grade (rpm_slice_1200, rpm_engine_1200) by the whole runs of s8 and e11, and those of release
1.7 (rpm_slice_r17, rpm_engine_r17, rpm_slice_r17_1200, rpm_engine_r17_1200) by the whole runs of
s9, e12, s10 and e13, and those of release 1.8 (rpm_slice_r18, rpm_engine_r18, rpm_slice_r18_1200,
rpm_engine_r18_1200) by the whole runs of s11, e14, s12 and e15, and those of release 1.9
(rpm_slice_r19, rpm_engine_r19, rpm_slice_r19_1200, rpm_engine_r19_1200) by the whole runs of s13,
e16, s14 and e18.

``make signoff`` on a clean checkout is recorded in ``release_1.rst`` and ``release_2.rst``, and
``make release`` in ``release_3.rst`` (release 1.0), ``release_4.rst`` (release 1.1) and
``release_5.rst`` (release 1.2) and ``release_6.rst`` (release 1.3), and ``make release-1200``
in ``release_7.rst`` (release 1.4).
