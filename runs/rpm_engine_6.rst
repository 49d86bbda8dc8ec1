Top run e6: the new slice outline, the reverse buffer fix and hold padding at its cause
========================================================================================

Run e6 rebuilds the top from synthesis on the slice of run s5 (146.34 x 97.47 um) and on the RTL
with the reverse buffer's held-row read and the EPOCH_LENGTH clamp. It is the run that the
whole sign-off below judges.

Die and bumps
-------------

The die follows the slice: 2 x 146.34 um and a channel of 9.95 um (the east column snaps to the
slices' track grid) give 302.67 um. An 80 um spine gives 275.13 um of height. The bump stage then
put a sixth row of bumps at y = 275 um, on the die's edge, and sign-off's ir check stopped on feed
points that lay on no strap (``power.sources: ['M9', 33.3, 275.0] lies on no wire of VSS``). With
every pad inside the die, five rows (30 bumps) would have carried the engine's power, where 35
gave 1.61% of the top's 1.8% share in run e5. The spine therefore grows to 88.29 um so that the
sixth row's pads lie inside: the die is 302.67 x 283.23 um (85,725 um2, against the locked goal of
at most 89,900) with 36 bumps, 12 of them over the spine. The bump stage now requires each pad
wholly inside the die, and the IR feed points in the sign-off configuration are those that it
writes (``make check-sources``).

Pins and straps
---------------

The first global route on the new die ended with 156 top signal shapes on M6 over the slices,
which the floorplan check fails (the slices own M6, a third of it for the neighbouring engines'
bus). Each was a via stack from M7 down onto a slice pin. The top's M5 straps in the spine stood
on the M5 columns of those pins, so the router could not reach them on M5 from the spine. Each
slice keeps its port edge clear of pins around its own strap pairs (at x = 0.3 + 2.7k um in its
frame), and the top's strap offset now puts every top pair inside such a clear zone in both
columns (offsets of 0.15 to 0.26 um modulo 2.7, for the east column at 156.288 um), at 2.9 um.
That offset also keeps the channel's rows within 2 um of a via stack at both ends, where the first
choice (2.4 um) stopped the grid stage on a rail end 4.3 um from its last stack. Four shapes were
left, on the slices' clock pins, which stood at the middle of the edge on a top strap column. The
slice's clock pin now stands midway between two strap pairs, and no top shape is left on M6 over
a slice.

Hold buffers
------------

================ ========== ========== ==================================================
Cause            e5         e6         What changed
================ ========== ========== ==================================================
Scan links       2,768      81         chains stitched again along the tree's leaves
Register paths   1,466      759        delay cells, no padding for coupling after routing
Input ports      1,570      643        delay cells, the input banks one buffer earlier
Output ports     41         0
SRAM pins        972        625        delay cells
Partition pins   2          0
Total            6,819      2,108      69% fewer
================ ========== ========== ==================================================

The counts come from ``make hold-causes`` on both final databases (run e5's from the clean
build of ``runs/release_2.rst``). The top's own cells in e5 were counted as 6,793 in the review;
the script counts every cell named by hold repair, including 26 on the chains' ends.

* The clock tree stage stitches the top's flops again in the order of the tree's leaves, with
  each chain keeping its count of top flops and its slice chains. 300 of the 6,670 flops now
  follow a flop on another leaf.
* The delay cells HB1xp67 to HB4xp67 are taken back from the platform's ban on "xp" cells. One
  stands in for two or three buffers, and they routed without a violation.
* The forward and reverse inputs land on the banks of u_fwd_in and u_rev_in, whose hold needs
  about 50 ps of padding a bit (the budget's minimum of 0 at the mean arrival, with 5% derates on
  the whole latency) while their setup has over 400 ps to spare. Their clock gates now hang one
  buffer further up the tree. Two buffers further up moved the padding to the paths after the
  banks and gave more buffers in all (2,941 at the clock tree, against 2,472 with one).
* After routing, the repair padded every end that met hold narrowly "for coupling and
  variation" (532 to 615 buffers at the ECO, and about 570 at global route, for 6 to 13 ends
  that missed). The ECO round also chose the input budgets' reference pin before the extracted
  wires were read, so that it saw +2.8 ps where the routed report showed -1.5 ps. The ECO now
  chooses the reference pin again on the extracted arrivals, and both repairs mend real misses
  only (a margin of -0.1 ps, which the tool takes as no padding).

The input ports and SRAM pins keep most of what is left. Their causes are the port budgets and
derates, which stay as the specification gives them, and the SRAMs' own 50 ps of hold.

Violations met on the way
-------------------------

================================= ================= ================= ===========================
Class                             Before            After             Fix at its cause
================================= ================= ================= ===========================
Rail ends in the channel          4.33 um           2.72 um           M5 strap offset
Top M6 over a slice               156 shapes        0                 strap offset, clock pin
Slice SLVT share                  30.6 to 39%       17.5%             power recovery after hold
Slice scan_out meets logic        3 ports           0                 buffer at each scan_out
Bumps off the die                 6 feed points     0                 pads inside, spine 88.29
Routed hold, func FF (flow)       -1.5 ps           +2.9 ps           reference pin after SPEF
Top hold buffers over half        3,470             2,108             no coupling padding
================================= ================= ================= ===========================

Results
-------

================================ ================ ================
Figure                           e5               e6
================================ ================ ================
Die                              330.64 x 271.89  302.67 x 283.23
Spine                            80.19 um         88.29 um
Bumps                            35               36
Hold buffers                     6,819            2,108
Top cells, no fill               34,645           29,848
WNS, SS (sign-off)               +47.1 ps         +39.6 ps
Worst hold, FF (sign-off)        +4.9 ps          +3.0 ps
Static drop VDD / VSS            1.52 / 1.61%     1.38 / 1.51%
Worst instance at 1.25 x storm   2.49%            2.16%
Power at the workload            265.1 mW         259.5 mW
WNS, SS (flow, routed)           n/a              +35.6 ps
Worst hold, FF (flow, routed)    n/a              +2.9 ps
Global route overflow            22               5
Router violations                0                0
================================ ================ ================

The top's own cells other than fill are 22,406 of logic, 392 clock buffers, 2,108 hold buffers,
4,933 taps, and the five SRAMs beside the four slices (29,848 with the slices as four).

Sign-off
--------

The whole sign-off of e6, run at commit 34cc0fd with ``--record``, passed with 31 checks passed,
among them ir, drc, levels (the slice run s5 on the same files), rebuilt (the released views) and
faults (ten of ten). Its own extraction gives +39.6 ps of setup slack at SS and +3.0 ps of hold at
FF. The static drop at the workload's 259.5 mW is 1.38% on VDD, at the answer regfile, and 1.51%
on VSS, at the window regfile g_window[1], against the top's 1.8%. Excerpts are in
``rpm_engine_signoff.rst``.

The project's own checks pass on the same layout. Flat timing across both levels on sign-off's
extraction gives func SS +35.8 ps with hold +20.5 ps at SS and +4.9 ps at FF, and shift meets.
The per-instance drop at 1.25 times storm power is worst at u_slice2's VSS, 2.16% of the 3%:

============ ======== ========
Instance     VDD (%)  VSS (%)
============ ======== ========
u_slice0     1.81     2.04
u_slice1     1.92     1.89
u_slice2     1.87     2.16
u_slice3     2.08     1.99
============ ======== ========
