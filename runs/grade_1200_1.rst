Release 1.3 at 833 ps
=====================

Before laying anything out for the 1.2 GHz grade we timed release 1.3's routed layouts as they
stand, at both levels and flat, with the grade's functional constraints
(``constraints/rpm_slice_1200_func.sdc`` and ``constraints/rpm_engine_1200_func.sdc``: core_clk at
833 ps, scan ports at 250 ps, the top's one-period bounds at 833 ps, all else as at 889 ps). No cell,
wire or parasitic was changed.

The run is ``make grade-1200-measure`` (``flow/grade_1200/paths.tcl``). It reads the netlists and the
SS and FF parasitics of release 1.3's sign-off runs (``build/signoff/rpm_slice_spares`` and
``build/signoff/rpm_engine_spares``, from ``make signoff`` on the tree of 7a14d88), and the slice's
timing views of release 1.3 for the top alone. Each endpoint's worst path is sorted into a class by
its start and end: an SRAM launch, an SRAM capture, a pin of a slice instance at the top (or a path
that enters or leaves a slice in flat timing), a port, the pending table and way compare
(``u_table``, ``u_pending``), the register slave (``u_regs``), or else the unit that holds the
endpoint. Endpoints within 20 ps of failing count as near-critical. A second run with a 60 ps
window (``G12_NEAR=60``) gave the counts in brackets.

Calibration
-----------

The same script with release 1.3's own constraints gives the figures below. The top and flat timing
agree with sign-off and with the project's flat-timing check. The slice reads 7 ps worse than
sign-off on the same parasitics, on a different worst path (``epoch[1]`` rather than
``u_table.compare_stamp[1]``, into the same ``way_q`` registers), so the slice figures here are a
little pessimistic. Flat timing is checked with this timer, so the slice has to close by its
figures.

=============  ==================  ====================
level          this script, 889    sign-off, 889 (s7, e10)
=============  ==================  ====================
slice setup    +36.3 ps            +43.3 ps
top setup      +52.9 ps            +53.5 ps
flat setup     +36.4 ps            +36.4 ps (flat-timing)
slice hold FF  +9.3 ps             +9.8 ps
top hold FF    +6.3 ps             +6.4 ps
=============  ==================  ====================

Setup at SS, 833 ps
-------------------

=========================  ==========  ==========  =========  ==============  ================
level and class            WNS (ps)    TNS (ps)    failing    under 20 ps     under 60 ps
=========================  ==========  ==========  =========  ==============  ================
slice: table and pending   -19.7       -156.7      15         43              138
slice: credit decide       -3.2        -4.9        2          2               2
slice: SRAM read           +13.0       0           0          1               45
slice: SRAM write          +21.8       0           0          0               141
slice: ports               over 60     0           0          0               0
top: register counters     -3.1        -3.1        1          1               10
top: ports (rev_in_valid)  +5.5        0           0          2               10
top: slice pins to SRAM    +21.0       0           0          0               46
top: crossbar, other       over 60     0           0          0               0
flat: table and pending    -19.6       -626.3      60         172             552
flat: credit decide        -3.2        -19.5       8          8               8
flat: register counters    -3.1        -3.1        1          1               10
flat: ports                +8.1        0           0          2               9
flat: SRAM read            +13.1       0           0          4               180
flat: crossbar             over 60     0           0          0               0
=========================  ==========  ==========  =========  ==============  ================

The slice misses by 19.7 ps, not the 12 ps that subtraction from sign-off's +43.3 ps gives, for
the calibration's reason. Its failing paths run from the stamps (``epoch``,
``u_table.compare_stamp``) through the age compare of the pending table, a chain of three full
adders, to the way choice (``u_pending.g_entry[*].way_q``). They are one cone with 15 endpoints
in one slice and 60 in four, and the next 120 endpoints lie within 60 ps. The credit decision
(``lrn_key_q`` to ``u_credit.decide_q``) misses by 3.2 ps on 2 endpoints. At the top only the 32-bit
``u_regs.hit_count`` increment fails (-3.1 ps, one endpoint), with ``rev_in_valid`` into the main
clock gate of ``u_rev_in`` next at +5.5 ps. Every crossing between the top and a slice keeps more
than 60 ps, except those that end on the answer regfile's write data (+21.0 ps at the top). The
slice's port budget therefore leaves room, and the top's 400 ps side of each slice port can stay.

Hold
----

Hold does not depend on the period. The worst hold slacks are those of release 1.3: slice +22.3 ps
at SS and +9.3 ps at FF, top +23.6 and +6.3 ps, flat +23.6 and +3.3 ps (the answer regfile's write
address). No class fails, and the grade has to keep them so.

Plan of the closure
-------------------

The misses are a few picoseconds at the top and 20 ps on one cone in the slice, with about a
hundred endpoints close behind it, so we expect the layout to close them and no RTL change.

* Synthesis reads the grade's constraints. The compare cone was mapped for 889 ps, and at 833 ps
  the synthesizer has a reason to map it for delay (a faster adder and select structure for the
  age compare), which placement cannot do.
* Placement and the clock-tree stage repair setup against 833 ps with the same margins as release
  1.3, with timing-driven global placement kept. The SLVT share may grow (release 1.3 had 17.2% in
  the slice and 12.25% at the top, against 25%), so power recovery keeps its 10 ps margin.
* The clock skew bound (25 ps in the slice) and the tree settings stay. Useful skew on the
  ``way_q`` registers would be the next step if the cone still failed after routing.
* The routed ECO stage repairs what extraction takes back, as in release 1.3.
* Outline, pins, macro places and the bus stripes are release 1.3's. The slice's outline is fixed
  to 361 rows, the count that release 1.3's floorplan gave.

An RTL change would be made only for a class that the layout was seen not to close, as a patch
beside eco/learn_wait that keeps every outcome at the ports and registers. None is planned.

Not measured here: the shift mode, whose constraints are release 1.3's; the TT corner; and sign-off
itself, whose timing was not run on release 1.3 at 833 ps.
