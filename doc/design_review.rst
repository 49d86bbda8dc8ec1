Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the
plan. They worked concrete cases through it, recomputed its budgets and reported only faults they
could show with a failing case. A second reading of the plan added six more cases. Every fix
below is in the specification, and no requirement was eased. Bench runs are named test=NAME, the
Murphi models rpm_messages and rpm_slice_pipe (with the variants that turn a fix off), and runs of
the layout flow by their names in the table of runs. The last column gives the state of each
finding on the design as it stands. Every bench run named here passes on the RTL as committed, in
Verilator and in the four-state simulator.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 24 16 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The first two packets of a new flow reach a slice back to back with two ways free. The
       second reads the set before the first writes, takes the other way, and the key ends up in
       two ways.
     - serious
     - A learn whose key is pending joins that entry, so a key has one entry and one way.
     - rpm_slice_pipe, test=learn_order
     - fixed in the RTL (join in the pending table), run passes
   * - R2
     - With rev_out_ready low for 10 to 40 cycles, responses keep arriving at fixed latency with
       nowhere to go, and vrf and status have no storage.
     - serious
     - A 64-row buffer holds bytes 0 to 23 and the binding, with vrf, hit and status in flops
       beside it. Rows leave in order and rev_in_ready falls only when all are in use.
     - test=backpressure, test=latency
     - fixed in the RTL, runs pass, at most 67 held since A1 below, L = 10
   * - R3
     - A return flow that hashes to one slice at full rate takes every macro cycle, so that
       slice's credits run out and F4 stops the forward path for all slices.
     - serious
     - lrn_wait after 16 cycles of waiting, and the top holds back one lookup for that slice.
       Since the ECO of release 1.2 the slice raises it after 8 (B4 below).
     - rpm_messages (messages_no_lrn_wait), test=hot_slice, test=pending_full
     - fixed in the RTL, runs pass
   * - R4
     - A core reset during a register access leaves HREADYOUT low for the whole reset, and a
       late acknowledge can return cleared data as OKAY.
     - serious
     - Core ready crosses into fab_clk and turns every access into ERROR while low. The
       core's read-data flops have no reset.
     - test=core_reset
     - fixed in the RTL, run passes
   * - R5
     - A 48 um spine leaves 6 um of M4 beside the chain map for about 700 port wires.
     - serious
     - The spine is about 80 um with the five macros in one row along its south edge.
     - run e1
     - handled by the plan, confirmed at the first global route (spine 80.2 um)
   * - R6
     - At 154 x 103 um the front strip is 17 um and would be 109% full while the channels stay
       nearly empty.
     - serious
     - Channels of unequal width (8, 24 and 8 um) with the pending table in the middle one, and
       an outline of about 160 x 105 um at 54%.
     - runs s1 and s2, floorplan check in CI
     - handled by the plan. The outline was resized at RTL freeze to 160.33 x 95.85 um, 55.4% full in run s4
   * - R7
     - One reserved M6 band over the macros' upper third allows no M6 strap or M7 via there,
       which gives about 2.8% of drop in that band alone.
     - serious
     - The reserved third of M6 is interleaved stripes over the whole height, symmetric about
       the mid-line.
     - trial IR of run e1, IR per instance at 1.25 times storm power, reserved stripe check
     - handled by the plan. Trial IR (estimate) under 2.2% per instance, sign-off IR not run
   * - R8
     - Ports read at 4 x IHL for every protocol make ICMP replies and non-first fragments miss.
     - minor
     - Ports only for TCP, UDP and SCTP at fragment offset 0, on both sides. IHL above 7 is not
       looked up.
     - test=headers
     - fixed in the RTL, run passes
   * - R9
     - MD type 2 headers longer than 32 bytes are refused.
     - minor
     - Length 2 to 63 is stripped and learned, and 32 bytes or more leave a zero window.
     - test=headers
     - fixed in the RTL, run passes
   * - R10
     - The 7-bit stamp wraps, so a dead binding looks new.
     - minor
     - An ager clears entries older than 64 epochs in free cycles.
     - rpm_slice_pipe, test=aging
     - fixed in the RTL, run passes. EPOCH_LENGTH must be 32 or more, which the register
       enforces since A11 below
   * - R11
     - A stalled F3 takes its binding from the chain map's output, which a register access
       changes.
     - minor
     - A binding register at F3.
     - test=chain_map
     - fixed in the RTL (binding hold register at F2 and F3), run passes
   * - R12
     - The power density is about 2.0 W/mm2, not 1.9, and the top's IR share is unproved.
     - minor
     - Figures corrected, and a trial static IR with the real bumps at the first placed top.
     - trial IR of run e1, sign-off IR of run e5
     - fixed. Sign-off's power at the workload is about 2.9 W/mm2, and the denser top grid of run e5 drops 1.52% (VDD) and 1.61% (VSS) against the top's 1.8%
   * - R13
     - The chain map keeps its power-up contents, so random or all-ones entries look mapped.
     - minor
     - SI 0 is written into all 256 entries during the table clear.
     - test=core_reset, test=chain_map, netlist runs from random and all-ones starts
     - fixed in the RTL, runs pass. Sign-off's gatesim runs every bench run on both levels' netlists from three random starts and from all ones, memories included
   * - R14
     - 32-bit writes tear a 64-bit chain map entry that traffic is using.
     - minor
     - The low word is held and all 64 bits are committed with the high word.
     - test=chain_map
     - fixed in the RTL, run passes
   * - R15
     - Shifting zeros through the slice's port reset register resets the slice.
     - minor
     - test_mode is ORed into the reset after that register.
     - scan shift simulation through every chain
     - in the RTL (core_rst_q OR test_mode). The first scan and reset run shifts every chain of
       both levels through, the slice's port reset register included
   * - R16
     - Unmapping a chain does not reach flows learned before.
     - minor
     - A descriptor whose entry has SI 0 sends an invalidate in place of a learn.
     - test=chain_map
     - fixed in the RTL, run passes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 24 16 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A return packet that misses, or has IHL above 7, must leave unchanged, but the row kept
       only bytes 0 to 23, so 8 bytes of the packet are lost.
     - serious
     - Bytes 24 to 31 travel in a delay line beside the lookup and go into the fourth macro in
       place of the binding on a miss. No macro is added.
     - test=headers, test=latency, test=workload
     - fixed in the RTL: bytes 24 to 31 go into the fourth regfile on a miss or with no lookup
   * - 2
     - The ager reads a full set and waits to clear its oldest way, a learn takes that way for a
       new key, and the ager's late clear removes the new binding.
     - serious
     - The ager skips claimed ways and drops a clear of a way claimed or written after its read.
     - rpm_slice_pipe (slice_pipe_no_ager_fix), slice bench test=ager_learn
     - fixed in the RTL: the ager skips claimed ways and drops its clear of a way claimed or
       written later. test=ager_learn sweeps a learn across the ager's visit of an aged set, and
       fails at offsets 117 to 120 when the skip and drop are taken out of the RTL
   * - 3
     - A join that brings a new binding in the cycle of the entry's write, or of its free, is
       lost because the macros already hold the old one.
     - serious
     - A join that changes the binding or flag after the set read restarts the entry from its
       set read.
     - rpm_slice_pipe (slice_pipe_no_join_fix), test=learn_order, test=hot_slice
     - fixed in the RTL: the join restarts the entry by its phase, and an entry holding a claim writes again
   * - 4
     - A learn of K1 with an unchanged binding reads its set just after another learn claimed
       K1's way. It frees early, and the other learn then overwrites K1.
     - serious
     - In the set compare a way claimed by another pending entry counts as not holding its key,
       so the K1 learn takes another way.
     - rpm_slice_pipe (slice_pipe_no_claim_fix), test=learn_order (early-free trials)
     - fixed in the RTL: a claimed way counts as gone in the set compare
   * - 5
     - A fabric reset while a write request is up clears the address and data while the core
       still sees the request, and the core writes a wrong value.
     - serious
     - The fabric-side payload flops have no reset, and a new request waits until the
       acknowledge is seen low.
     - test=fab_reset
     - fixed in the RTL: payload flops without reset, first request after three cycles of the acknowledge seen low
   * - 6
     - A free and a join in one cycle owe two credits. Driving lrn_credit from their OR loses
       one, and after eight such cycles the forward path hangs.
     - serious
     - The slice counts the credits owed and pulses once per credit.
     - rpm_messages (messages_or_credit), rpm_slice_pipe (slice_pipe_or_credit), test=learn_order,
       slice bench test=three_credits
     - fixed in the RTL: owed-credit counter, up to three credits a cycle. Two in one cycle are
       driven by the top bench, three by test=three_credits, which fails at the join offset that
       makes them coincide when the counter returns only two

Planted faults
--------------

Each serious finding is also kept as a deliberate bug in ``tests/faults``, a patch that takes its fix
out of the RTL or the flow again. Sign-off's faults check applies each patch to a copy of the
project and must see the named run or check fail on it. The RTL faults sit in the configuration of
the level whose files they patch, and the slice's are caught by the top's bench, which is the
slice's bench too. The top's floorplan check reads the spine from the floorplan script, so R5 needs
no rebuild. R7 rebuilds the slice from its floorplan through placement, which takes about 10 s.

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 20

   * - Finding
     - Patch
     - Fails
     - Configuration
   * - R1
     - r1_no_join
     - test=learn_order
     - rpm_slice
   * - R2
     - r2_no_room
     - test=backpressure
     - rpm_engine
   * - R3
     - r3_no_wait
     - test=hot_slice
     - rpm_slice
   * - R4
     - r4_no_abort
     - test=core_reset
     - rpm_engine
   * - R5
     - r5_spine
     - floorplan check of the top, from the floorplan script
     - rpm_engine
   * - R6
     - none, see below
     -
     -
   * - R7
     - r7_m6_band
     - floorplan check of the placed slice, after the floorplan is rebuilt through placement
     - rpm_slice
   * - second 1
     - second1_tail_bytes
     - test=headers
     - rpm_engine
   * - second 2
     - second2_ager_clears_claimed
     - test=ager_pending_fabric
     - rpm_slice
   * - second 3
     - second3_join_no_restart
     - test=learn_order
     - rpm_slice
   * - second 4
     - second4_claimed_present
     - test=learn_order
     - rpm_slice
   * - second 5
     - second5_payload_reset
     - test=fab_reset
     - rpm_engine
   * - second 6
     - second6_credit_or
     - test=pending_full
     - rpm_slice
   * - A1
     - a1_held_row
     - test=backpressure
     - rpm_engine

The configurations of the ECO of release 1.2 (rpm_slice_learn_wait, rpm_engine_learn_wait) plant
the same RTL faults in the patched copy that make writes, so each patch is followed by ``make
learn-wait-src``. R3's patch no longer applies there, because the copy's wait count is the ECO's, so
the slice's configuration takes learn_wait_r3_never_blocked in its place, a wait count that never
sees a lost cycle, caught by test=hot_slice. The ECO has one fault of its own in the slice's
configuration, learn_wait_no_output, the ECO script without the rewire of the output, which the
equiv check catches on lrn_wait.

The project's own checks are planted as command faults on a bad input: the slice's floorplan
check, scan shift and reset X check, and the top's floorplan check, per-instance IR (on a case of
its own with one node at 20 mV), flat timing (on the flow's own extraction with the core clock cut
to 700 ps) and IR feed points.

R6 is not planted, because no honest form of it fails. The floorplan script derives the front strip
from the channel widths and the utilization target, so another split of the channels changes the
outline and not the fill. With all three channels at 11.33 um (the same total width, so the same
outline) the placed slice passed its floorplan check, its worst slack at placement was 50.8 ps (52.5
ps with the channels as built), and global route finished without error. Three 8 um channels make
the south edge too short for the lrn_key pins, and the floorplan stops at pin placement, which is a
flow error and not a catch. The review's case needed the first outline, sized for 21,000 cells, and
does not arise at the synthesized count.

Rules added since
-----------------

Writing the specification added a few rules that neither review saw. They close cases found
while working the fixes above through the slice cycle by cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - Rule
     - Case it closes
     - Status
   * - An entry that finds no usable way reads its set again.
     - The plan first had such an entry wait until some entry is freed, so that a retry would not
       take every free cycle from the entries holding the claims. An entry whose read is in
       flight does not ask for the port, so those entries get the cycles in between.
     - in the RTL as a retry at once. Slice bench test=ager_learn takes the branch with every way
       just written by the ager's clear of a full aged set. Every way claimed by other learns is
       still open: the models cannot reach it at their size, and neither test=pending_full nor
       slice bench test=all_claimed takes the branch that way
   * - Descriptor ready and valid are low at every edge at which the core is in reset.
     - A synchronous reset would let one last transfer through.
     - in the RTL, test=core_reset
   * - The fabric-side synchronizers are not reset by the fabric reset, and the first request
       after it waits for three cycles of the acknowledge seen low.
     - The reset value of a synchronizer would look like an acknowledge low or a core that is not
       ready.
     - in the RTL, test=fab_reset

Found by the protocol models
----------------------------

The Murphi models were written alongside the slice RTL, not before it. They found two holes in
the slice rules as first written. The RTL already closed both, and each has a model variant that
fails without its rule.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Case
     - Fix
     - Covered by
     - Status
   * - An invalidate of K1 reads its set while K1's way is claimed by an older learn of another
       key, counts K1 as gone and frees. Until that learn writes, lookups of K1 hit the removed
       binding.
     - A lookup skips every way that a pending entry has claimed.
     - rpm_slice_pipe (slice_pipe_no_lookup_claim), slice bench test=claim_invalidate, which
       fails in exactly its trials with the invalidate freed against the claim when lookups do
       not skip claimed ways
     - already in the RTL (claimed-way mask formed during the lookup's read)
   * - A claimed learn is turned into an invalidate by a join, restarts, finds nothing to clear
       and frees without writing. The key it evicted becomes visible again.
     - A claim ends only with a write of its way, also across a restart.
     - rpm_slice_pipe (slice_pipe_no_claim_end), slice bench test=claim_restart, which fails in
       exactly its trials with the join on a held claim when a restart drops the claim
     - already in the RTL (a restart leaves a claimed entry waiting to write, and it writes
       zeros there)

Found by the testbench
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Fix
     - Status
   * - After a fabric reset HREADYOUT was low two fab_clk cycles after fab_rst_n rose with no
       transfer in its data phase, which extended the master's address phase (test=fab_reset, and
       every run in the four-state simulator at power-up).
     - HREADYOUT from a register, low only in the data phase of a transfer to this slave. The
       address phase is kept in flops without reset.
     - fixed in the RTL, all runs pass
   * - With rev_out_ready held low the engine held 67 reverse descriptors, above the 66 that the
       interface specification gave (test=backpressure).
     - The bound was wrong. The 64 rows count from acceptance, and four stages follow the buffer
       read, so the bound is 68.
     - interface specification corrected. Since A1 below a row stays in use until R9 hands it on,
       so three stages follow and the bound is 67, which test=backpressure and test=pending_full
       reach

Review of the design as built
-----------------------------

The design was read again once both levels had been routed and signed off, this time against the
RTL, the testbench, the reference model, the constraints, the floorplan scripts, the run records
and the layout pictures. The slice's RTL was frozen for its layout and is unchanged. Runs s5 and
e6 are the layouts that answer the physical findings.

.. list-table::
   :header-rows: 1
   :widths: 5 27 24 24 20

   * - No.
     - Finding
     - Fix
     - Test
     - Status
   * - A1
     - R9 read its row once and counted it free, and relied on the regfile holding its read data
       while R10 was full. A macro whose output is unknown after a cycle without a read, as the
       SRAM models are, gives R10 a wrong window beside a good status. The regfile model held its
       output, so the bench could not fail here.
     - The regfile model drives unknown read data after a cycle without read enable. The buffer
       reads R9's row again at every edge while R9 is held, and the row stays in use until R9
       hands it to R10. Latency stays 10, and at most 67 descriptors are held.
     - test=backpressure and test=pending_full hold rev_out_ready low for many cycles. Both
       failed on the old buffer with the new model, in Verilator and in the four-state simulator
       (rev descriptor 13 of backpressure left with unknown bytes and nhctx beside hit 1 and
       status 0), and pass on the fix
     - fixed in the RTL, runs pass
   * - A2
     - The partition outline was 1.67:1 against about 2:3, and the 4 um of halo between the
       back-to-back macros carried no rows.
     - K1 and B0/B1, and B2/B3 and K2, abut with no gap, ch1 is 18 um, and the front strip is
       sized again from the measured growth. The top's die, bump array and instance offsets follow.
     - make check-floorplan-final holds width over height to 1.45 to 1.55 and the utilization to
       54% within one point, and fails on the first outline (1.673). Run s5: 146.34 x 97.47 um,
       1.501:1, 53.1%. Run e6: 302.67 x 283.23 um, 36 bumps
     - fixed, both levels signed off on it
   * - A3
     - Hold buffers were a quarter of the slice's cells and two fifths of the top's own.
     - Scan chains stitched again along the clock tree's leaves, delay cells for hold, the top's
       input banks one buffer earlier, and no repair padding for coupling after routing. Port
       budgets and derates stay.
     - make hold-causes counts them by cause on both final layouts (runs/rpm_slice_s5.rst and
       runs/rpm_engine_6.rst). Slice 4,666 to 1,258, top 6,819 to 2,108
     - fixed. Input ports and SRAM pins keep most of what is left, set by the budgets, derates
       and the SRAMs' own hold
   * - A4
     - The release bars were not met: the slice's mutants counted by the top's bench alone (25 of
       30), no planted faults, no released views.
     - New cases in four runs of the top's bench; each serious finding planted as a fault, the
       own checks as command faults; the engine's LEF and Liberty under views/ as rebuilt views.
     - signoff run --release at both levels (runs/release_3.rst). The top's bench alone catches 29
       of 30 slice mutants and 20 of 20 in control logic
     - see the release record
   * - A5
     - The storm spread its keys round-robin over the slices and printed its rates to three
       decimals over 2,400 cycles, which would hide a single lost cycle.
     - Keys drawn at random as hashed traffic gives them, and exact counts over the window:
       descriptors each way, stall cycles each way and cycles, with the rates to six decimals.
     - test=workload gives 2,400 forward and 2,400 reverse descriptors in 2,400 cycles, and no
       stall cycle. Eight other seeds of the reference model give the same counts
     - fixed in the bench, requirement met on this draw
   * - A6
     - The fabric-reset run checked each word of a chain map entry cut by a reset against its own
       alternative, so an entry with one old and one new word passed.
     - The two words are read back as a pair, and both must be old or both new.
     - test=fab_reset, eight resets at different points of a MAP_HIGH commit, with both outcomes
       seen. A case with the pair crossed fails the run as a torn entry
     - fixed in the bench, run passes
   * - A7
     - A core reset asserted just before an edge can leave ready high at that edge, and the
       source then counts as delivered a descriptor that the reset loses. Nothing stated when
       this can happen or what becomes of the transfer.
     - The interface specification states, for each descriptor port and the AHB-Lite slave and
       for each reset, what a reset within one period of an edge does at that edge. The bench
       takes transfers at the rising edge itself.
     - test=core_reset asserts core_rst_n 5 ps and 300 ps before an edge and 5 ps after one,
       with every descriptor port moving. test=fab_reset asserts fab_rst_n 5 ps and 950 ps
       before, and 5 ps after, the edge that ends a read and a write
     - fixed in the interface specification and the bench, runs pass. The RTL has no delay on
       these paths, so the bench checks the zero-delay case and timing sign-off the bound
   * - A8
     - One hot return flow throttles the forward path for every flow, and neither the rates nor
       the reason for the lrn_wait threshold of 16 were stated.
     - test=hot_slice prints both rates and the specification states them as the behaviour
       outside the even-hash condition. The threshold was measured at 2, 4, 8, 16 and 32 in a
       copy of the slice, and the reason for it is in the specification.
     - test=hot_slice gives 0.103 forward and 0.950 reverse descriptors a cycle with slice 2
       taking a lookup every cycle. At 4 or less the storm loses cycles
     - rates stated. The frozen slice RTL keeps 16. Release 1.2 takes 8 as an ECO of the slice
       (B4 below), which almost doubles the forward rate under a hot slice for 3% of the reverse
       rate
   * - A9
     - The four-state reset check sampled only an idle power-up.
     - It samples from the fourth edge of the power-up reset to the end, through traffic, a core
       reset in mid-traffic and, at the top, a fabric reset that cuts an access, and fails if no
       traffic got through.
     - make reset-xcheck on the top's RTL, the slice's RTL and the slice's stitched netlist. make
       reset-xcheck-fails still fails on the copy without the credit count's reset
     - fixed in the check, all three pass
   * - A10
     - The README set synthesized cells beside an as-placed estimate, and the layout pictures
       showed mainly the grid.
     - The README gives the placed count by kind, and the pictures hide the grid and label the
       macros and main units.
     - README, runs/rpm_slice_layout.png and runs/rpm_engine_layout.png, from make
       release-pictures
     - fixed. The engine as placed has 100,932 instances against the plan's 101,000
   * - A11
     - EPOCH_LENGTH had a lower bound of 32 that the hardware did not enforce.
     - A write below 32 stores 32 and restarts the epoch with it.
     - test=chain_map reads back writes of 0, 1, 31, 32 and 33. test=aging writes 5 and needs
       keys to hit at 40 epochs of 32 cycles and to be gone at 200. Both fail on the register
       without the clamp, and test=aging also fails when only the read-back is clamped
     - fixed in the RTL, runs pass

Review at release 1.0
---------------------

Release 1.0 was read again as a chip team reads a hand-off: the README, the run records and
sign-off excerpts, both layout pictures, the top's SDC, its floorplan script and the integration
notes, with a clean ``make signoff`` on a fresh clone of the release, which reproduced every figure
of the README's targets table. Release 1.1 answers B1 to B3 as a change of the top's layout, views
and make rules. The RTL of both levels, the slice's layout and views, the locked limits and the
engine's die, pins and bumps are as in 1.0. Release 1.2 answers B4 with a functional ECO of the
slice, and C2 of the review at release 1.1 closes B5.

.. list-table::
   :header-rows: 1
   :widths: 5 27 24 24 20

   * - No.
     - Finding
     - Fix
     - Test
     - Status
   * - B1
     - The neighbouring engines' bus cannot cross the block. The abstract obstructed M6 over the
       whole block, and in both channels the top's M6 straps and wires lay on the reserved
       stripes (628 shapes of the top on them in the 1.0 layout).
     - Routing blockages on the 34 stripes of both rows from the die's west edge to its east edge
       from the floorplan on, so the grid and the router leave them. The abstract obstructs M6
       everywhere except the stripes. The integration notes give the stripes' coordinates.
     - make check-engine fails on any shape of the top or of a placed slice on a stripe, on a
       stripe without blockage, and on an abstract that closes a stripe or opens M6 elsewhere. It
       failed on the 1.0 layout and abstract. bus_wire_in_channel and abstract_closes_stripe are
       planted in the top's sign-off faults; make check-engine-fails adds a slice wire and an
       abstract with M6 open
     - fixed in runs e7 and e8, the top's sign-off and check pass
   * - B2
     - The hand-off SDC files sourced a procedure of the sign-off install and took every port
       budget from it, so a chip timing run could not read them.
     - make handoff-sdc writes plain SDC files with every budget as a number and its reference
       register named, and the mean clock arrival of each clock at SS, TT and FF in the header.
       There is one file per mode and corner, because the reference register differs between
       corners and the port slacks follow its place in the tree.
     - make check-handoff-sdc times the released views under each file alone and under the
       sign-off SDC and requires every port's worst setup and hold slack to agree within 0.5 ps.
       make check-handoff-sdc-fails moves one budget by 10 ps and sees it fail
     - fixed, every port agrees to 0.000 ps in all six modes and corners. The single file per
       mode that the finding asked for could not agree within 0.5 ps
   * - B3
     - The top's layout make rules rebuilt on file dates.
     - Every stage of both levels that make signoff builds stamps the content of what it reads.
     - A fresh clone over the kept build redid nothing, a comment in one stage's script redid that
       stage alone, and a change of global route's settings redid it and every stage after it
       (record of runs e7 and e8). make check-stamps fails on faults planted in the stamp script
     - fixed
   * - B4
     - One hot slice holds the forward path to 0.103 descriptors a cycle.
     - lrn_wait at 8 lost cycles in place of 16, in the ECO of release 1.2, a metal-only rewire of
       the released slice (Bajada-RPM engine specification, section ECO of release 1.2).
     - test=hot_slice, with goals of at least 0.18 forward and 0.85 reverse descriptors a cycle in
       both ECO configurations (signoff/rpm_slice_learn_wait.toml and
       signoff/rpm_engine_learn_wait.toml)
     - fixed in release 1.2. Run s6 gives 0.188 forward and 0.917
       reverse, and the integration notes state these rates as the engine's behaviour
   * - B5
     - Engines cannot abut on the bump checkerboard: the block is 302.67 um wide and stands on a
       VDD bump, so the next engine east stands 350 or 400 um on.
     - A derivative outline whose width the checkerboard repeats at, or a grid that takes either
       bump parity, with the IR checked at each placement the chip may use.
     - the IR of each placement
     - closed by C2 below, which counts the gap between engines as the channel that the edge ports
       need. The die, pins and bumps stay as in 1.0, and the integration notes give the placement
       rule

Review at release 1.1
---------------------

Release 1.1 was reviewed again as a hand-off. C2 withdraws B5 above. Release 1.2 fixes B4 above
and changes nothing for C1 to C3. Its die, pins, bumps, abstract, top layout and engine views are
as in 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 27 24 24 20

   * - No.
     - Finding
     - Fix
     - Test
     - Status
   * - C1
     - Each bus stripe gives a chip router at most 31 M6 tracks, not 32. A stripe is an opening
       of 2.048 um (32 pitches of 64 nm) in the abstract's M6 obstruction, and a router keeps the
       32 nm M6 spacing to the obstruction on both sides. The centres of 32 nm wires then stay at
       least 48 nm inside each edge, within 1.952 um, which holds 31 tracks at most. Over the
       south row the grid's phase against the stripes leaves only 31 whole tracks inside the
       opening even without the spacing.
     - In a later release that lays out the top again, the south slices placed so that their
       stripes have the north row's phase against the M6 grid, and the abstract's M6 obstruction
       drawn back to the block's nearest real M6 shape. Until then the integration notes give the
       usable tracks per stripe and per row.
     - scripts/bus_tracks.py on the released abstract and the top's DEF of release 1.1 (run e8)
       gives 30 usable tracks in each whole stripe over the north row and 31 over the south row,
       466 and 481 a row
     - fixed in release 1.3 by D2 below, with no layout moved: the opened abstract gives 34 usable
       tracks on every whole stripe of both rows. The count of 30 and 31 rested on a spacing of
       32 nm to the obstruction, and a router keeps 72 nm from the tall bands, which gave 29
   * - C2
     - B5 counts the gap between engines on the bump checkerboard as a defect. The west and east
       edges carry the descriptor ports, each 256 bits with valid and ready, about 520 pins a
       facing edge and 692 or 558 with the side fields. Their wires need a channel of about
       40 um between two engines, and the placement rule's 350 um and 400 um pitches leave
       47.33 um and 97.33 um.
     - B5 withdrawn. The integration notes state the placement rule with the gap as the channel
       that the edge ports need.
     - pins per edge of the released abstract
     - closed, no layout change
   * - C3
     - The layout has no spare cells, so a functional change after tape-out can only rewire the
       cells that the change itself frees.
     - A spare-cell set placed after global placement with its inputs tied, in the slices and in
       the spine, and counted in the instance table. The ECO of release 1.2 needed no new cell,
       because the count's adder already had an inverter of wait_q[3].
     - make check-spares and its fault spares_open_input, in release 1.3 (D3 below)
     - fixed in release 1.3 (D3 below)

Review at release 1.2
---------------------

Release 1.2 was read as a hand-off, with no flow run. B4 is fixed as its record shows. Release 1.3
takes up D1 to D3.

.. list-table::
   :header-rows: 1
   :widths: 5 27 24 24 20

   * - No.
     - Finding
     - Fix
     - Test
     - Status
   * - D1
     - The top of release 1.2 is not signed off, only because its configuration freezes a level
       that the change leaves as it was. The sign-off command stops the frozen check when the
       final layout equals its start in content, and the top's DEF of release 1.2 is that of
       release 1.1.
     - The top's configuration of release 1.2 has no frozen table, with a comment that its layout
       is release 1.1's, and the pending row is gone. From release 1.3 on, a level that a change
       reaches has a frozen table against its last release, and a level left byte-identical has
       the project's own comparison in its place.
     - Whole runs of both configurations of release 1.2 with --release (SIGNOFF PASS, 31 and 32
       checks, release record of 1.2), make check-engine-frozen and its failing case
     - fixed
   * - D2
     - C1 refined: the stripe openings stop at the slices' routing blockages, not at their real
       M6 shapes, which stand further off, so a chip router loses tracks that it could use.
     - The engine's abstract opens M6 on each stripe out to the nearest real M6 shape of either
       level (40 nm short of a wide strap) and states a design-rule width of 32 nm on its bands
       (scripts/bus_abstract.py in the top's views stage). The real shapes stand 95 nm or more
       from every stripe edge, so no net had to move and the south row keeps its place.
     - make check-engine fails on a whole stripe with fewer than 32 usable tracks and on a real
       shape of either level within an opening, with failing cases on the abstract of release 1.2
       (29 a stripe) and on an opening widened past a slice wire. Run record of the bus tracks:
       34 usable tracks on every whole stripe, 530 and 532 a row.
     - fixed in release 1.3
   * - D3
     - C3 stands: no spare cells at either level. A change that needs a gate or a flop would
       change the base layers.
     - A spare-cell stage at each level on its routed database of release 1.2: 20 clusters in the
       slice and 32 in the top's spine, each a flop with its clock tied, XOR2, XNOR2, AOI22,
       OAI22, AO22, NAND2, NOR2 and two inverters with their inputs tied through two tie cells,
       placed in filler space with every other cell in place (specification, section Release 1.3).
     - The frozen tables of signoff/rpm_slice_spares.toml and signoff/rpm_engine_spares.toml
       against release 1.2 with the spares under except, make check-spares and its failing
       cases, and the fault spares_open_input
     - fixed in release 1.3


Review at release 1.3
---------------------

Release 1.3 was read as a hand-off, with no flow run. D1 to D3 are fixed as its records show. One
minor finding remained, taken up by the next layout of the top, which is release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 27 24 24 20

   * - No.
     - Finding
     - Fix
     - Test
     - Status
   * - E1
     - The top's spare clusters follow the spine's row area, not its logic. The centres come from
       Lloyd's iterations over the rows, so they spread evenly from x = 5 to 291 um, while the
       top's logic ends near x = 250 um, and eight of the 32 clusters serve fewer than 1% of the
       top's logic cells.
     - In release 1.4 the centres come from Lloyd's iterations over the positions of the top's
       logic cells in the spine (flow/spares_logic.tcl, the grade's spare stage of the top).
       Release 1.3's spare stage is unchanged.
     - make spare-distances on both releases and its failing case on a top without spares. Run
       record of the grade's layout: the clusters under 1% of the logic cells fall from 8 to 1
       and the mean distance from a logic cell to its nearest cluster from 10.9 to 7.9 um. The
       worst distance rises from 22.6 to 50.4 um, at the repair buffers of the east ports, which
       one cluster now serves.
     - fixed in release 1.4


Review at release 1.4
---------------------

Release 1.4 was read as a hand-off, with no flow run and none of its figures reproduced for the
review. No serious fault was found. Four minor findings: F1 and F2 wait for a later release (a new
testbench lock and the next layout of the top); F3 and F4 are closed by release 1.5's record and
CI.

.. list-table::
   :header-rows: 1
   :widths: 5 27 24 24 20

   * - No.
     - Finding
     - Fix
     - Test
     - Status
   * - F1
     - The grade's function rests on two cases whose catch depends on one phase of the core and
       fabric clocks. second2_ager_clears_claimed and second5_payload_reset pass on their faults at
       833 ps unless retimed, and the retimed cases (eco/grade_1200) catch them only in windows of
       the walk's start and the reset's wait; the new walk no longer catches its fault at 889 ps,
       and the locked cases are not run on the grade.
     - In a release that renews the testbench lock: scenarios that catch their faults at any core
       period from 0.80 to 0.95 ns, one set of cases for both grades.
     - The faults run at 889, 833 and one period between.
     - open: needs the renewed testbench lock
   * - F2
     - E1's fix doubled the worst distance to a spare cluster at the top: rebuffer3317 of the east
       ports stands 50.35 um from its cluster (22.64 um in release 1.3).
     - At the next layout of the top: centres weighted by the logic cells with a bound on the
       worst distance, mean at most 8 um and worst at most 25 um.
     - make spare-distances failing above the bound.
     - worst distance met in release 1.7, mean open (see the review at release 1.6)
   * - F3
     - The release bars and the own checks of release 1.4 were judged on different commits
       (e42db6f and 6694e7b).
     - The release record is one whole clean run on the release commit.
     - Release 1.5's record (runs/abstract_route_1.rst, section Release run) is one clean clone of
       its release commit, with make check-abstract-route, make check-release-1.3, make
       check-release-1.4 and CI on it.
     - closed in release 1.5
   * - F4
     - CI was at 17.8 of its 20 minutes, so the next check added to it would take it over.
     - The six function checks run three at a time (make ci-function), and a new check joins CI
       only with its time measured: make check-abstract-route runs in make release and make
       release-1200, not in CI.
     - CI's time on the release commit, in the release record.
     - closed in release 1.5


Review at release 1.5
---------------------

Release 1.5 was read as a hand-off, with the pin layers and places counted from the abstract and
the track phases computed from the platform's track table. G1 is serious and G2 minor. Release 1.6
answers both, and its run on the north and south edges found G3, which it also fixes. F1 and F2
stay open.

.. list-table::
   :header-rows: 1
   :widths: 5 27 24 24 20

   * - No.
     - Finding
     - Fix
     - Test
     - Status
   * - G1
     - The bump rule's steps (350 or 400 um in x, 50 um in y) are no multiple of the pin layers'
       pitches, so most engines' pins lie off the chip's tracks (M3 4 to 12 nm, M5 16 or 32 nm, M4
       32 nm, M6 16 nm), and the notes asked the chip for tracks in each engine's phase, which
       covers neither upright layer.
     - A placement grid of 0.144 x 0.192 um in the chip's track frame, the engine at the grid point
       nearest the bump rule (a tie in y going up), and the bumps up to 72 x 96 nm off; the
       per-engine tracks leave the notes.
     - make check-placement-grid; the fixture on the grid with no added tracks routes all four
       edges of both abstracts clean (r13_32, r14_32), the bump rule's own places fail on pin
       access (run bump, 1,539 pins off the tracks); make check-ir-offset at both grades and four
       corners (top drop within 0.002% of the released figure, worst instance 2.16% and 2.05%).
     - closed in release 1.6
   * - G2
     - Release 1.3's north row's upper part stripe took 8 bits, not 9, for a cause not found.
     - The fixture's bus guide gave each bit the whole opening, and the detailed router left one
       track of the full stripe empty. Each bit is now guided on its own track, and the stripe is
       planned on 9 again.
     - r13_32 and r14_32 at 9, r13_34 at 10 over every engine (run record Placement grid,
       section The north part stripe).
     - closed in release 1.6 (why the router leaves that track empty was not found)
   * - G3
     - The released abstracts (releases 1.2 to 1.4) obstruct every layer 23 nm past the north and
       south edges across the whole width, which shuts in all 135 north and south pins: a chip
       router reaches none of them.
     - Release 1.6's abstracts of the same layouts stop each obstruction at the outline and list
       the layout's own shapes past it (rails and via stacks on M1 to M5, up to 23 nm).
     - make check-views-1.6 (equal to a rebuild, true of the layout past the outline, failing on
       the released abstracts and on a copy that hides M5); r13_rel and r14_rel fail with 351
       north and 54 south violations, r13_32 and r14_32 pass.
     - closed in release 1.6


Review at release 1.6
---------------------

Release 1.6 was read as a hand-off, with no flow run and none of its figures reproduced for the
review. H1 is serious, H2 to H4 minor. Release 1.7 answers all four. Of F2 (review at release
1.4), the worst distance is met and the mean is not. F1 stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 27 24 24 20

   * - No.
     - Finding
     - Fix
     - Test
     - Status
   * - H1
     - Both floorplan scripts set the core area equal to the die, so the outer rows' supply rails lie
       on the north and south edges, and the final GDS of both levels reaches 23 nm past them (rails,
       via stacks and the cells of the outer rows). The notes asked the chip to keep clear of those
       shapes.
     - Release 1.7 drops the rows on the north and south edges of both levels before the taps, so
       no rail, via stack or cell reaches the edge. Die, core grid, straps, pins, pin order, bus
       openings, bump rule and placement grid are unchanged, and both levels are laid out again at
       both grades.
     - make check-gds-outline-1.7 (both levels, both grades, no shape outside) and
       make check-abstract-outline-1.7; make check-gds-outline-fails (releases 1.3 and 1.4, the
       abstracts of releases 1.3, 1.4 and 1.6, a planted shape 10 nm past an edge).
     - closed in release 1.7
   * - H2
     - The README had grown into a 390-line release log.
     - A short README with the hand-off release, its verdict and the targets table, and the history
       of releases 1.0 to 1.7 in doc/history.rst.
     - Read.
     - closed in release 1.7
   * - H3
     - tb/bench.mk called the simulator through variables named after it.
     - Neutral names (SIM_RUN, SIM_CACHE, SIM_SEED) defined in the tool layer.
     - make -n of the bench targets gives the same commands byte for byte.
     - closed in release 1.7
   * - H4
     - Release 1.6 had no whole passing release run.
     - A clean clone of 0d06fd5 (with f22d27b) ran make release-1.6 whole.
     - Exit status 0 in 85 min 27 s, recorded in runs/placement_grid_1.rst (section Release run).
     - closed in release 1.7
   * - F2
     - E1's fix doubled the worst distance to a spare cluster at the top (50.35 um).
     - The top's spare stage of release 1.7 bounds the farthest logic cell at 23 um from its
       target (scripts/spare_targets.py).
     - make spare-distances-1.7 with a mean bound of 8 um and a worst bound of 25 um, and
       make spare-distances-bound-fails on release 1.4's top.
     - worst met (23.16 and 23.33 um at 1.125 and 1.2 GHz); mean missed (8.44 and 9.05 um against 8 um) after three attempts, open (runs/outline_1.rst, section Spares)



Review at release 1.7
---------------------

Release 1.7 was read as a hand-off, with no flow run and none of its figures reproduced for the
review. I1 is serious, I2 to I5 minor. Release 1.8 answers all five.

.. list-table::
   :header-rows: 1
   :widths: 5 27 24 24 20

   * - No.
     - Finding
     - Fix
     - Test
     - Status
   * - I1
     - The hand-off carried the slice's GDS, abstract, netlist and parasitics but not its timing
       models, although the requirements' hand-off list names the partition's timing abstract.
     - The slice's Liberty models at SS, TT and FF join the hand-off of releases 1.7 and 1.8 at both
       grades, with the slice's own SDC files in release 1.8.
     - make check-handoff (every view that the requirements name, listed and with the right
       content) and make check-handoff-fails (the FF model left out, its row dropped, wrong content
       and unreadable views); make check-lib-hold (a hold arc at every data input of the slice
       models) and make check-lib-hold-fails.
     - closed in release 1.8
   * - I2
     - The own checks' misses were in the README but not in signoff/pending.
     - A row for each own check that misses, under its make target as the key, with figure and
       cause.
     - make check-pending (each own row's check still fails with a FAIL line, and is listed as a
       miss with it) and make check-pending-fails (on a make file of its own: a row whose check
       passes, a key that is no target, a check that fails without a FAIL line and two that cannot
       run).
     - closed in release 1.8
   * - I3
     - The drop with the bumps offset was not measured on the hand-off release.
     - make check-ir-offset-1.7 and check-ir-offset-1.8 run the offset corners on the top of each
       release at both grades.
     - The released rerun must repeat the whole sign-off's drop (check-ir-offset-1.7-fails).
     - closed in release 1.8 (runs/ir_offset_2.rst)
   * - I4
     - Hold was padded on both sides of the slice boundary: the slice's minimum input budget of
       0 ps at the mean clock arrival padded 953 of the 1.125 GHz slice's 1,477 hold buffers onto
       its input ports, four times over in the engine.
     - Minimum budgets of 30 ps at the slice's inputs and 15 ps beyond its outputs, derived from
       the flat arrivals on release 1.7 (specification, section Timing budgets), with a port
       buffer on every data input; both levels laid out again at both grades.
     - Flat timing at SS and FF at both grades, make boundary-arrivals-1.8, make
       check-hold-buffers-1.8 and check-hold-buffers-fails.
     - closed in release 1.8: flat hold at least +2.4 ps at SS and FF at both grades, hold buffers
       of the slices 577 and 669, of the grade's top 2,284; the 1.125 GHz top's 2,800 stays above
       2,687 after three attempts, open (runs/hold_budget_1.rst)
   * - I5
     - The spares' mean was tried only with 32 clusters.
     - Forty clusters of eight with the same 320 spares, release 1.7's mix less the NAND2 and NOR2
       (which an AOI22 gives in metal).
     - make spare-distances-1.8 (mean at most 8 um, worst at most 25 um at both grades).
     - closed in release 1.8: mean 7.36 and 7.44 um, worst 23.28 and 23.29 um (runs/spares_2.rst);
       F2 of the review at release 1.4 is closed with it
