Bajada-RPM engine specification
===============================

The Bajada-RPM engine terminates service chains for one 800G port group of the gateway. Forward
descriptors arrive with a Network Service Header in front of the inner IPv4 packet. At this last
hop we strip the header, form the reverse key from the inner 5-tuple and the VRF, and learn a
binding from that key to a reverse service path, its starting index and a next-hop context.
Return descriptors look the key up and leave with a new header in front, so that they re-enter
the same chain in the opposite direction. The engine runs at 1.125 GHz in ASAP7 and takes one
forward and one reverse descriptor every cycle.

The ports, registers and header layouts are given in the interface specification.


Levels and names
----------------

The engine has two levels. The top, rpm_engine, holds the descriptor paths, the crossbar to the
slices, the register slave, the chain map and the reverse descriptor buffer. The partition,
rpm_slice, holds one quarter of the binding table and is hardened once and placed four times.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells after synthesis
     - Macros
   * - top
     - rpm_engine
     - 1
     - 16,456 of its own
     - 1 fakeram_256x64 (chain map), 4 fakeregfile_64x64 (reverse descriptor buffer)
   * - partition
     - rpm_slice
     - u_slice0, u_slice1, u_slice2, u_slice3
     - 12,295 each (13,842 instances placed in run s2)
     - 4 fakeram_256x128 (key and state), 4 fakeram_256x64 (binding)

That gives about 16,500 + 4 x 13,000 = 68,000 instances and 37 macros, not the 101,000 of the
first estimate. The section on sizing gives the counts and the reason. The core clock is core_clk (889 ps), the
register clock is fab_clk (2.0 ns, asynchronous to core_clk), and both run at 10 ns in scan
shift. The resets are core_rst_n and fab_rst_n, both active low. The two modes are func and
shift. The number of pending-learn entries per slice is PENDING_LEARNS in the package rpm_pkg.
The top instantiates rpm_slice without a parameter override, so both levels read the same value.


Descriptors and keys
--------------------

A descriptor is one 256-bit beat that carries a 32-byte header window, with byte 0 in
data[255:248]. Each path moves one descriptor per cycle.

Forward window
^^^^^^^^^^^^^^

The forward window starts at the NSH base header (Network Service Header (NSH), RFC 8300,
section 2.2), followed by the service path header (RFC 8300, section 2.3). We accept version 0,
Next Protocol IPv4, and either MD type 1 with Length 6 (RFC 8300, section 2.4) or MD type 2 with
Length 2 to 63 (RFC 8300, section 2.5). Such a header is stripped. The engine removes
Length x 4 bytes, left-aligns what remains and fills the tail with zeros. A header of 32 bytes or
more leaves an all-zero window, and fwd_out_strip gives the strip length in every case, so the
packet buffer downstream can remove the rest. Any other header passes unchanged with a bad-header
status and is not learned.

An MD type 1 header takes 24 of the 32 bytes, so the inner 5-tuple is not always inside the
window. The ingress parser already holds the tuple and passes it beside the window on
fwd_in_tuple, in the forward packet's orientation. The parser zeroes the ports of non-first
fragments. The engine zeroes the ports of every protocol other than TCP (6), UDP (17) and SCTP
(132), so the forward and reverse sides apply the same port rule.

Reverse window
^^^^^^^^^^^^^^

The reverse window starts at the inner IPv4 header. Key extraction reads the protocol and the
addresses at fixed offsets and the ports at byte 4 x IHL. Ports count only for TCP, UDP and SCTP
at fragment offset 0 and are zero otherwise. With IHL above 7 the ports lie outside the window,
so the descriptor is not looked up and leaves with its own status. A version other than 4 or an
IHL below 5 is a bad header and is not looked up either.

On a hit the engine builds a new header from the binding and shifts the window right by its
length. CTRL.md1 selects MD type 2 with no context (8 bytes) or MD type 1 with a zero context
(24 bytes). The bytes pushed past byte 31 stay in the packet buffer. A descriptor that misses, or
is not looked up, leaves with all 32 bytes unchanged.

Key and binding
^^^^^^^^^^^^^^^

The key has 120 bits in the return packet's orientation::

   key = {vrf[15:0], src_addr[31:0], dst_addr[31:0], protocol[7:0], src_port[15:0], dst_port[15:0]}

The reverse path takes the fields as they are. The forward path swaps the addresses and the
ports of fwd_in_tuple, so the forward packet from A to B learns the key of the reply from B to A.

A binding has 64 bits::

   bind = {spi[23:0], si[7:0], nhctx[31:0]}

The spi and si go into the new header, and nhctx leaves beside the descriptor on rev_out_nhctx.

Chain map
^^^^^^^^^

The chain map is a 256 x 64 macro in the top, indexed by SPI[7:0] of the forward header (forward
paths whose SPIs share the low byte share an entry). Each entry holds the binding that flows on
that forward path learn. An entry with SI 0 means the chain has no reverse mapping. Its
descriptors are still stripped, but they send an invalidate for their key in place of a learn,
so that a chain that software unmaps also stops matching the flows learned before.

The macro has one port and no write mask. Software writes the low word first, which the top holds
in a register, and the high-word write commits all 64 bits at once, so an entry is never seen
half written.

Hash
^^^^

The slice and set come from a 10-bit hash, key_hash in rpm_pkg. It is the exclusive OR of the
twelve 10-bit fields key[10c+9:10c] for c = 0 to 11. Bits 9:8 select the slice and bits 7:0 the
set within it.

For example, a TCP reply from 192.0.2.10 port 443 to 198.51.100.7 port 50000 in VRF 1 has the
key 0x0001_c000020a_c6336407_06_01bb_c350, which hashes to 0x12b. It goes to slice 1, set 43.


Forward pipeline
----------------

The forward path has no latency bound and never drops a descriptor. A descriptor taken on
fwd_in at edge t moves through these registers:

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Place
     - Work
   * - F1
     - t
     - west end
     - fwd_in skid buffer. SPI[7:0] goes straight from this register to the chain map address,
       and the map is read in every cycle in which F1 is valid and the macro is free.
   * - F2
     - t + 1
     - west end
     - header checks, strip length, reverse key and key_hash registered. The chain map data
       arrives in this cycle.
   * - F3
     - t + 2
     - west end
     - strip shift (whole words, an all-zero window from Length 8 up) and the binding register
   * - F4
     - t + 3
     - spine
     - the learn or invalidate is launched on the move from F3 into F4 and leaves the learn-bus
       register as a one-cycle lrn_valid pulse
   * - fwd_out
     - t + 4
     - east end
     - fwd_out skid buffer

Each stage moves on its own, so a stall closes up the bubbles behind it. The slice samples the
learn at edge t + 4, the same edge at which the descriptor can enter the fwd_out register at the
earliest.

The chain map answers in the cycle after the read only. If F2 cannot move in that cycle, a 64-bit
hold register keeps the read data, and F3 then takes it from there. A descriptor that waits at F2,
F3 or F4 therefore keeps the entry as it stood at its own read, whatever register accesses follow.

The move from F3 into F4 needs a credit of the learn's slice when the header is good, and spends
it at that edge. Without one the forward pipeline holds. A bad header sends nothing and needs no
credit. A descriptor never reaches fwd_out before its learn has been launched, and this is what
lets a return packet see the binding of its own flow. The other holds are a full fwd_out skid
buffer and a register access to the chain map.

A register access takes the macro for one cycle and wins over the forward read. F1 cannot move
into F2 in that cycle, and the descriptor reads the new entry one cycle later.

fwd_in_ready is a register ANDed with the synchronized core reset. It is low until all four
slices have raised init_done and the chain map clear has finished, and otherwise falls only when
the skid buffer fills.


Reverse pipeline
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Place
     - Work
   * - R1
     - t
     - east end
     - rev_in skid buffer (the descriptor is accepted at edge t)
   * - R2
     - t + 1
     - east end
     - key, header checks and key_hash registered. Bytes 0 to 23, vrf and status are written
       into the buffer row at the tail pointer, which is the tag.
   * - R3
     - t + 2
     - spine, by the slice
     - lookup launch register (first crossbar trip). The delay line beside it carries the tag,
       the slice, the lookup flag and bytes 24 to 31.
   * - R4
     - t + 3
     - slice port
     - lookup port register
   * - R5
     - t + 4
     - slice
     - read stage register. In the cycle before it the eight macros are read, the key is
       compared with every pending entry and the claimed-way mask of the set is formed.
   * - R6
     - t + 5
     - slice channels
     - compare register, after the four way compares, the pending override and the binding
       select
   * - R7
     - t + 6
     - slice port
     - response register (second crossbar trip)
   * - R8
     - t + 7
     - spine centre
     - fourth regfile written at the row of rsp_tag (the binding on a hit) or of the delay-line
       tag (bytes 24 to 31 on a miss or for no lookup), and the row's hit and done flags set
   * - R9
     - t + 8
     - spine centre
     - buffer read at the head once its row is done and R9 is free
   * - R10
     - t + 9
     - spine
     - header build and insert shift
   * - R11
     - t + 10
     - west end
     - rev_out skid buffer

A buffer row has 256 bits in four 64 x 64 macros. Three hold window bytes 0 to 23 and are written
at R2. The fourth is written at R8. On a hit it receives the binding, which is all that the new
header and rev_out_nhctx need, since a new header of 8 or more bytes pushes bytes 24 to 31 out of
the window. On a miss, or for a descriptor that is not looked up, nothing is pushed and bytes 24
to 31 must leave unchanged. They travel from R2 to R8 in a 64-bit delay line beside the lookup
and are written into the fourth macro in place of the binding. A descriptor that is not looked up
passes R3 to R8 as an empty slot, so its row is completed at R8 like any other. The vrf and status
of each row sit in 64 x 18 flops beside the buffer, loaded through one clock gate per row, and the
hit and done flags in 64 x 2 flops more.

R9 is the regfile's read output itself, with no register of its own. The macro's views do not
promise that the output holds in a cycle without a read, and the project's model drives it unknown
then, as the SRAM models do. So while R10 is full and R9 holds, the buffer reads the same row
again at every edge (the row before the head), and the row stays in use until R9 hands its
descriptor to R10. Without that read a descriptor held in R9 for one cycle would leave with
unknown window bytes and binding beside a good status. The extra reads fall only in cycles in
which rev_out is stalled.

Descriptors leave from the head in arrival order, so a lookup that is delayed never reorders the
path. Lookups never wait for rev_out. When rev_out_ready is low, descriptors and their answers
collect in the buffer. rev_in_ready is a register ANDed with the synchronized core reset, and
falls when 64 rows are in use. A row is in use from the edge that accepts its descriptor to the
edge at which R9 hands it to R10. Three more descriptors can sit behind the buffer (R10 and the
two registers of the rev_out skid buffer), so the engine holds at most 67.

The top registers lrn_wait of each slice. When it is high and the lookup at R2 is for that slice,
R2 holds for one cycle and R3 launches nothing, so the slice gets a cycle without a lookup.
rev_in_ready can then drop for one cycle through the skid buffer. The top ignores that slice's
lrn_wait for the next eight cycles, which covers the round trip of the signal, so one wait costs
one lookup cycle.

Reverse latency
^^^^^^^^^^^^^^^

A descriptor accepted at edge t is loaded into the rev_out register at edge t + L. Without
contention and with rev_out_ready high, L is 10, as the table gives and the latency run measures.
The specification's limit on L is
11, one cycle inside the requirement of 12 cycles port to port. Both crossbar trips take a full
cycle, at R3 to R4 and at R7 to R8, so the bound cannot be met by adding pipeline stages. A
held-back lookup adds one cycle to its descriptor and to those behind it.


Slice
-----

Lookups
^^^^^^^

A lookup sampled at the slice's port register at edge E leaves rsp_valid with its tag from the
response register at edge E + 3, always, with no flow control. The top sends at most one lookup
to a slice per cycle, and lookups own the macro port. In cycle E to E + 1 the set index goes to
all eight macros, the lookup key is compared with every valid pending entry, and the mask of the
set's ways claimed by pending entries is formed. In the next cycle the four way compares run on
the macro outputs, the pending match overrides them and the binding is selected, and the result
is registered at E + 2. The response register takes it at E + 3.

The answer is decided in this order:

1. A pending learn of the key gives a hit with that entry's binding.
2. A pending invalidate of the key gives a miss.
3. A valid way whose key matches gives a hit with its binding, unless a pending entry has claimed
   that way, in which case the way counts as no longer holding its old key.
4. Otherwise the lookup misses.

On a miss, and in every cycle in which rsp_valid is low, rsp_hit and rsp_bind are 0. Rule 3 means
that an evicted key starts to miss when its way is claimed, not when the way is written, and it
keeps a lookup from seeing a key that a pending entry is about to overwrite.

Pending learns
^^^^^^^^^^^^^^

The slice has PENDING_LEARNS entries (10). Each holds a key, its set, a binding, an invalidate
flag and the way it has claimed, if any. An entry is in one of three phases: waiting to read its
set, read in flight, or holding a claimed way while it waits to write. Arrival order is kept in
one flop per pair of entries.

An arriving learn is compared with every valid entry in the cycle after its port register (E to
E + 1, for a learn sampled at E).

* If its key is pending, it joins that entry. Its binding and invalidate flag replace the entry's,
  and its own credit is owed back at once. A key therefore never has two entries.
* Otherwise it takes the lowest-numbered free entry. The top never sends a learn without a
  credit, so one is free.

Either way the learn is visible to every lookup sampled at edge E + 1 or later.

Each entry then goes through these steps:

1. Read. The oldest entry that asks for the port takes the first cycle without a lookup and reads
   all eight macros of its set. An entry whose read is in flight does not ask, so a younger entry
   can take the next free cycle.
2. Compare. In the next cycle the four ways are compared with the entry's key and binding.
3. Decide. In the cycle after, the entry is freed, claims a way, or goes back to step 1.
4. Write. A claimed way is written in the entry's next free cycle, and the entry is freed at the
   edge after the write.

In the decision a way is not usable if another pending entry has claimed it, or if it was
written while this entry's snapshot was in the compare stage. The rules are:

* A learn whose key is present in a usable way, with the same binding and a stamp equal to the
  current epoch, is freed without a write. This refresh is not taken if the ager is waiting to
  clear that way.
* Any other learn claims a usable way. It takes, in this order, the way that holds its key, the
  lowest-numbered invalid way, or the way with the oldest stamp, that is the largest
  (epoch - stamp) mod 128, with the lower way number on a tie. The write puts {1, epoch, key}
  into the key and state macro and the binding into the binding macro of that way.
* An invalidate whose key is present in a usable way claims it and writes a word of zeros into
  the key and state macro there. Any other invalidate is freed without a write.
* If no way is usable, the entry goes back to step 1 and reads its set again.

A way that is about to be emptied is not free yet. A way claimed by a pending invalidate still
holds its old key until the zeros are written, and a way that an invalidate or the ager wrote
while the snapshot was in the compare stage is not usable at all. A learn of a new key that
decides in that window finds no invalid way and takes the oldest of the usable ways, so it can
replace a live key although the set holds no more than four. For example, with K0 to K3 current
in ways 0 to 3, an invalidate of K0 claims way 0 and waits behind lookups, and a learn of K4 then
takes way 1 and evicts K1. The ordering rules carry this exception.

A claim is never given up without a write. This keeps one copy of each key. If a claim could be
dropped, a key whose old copy sat in the claimed way, and which had meanwhile been written to
another way, would reappear in two ways.

A join that changes the binding or the invalidate flag restarts the entry, depending on its
phase. A join that changes nothing only returns its credit.

* An entry waiting to read is updated in place.
* An entry whose read, compare or decision is in flight has those stages killed. Its decision is
  dropped, a free included, and the entry goes back to step 1.
* An entry holding a claim, in its write cycle too, stays waiting to write and keeps its claim. The
  free after a write in that cycle is cancelled, and the newer values are written in the next
  free cycle.

Free macro cycles go to the table clear first, then to the oldest entry that asks, then to the
ager. With no lookups in the way, a learn sampled at E takes these edges at the earliest:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Entry freed
     - lrn_credit high
     - Table answers lookups sampled at
   * - join
     - (no entry of its own)
     - E + 3
     - as the entry it joined
   * - refresh (key present, same binding, current stamp)
     - E + 4
     - E + 6
     - already
   * - new key or binding written
     - E + 5
     - E + 7
     - E + 5 or later

Stamps and epochs
^^^^^^^^^^^^^^^^^

The key and state word is {valid, stamp[6:0], key[119:0]}, with valid in bit 127. The stamp is
the slice's 7-bit epoch count at the write. The top counts EPOCH_LENGTH core cycles and sends a
one-cycle epoch_tick to all four slices at once, and each slice registers it at its port, so their
counts agree. The count is 0 after a core reset. A write to EPOCH_LENGTH restarts the top's
counter. The default of 2^20 cycles (about 0.93 ms) keeps refresh writes rare, because a flow's
learns free early while its stamp is current and rewrite their way only once per epoch.

Ager
^^^^

The stamp wraps after 128 epochs, so an ager clears entries before their age becomes ambiguous.
It walks the sets in order, one visit in flight at a time, using macro cycles that nothing else
wants. A visit reads the four key and state macros of one set, and in a later free cycle writes a
word of zeros into every way that is valid, at least 64 epochs old ((epoch - stamp) mod 128 >= 64)
and not claimed. The ager skips every way claimed by a pending entry or written while its
snapshot was in the compare stage, and drops from its waiting clear any way that a learn claims
or writes after its read. The four key and state macros are separate, so one write cycle clears
any mix of ways.

A visit takes three cycles (the read and two in flight), and four when it clears. On an idle
slice a pass over the 256 sets therefore takes 768 cycles, and 1,024 if every set has a way to
clear. Every way must be visited while its age lies between 64 and 127 epochs, so a pass must take
fewer than 64 epochs, and 64 x EPOCH_LENGTH must exceed the pass. On an idle slice that needs
EPOCH_LENGTH of at least 17. Under the storm load about 0.44 of a slice's macro cycles are free,
which stretches the read and the clear of each visit to about 2.3 cycles each and a pass to about
1,700 cycles (an estimate), so EPOCH_LENGTH must be at least 32. The register enforces this, and
a write of a smaller value stores 32 and restarts the epoch with 32 cycles.

The ager has the lowest priority, and a slice that receives a lookup every cycle with no learn
pending gives it no cycle at all. Ages then stop being accurate, and an old entry can look young
after the stamp wraps. This changes only which way a later learn replaces. It never changes the
binding that a lookup returns.

Table clear
^^^^^^^^^^^

After a core reset each slice writes a word of zeros into the four key and state macros of every
set, 256 write cycles in all, and then raises init_done. At the same time the top writes zero
(SI 0) into all 256 chain map entries. The top accepts no descriptor and answers every register
access with ERROR until all four slices and the chain map are clear. No lookup or learn reaches a
slice before its init_done.

Credits
^^^^^^^

The top holds PENDING_LEARNS credits per slice. A learn or invalidate sent to a slice spends one,
and each cycle with lrn_credit high returns one, through a register at the top. Inside the slice a
credit falls due when a learn joins an entry, when an entry is freed after its write and when an
entry is freed by its decision. Up to three can fall due in one cycle, so the slice registers the
three events, counts the credits owed and drives lrn_credit high for one cycle per credit until
the count is zero. The count never exceeds PENDING_LEARNS.

lrn_wait
^^^^^^^^

lrn_wait rises after 8 consecutive cycles in which an entry asked for the macro port and lost it
to a lookup. The count restarts when a learn gets the port or no entry asks. The top answers by
holding back one lookup for that slice, as described under the reverse pipeline. A reverse flow
that hammers one slice therefore slows that slice's learns but cannot stop the forward path.

The threshold decides how a hot slice's macro port is shared, because each hold-back gives the
learns one cycle and takes one from the reverse path. We ran test=hot_slice and the storm with
the threshold changed in a copy of the slice RTL:

.. list-table::
   :header-rows: 1

   * - Threshold
     - Hot slice, forward per cycle
     - Hot slice, reverse per cycle
     - Storm, forward per cycle
     - Storm, reverse per cycle
   * - 2
     - 0.267
     - 0.889
     - 1.000000
     - 0.976250
   * - 4
     - 0.266
     - 0.889
     - 0.999583
     - 0.998333
   * - 8, release 1.2
     - 0.188
     - 0.917
     - 1.000000
     - 1.000000
   * - 16, frozen RTL and release 1.1
     - 0.103
     - 0.950
     - 1.000000
     - 1.000000
   * - 32
     - 0.058
     - 0.973
     - 1.000000
     - 1.000000

At 4 or less, lrn_wait also rises in the storm, where keys hash evenly, and the engine falls
below one descriptor a cycle, so the threshold must be above 4. At 32 the forward path under a
hot slice drops below the 0.1 a cycle that test=hot_slice requires. Between 8 and 16 the choice
is a trade under a hot slice only. 16 keeps 95% of the reverse rate. 8 almost doubles the
forward rate for 3% less on the reverse path, and the storm still ran at full rate with it for
the committed seed and eight others, so 8 is the better value. It answers finding B4 of Design
review, section Review at release 1.0. The slice RTL in rtl/ is frozen at 16, so release 1.2
takes 8 as a functional ECO of the routed slice of release 1.1 (section ECO of release 1.2). The
sign-off runs give the table's hot-slice rates for both values, 16 in run s5 and 8 in run s6, the
slice's ECO (section Throughput). Either value keeps rule 10 below, because the
top sees lrn_wait low four cycles after a hold-back, inside its eight ignored cycles, and the
count needs eight or more lost cycles to rise again.


Slice rules and the protocol models
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The pipeline model of the slice had to settle eleven points that the rules above leave open or
that it checks at a reduced size. Each is listed here as the slice's rule. Where the RTL does
not take the model's form we give what is built, why the model's property still holds, and which
bench run drives the case. The model's own wording of the points is in Learn and lookup ordering
models, section Decisions the specification must state.

1. Macro port order. The table clear comes first, before init_done. After that a lookup always
   takes the port, then the oldest entry that waits to read or to write, then the ager. An entry
   whose read is in flight does not ask. This is the model's order, and it is what keeps learns
   in arrival order (test=learn_order).
2. When an entry is freed. The RTL frees an entry at the end of its decision cycle (a refresh, or
   an invalidate that finds no way) or at the end of its write cycle. The model compares and
   decides in one cycle and keeps the entry valid for one cycle after its write. The RTL takes
   one more cycle to decide, because the way compares are registered before the decision, and it
   frees one cycle earlier after a write. That earlier free is exact, since a write uses a cycle
   without a lookup, so the first lookup that reads the set afterwards reads the new word from
   the macros. A lookup whose read came before the write still matched the entry. The model's
   newest-binding property therefore holds as built. The sweep of test=learn_order sends the
   second learn of a key at every gap from 0 to 13 cycles, so joins and new entries meet each of
   these edges.
3. Way choice for a learn. The learn takes the way that holds its key, else the lowest invalid
   way, else the valid way with the largest (epoch - stamp) mod 128, with the lower way on a tie.
   A way claimed by another entry is never chosen. The RTL adds two rules to the model's. A way
   claimed by any other entry counts as not holding its old key, where the model applies this to
   older entries only, and a way written while the snapshot was in the compare stage is not
   usable either (the model decides in the cycle of its read and needs no such rule). A learn
   whose key sits in a way claimed by a younger entry therefore writes its key again elsewhere
   instead of freeing. That costs one write and keeps one visible copy, because lookups skip the
   claimed way (rule 5). The early-free trials of test=learn_order drive a refresh against a
   claimed way. The refresh is also declined for a way that the ager waits to clear. Slice bench
   test=ager_learn drives that case. The ager reads a full set at an age of 127 epochs, a tick
   then wraps the stamps back to the epoch, and a learn of one key with its unchanged binding must
   claim its way and still hit after the ager's clear. The same run requires a learn under a stamp
   40 epochs old to be written (credit at E + 7) and its key to outlive the old stamp.
4. Invalidates. An invalidate uses the same usable-way test. If its key is in a usable way it
   claims that way and later writes a word of zeros into its key and state macro, in a free
   cycle, like a learn. Otherwise it is freed at its decision, also when its key sits in a way
   claimed by another entry, since that way no longer counts as holding the key. Invalidates of
   keys in the table run in test=chain_map and test=pending_full. Slice bench
   test=claim_invalidate drives the claimed case, with the invalidate arriving 1 to 8 cycles
   after the claim.
5. Lookups skip claimed ways. During a lookup's read the slice compares the lookup's set with
   the set of every entry that holds a claim, registers the matching ways and masks their hits
   at the way compare. This is the model's rule exactly. Slice bench test=claim_invalidate has
   lookups of the evicted key meet the claimed way that still holds it, before and after the
   invalidate is freed against that claim.
6. Joins. A join that changes the binding or the invalidate flag restarts the entry, and a join
   that changes nothing never does. The restarted entry keeps its place in arrival order, since
   the order flops change only when an entry is taken. The RTL restarts by phase. An entry
   waiting to read stays so, and loses a read granted in that cycle. An entry whose read,
   compare or decision is in flight goes back to its read. An entry that holds a claim, in its
   write cycle too, is not sent back but stays waiting to write and writes the newer values in
   its next free cycle. The model sends it back to its read with the claim kept, and its next
   compare keeps the claimed way (rule 7), so the RTL only skips a read. test=learn_order and
   test=hot_slice drive restarts in flight, at a free decision and in the write cycle, and
   test=pending_full restarts of reads granted in the same cycle. Slice bench test=write_join
   sends a join at every gap from 1 to 8 cycles, joins that change one bit of the binding (each
   of the 64, set and cleared) or only the invalidate flag, and unchanged joins, which must
   leave the entry's own credit at E + 7.
7. A claim ends only with a write of its way. As built, an entry with a claim always writes that
   way (its binding with the current stamp, or zeros if it has become an invalidate), so the
   claim ends at that write. The model also lets such an entry free without a write when the way
   already holds its key, binding and current stamp. Writing anyway costs one macro cycle and
   keeps the property. Restarts of claimed learns with a new binding run in test=learn_order
   and test=hot_slice. Slice bench test=claim_restart turns a claimed learn into an invalidate
   by a join, the model's failing case, at every phase of the entry.
8. Evicted keys miss from the claim on. A key whose way another key's learn has claimed in a
   full set misses from that claim, not from the write. The end-to-end rule below carries this
   exception and the one for ageing. test=pending_full (a fifth key behind four) and the
   early-free trials of test=learn_order drive it.
9. Stamp at an epoch tick. A write in the cycle in which the registered epoch_tick is high takes
   the count before the tick, because the count register changes at the end of that cycle. The
   decisions of that cycle use the same count. This is the model's rule. test=aging ticks every
   256 cycles among its writes, but no run singles out a write in the tick's cycle.
10. lrn_wait and the hold-back. The slice counts consecutive cycles in which an entry asks for
    the port and a lookup takes it, and raises lrn_wait at 8 (2 in the model, and 16 in the
    frozen RTL that the ECO of release 1.2 patches). The count clears in any cycle in which no
    entry asks or no lookup arrives, since the oldest asking entry then gets the port. The top
    registers lrn_wait. While the registered level is high and the lookup at R2 is for that
    slice, R2 holds for one cycle, and the top then ignores that slice's lrn_wait for 8 cycles.
    The model holds back one lookup on the rising edge instead. The result is the same. A hold
    in cycle t leaves the slice without a lookup in cycle t + 2, the count clears in that cycle,
    and the top sees lrn_wait low from t + 4, inside the 8 ignored cycles. lrn_wait cannot rise
    again before 8 more lost cycles, which end after the ignored cycles, so each event costs
    exactly one lookup, and the model's bounded wait at F4 holds. The same holds at 16. The
    models stand for the threshold with 2 cycles, so the change from 16 to 8 does not enter
    them. test=hot_slice hammers slice 2 and test=pending_full every slice in turn, and both
    check that the forward path keeps moving.
11. lrn_credit. The slice registers its three return events (a join, a free after a write, a
    free at a decision) before adding them to the owed count, because they come late from the
    join compare. The lrn_credit register is set while that count is above zero, and the count
    drops by one for each pulse. In the model this cycle's events set lrn_credit at once, so a
    credit here leaves two cycles later. Credits are still conserved if the registered events
    are counted as owed. Two credits in one cycle occur in test=learn_order, test=backpressure,
    test=hot_slice and test=pending_full, where a lost credit would stop F4 and fail the drain.
    Slice bench test=three_credits makes a write, a free by a decision and a join fall due in one
    cycle, and counts one pulse per learn.

The model left two more points to the specification. A learn that finds every way claimed or
just written reads its set again (the RTL's answer). Slice bench test=ager_learn takes that
branch with every way just written, when a new key's snapshot meets the ager's clear of a full
aged set. No run reaches it with every way claimed by other learns, since an entry reads only
when every older entry is in flight and the claims would have to build up through restarts.
The minimum EPOCH_LENGTH is given under the ager.
The ager gets no guaranteed share of free cycles, and the effect of starving it is given there.


Ordering rules
--------------

These rules are what the bench and the protocol models check.

* One key, one entry, one way. A key has at most one pending entry, and is valid in at most one
  way that no pending entry has claimed. A lookup never matches two ways.
* A lookup sampled at a slice's port at edge E answers with the newest learn or invalidate of its
  key sampled at edge E - 1 or earlier. It misses if that was an invalidate. It can also miss if
  the key is no longer pending and its way has since been replaced by another key or cleared by
  the ager. A hit never returns an older binding than the newest.
* A set that never holds more than four live keys (learned, and not invalidated or aged out)
  replaces no live key, so every lookup of a live key hits with its newest binding. The one
  exception is a learn of a new key that decides while a way of its full set is claimed by a
  pending invalidate, or was written by an invalidate or the ager during its compare. That way
  does not count as free, and the learn replaces the key in the oldest usable way. A key whose
  own way the ager clears during the compare counts as new.
* Credits are conserved. Per slice, the top's credits, the learns on their way to the slice, the
  valid entries, the returns registered for counting, the credits owed and the credit pulses on
  their way back always add up to PENDING_LEARNS. The credits returned equal the learns received.
* Learns in one slice take their macro cycles in arrival order, except that an entry whose read
  is in flight lets younger entries go ahead.
* End to end, if a forward descriptor leaves fwd_out at edge e, every reverse descriptor of the
  same key accepted at edge e + 1 or later sees its binding or a newer one, subject to the same
  replacement and ageing as above. A reverse descriptor accepted earlier can see either state.
  The rule holds with four cycles to spare, because the learn reaches the slice one cycle after
  F4 and the forward descriptor leaves at least two cycles after F4, while the lookup reaches the
  slice three cycles after its acceptance.

Protocol models
^^^^^^^^^^^^^^^

The order in which learns and lookups meet in the pending table and the set is the engine's
memory-ordering rule, so two Murphi models check it at the smallest size at which requests
collide. ``make model`` runs both, and every variant that turns one fix off, outside CI. In both
models one rule is one core_clk cycle.

The message model, rpm_messages, holds the top's F4 register, its credit count for the slice,
the shared learn and lookup buses and the slice's queue of pending entries, with the table
reduced to a hit or miss per key. A message that a state does not expect is an error. It checks
that credits are conserved, that a lrn_credit pulse never takes the top above PENDING_LEARNS,
that a learn arrives only with a free entry or an entry to join, that a lookup sees every learn
launched in an earlier cycle, that a key has one pending entry at most, and that F4 launches
within 13 cycles even with a lookup for the slice in every cycle. A bound of 12 fails, so 13 is
tight. It runs with one slice, two keys, PENDING_LEARNS of 2, a binding reduced to learn or
invalidate and lrn_wait after 2 cycles.

The pipeline model, rpm_slice_pipe, holds the ways of one set (valid, stamp, key, binding), the
pending entries in arrival order with their claims, the epoch, the ager and the owed-credit
count. It checks that a lookup returns the newest binding or a permitted miss (after an
invalidate, an eviction or ageing), that a lookup matches one way at most, that a key is in one
visible way and one pending entry at most, that two claims never name one way, that an
invalidate never clears a way claimed by another entry, that a learn always finds an unclaimed
way, credit conservation, and that from every state free cycles empty the pending table within 12
cycles. It runs with one set of two ways, three symmetric keys, two pending entries, a 1-bit
binding and epoch and stamp modulo 4 with an age limit of 2.

These are the results of ``make model`` with four threads. A failing run stops at its first
error, and the states explored until then vary by a few tens of percent from run to run.

.. list-table::
   :header-rows: 1

   * - Run
     - Fix turned off
     - Result
     - States
     - Time
   * - messages
     - none
     - no error
     - 196,548
     - 6 s
   * - messages_no_lrn_wait
     - lrn_wait hold-back
     - F4 wait bound broken
     - 58,512
     - 1 s
   * - messages_or_credit
     - owed-credit count
     - credits not conserved
     - 13,527
     - under 1 s
   * - slice_pipe
     - none
     - no error
     - 877,628
     - 57 to 70 s
   * - slice_pipe_no_ager_fix
     - ager skip and drop
     - lookup misses a fresh binding
     - 15,926
     - under 1 s
   * - slice_pipe_no_join_fix
     - join restart
     - lookup returns an older binding
     - 1,421
     - under 1 s
   * - slice_pipe_no_claim_fix
     - claimed way counts as gone
     - lookup misses a learned key
     - 262,637
     - 11 s
   * - slice_pipe_or_credit
     - owed-credit count
     - credits not conserved
     - 305
     - under 1 s
   * - slice_pipe_no_lookup_claim
     - lookups skip claimed ways
     - lookup hits a removed binding
     - 206,287
     - 7 s
   * - slice_pipe_no_claim_end
     - claim ends only with a write
     - lookup hits a removed binding
     - 795,832
     - 47 s

The whole target takes about three and a half minutes with its compiles.

The models leave out a second slice (with two slices and three keys the message model passed 44
million states without finishing in ten minutes), the ways, stamps and ager in the message model,
flow control behind the compare, the table clear and init_done, the one-cycle F4 stall of a chain
map access, and every set but one in the pipeline model. With two entries and two ways a learn
can never find every way claimed. Epoch ticks fall only between ager visits, which the minimum
EPOCH_LENGTH stands for. The ager's wait for a free cycle is not bounded, and the drain check
stops all input, so an entry that a stream of changing joins restarts forever is not caught. We
accept that, because each change needs a chain map write by software and lookups see the newest
binding throughout.

The models were written alongside the slice RTL, not before it. They found two holes in the
slice rules as first written, and the RTL had already closed both:

* An invalidate freed while its key is still visible. An invalidate that finds its key in a way
  claimed by another learn counts the key as gone and frees, but until that learn writes, the
  way still holds the old key. The RTL closes it because lookups skip claimed ways (rule 5 above).
* A restarted entry dropping its claim. A claimed learn turned into an invalidate by a join found
  nothing to clear and freed without writing, which made the evicted key visible again. The RTL
  closes it because a restart leaves a claimed entry waiting to write, so its claim ends with a
  write of zeros into that way (rules 6 and 7 above).

Slice bench test=claim_invalidate drives the first case and test=claim_restart the second.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Cell
     - Size (um)
     - Count
     - Level
     - Ports and clock
   * - key and state, one per way
     - fakeram_256x128
     - 16.72 x 84.0
     - 16
     - rpm_slice
     - 1RW on core_clk
   * - binding, one per way
     - fakeram_256x64
     - 16.72 x 42.0
     - 16
     - rpm_slice
     - 1RW on core_clk
   * - chain map
     - fakeram_256x64
     - 16.72 x 42.0
     - 1
     - rpm_engine
     - 1RW on core_clk, a register access takes one cycle from the forward path
   * - reverse descriptor buffer
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 4
     - rpm_engine
     - 1R1W, both clocks on core_clk, three written at R2 and one at R8

The macro pins are on one long edge on M4, and the macros block M1 to M4. Every macro sits behind
a wrapper. The kit's model of the register file has the wrong ports, so the project keeps its own
simulation model with the LEF's pins. A read of a row in the cycle of its write returns the old
row, which the reverse path never does, since R8 and R9 of one row are a cycle apart. The read
data is unknown after a cycle without a read, so the reverse path reads a held row again, as
described under the reverse pipeline.

With even hashing at full rate, each slice macro port carries 0.25 lookups, 0.25 learn reads and
at most 0.0625 binding writes per cycle, plus a few refreshes and ager visits. That is under 0.6
of the single port, which leaves the learns their free cycles.


Clocks, resets and test
-----------------------

Clock domains
^^^^^^^^^^^^^

core_clk drives everything except the register slave, which runs on fab_clk. A register access
crosses in a four-phase handshake. The fabric side raises a request with the address, write flag
and write data held stable while the request is up, and the core side answers with an
acknowledge, with its read data loaded into core flops at the edge that raises the acknowledge.
The fabric side takes it only after the acknowledge has passed its synchronizer. Core ready (out
of reset and tables clear) crosses on its own. Nothing else crosses, and every synchronizer
sits behind a wrapper. The control registers, counters and the chain map belong to the core
domain.

The fabric-side address, write flag and write data flops have no reset, and neither do the core
side's read-data flops. A reset on either side then never changes a payload that the other side
may still be sampling.

Core reset alone
^^^^^^^^^^^^^^^^

core_rst_n is asserted asynchronously and released through a synchronizer. The synchronized reset
clears fwd_in_ready, rev_in_ready, fwd_out_valid and rev_out_valid at once, because each is the
AND of its register and the synchronized reset, so no descriptor port takes or presents a
transfer at an edge that comes one core_clk period or more after core_rst_n falls. A reset that
falls closer to an edge may still let that edge's transfers happen, as the interface
specification describes under Resets. The control fields of the two output skid
buffers (fwd_out_strip, fwd_out_status, rev_out_push, rev_out_hit and rev_out_status) are cleared
in reset, because the clock of their bank runs while the reset is asserted, so they are 0 and
never unknown until the first descriptor leaves. The data, vrf and nhctx fields have no reset.
Every descriptor and learn in flight is lost.
The top's credits, the slices' tables, the buffer, the counters, CTRL and EPOCH_LENGTH return to
their reset values, and the chain map is cleared during the table clear. The top sends its
synchronized core reset to each slice, which registers it at its port. The descriptor ports
become ready at the 262nd core_clk edge after core_rst_n rises: two edges in the synchronizer,
one at the slice port, 256 for the table clear and three registers on the way to the ready.

Core ready goes low with the reset and rises only when all four slices and the chain map are
clear. It is synchronized into fab_clk, and while it is seen low the slave ends every access with
ERROR at once, including one already waiting for its acknowledge. A core reset in mid-access
would otherwise hold HREADYOUT low for the whole reset. When the acknowledge and a low core ready
arrive in the same fab_clk cycle, the access ends with ERROR. The core side acts on a request
only while core ready is high. The table clear takes 256 core cycles, far longer than the three
fab_clk cycles in which the slave sees core ready low and drops any request, so no stale request
is left when the core comes back.

Fabric reset alone
^^^^^^^^^^^^^^^^^^

A fabric reset leaves the core running with its configuration, and both descriptor paths go on
as before. The slave drops its request at once. Its payload flops have no reset and keep their
values, so a core that has already seen the request performs the write with the right address and
data, and a write takes full effect or none. The core acknowledges only while it still sees the
request, so a withdrawn request gets no acknowledge. The two fab_clk synchronizers (acknowledge
and core ready) are not reset by the fabric reset, so they keep showing the core's true state.
After the reset ends, the slave raises its first request only after three consecutive fab_clk
cycles with the acknowledge seen low, which covers an acknowledge still on its way. An access
that arrives in the meantime is held with wait states and then handled normally. The
synchronized fabric reset is released at the second fab_clk edge after fab_rst_n rises, so the
quiet cycles end at the fifth and the request rises at the sixth at the earliest. Its
acknowledge cannot be seen before the eighth, so HREADYOUT of that first access rises at the
ninth edge at the earliest.

The slave's address-phase flops have no reset either. An address phase sampled while the
synchronized reset is low is kept in them, and its data phase is held with wait states. Two flags
without reset follow it, set at the edge that samples it and at the next reset edge. The
synchronized reset rises two edges after fab_rst_n, so a phase that is still held two edges after
it was sampled, with the synchronized reset still low, was sampled while fab_rst_n was low, and the
slave then refuses it with the two-cycle ERROR. A phase sampled at the first or second edge after
fab_rst_n rises, unless that edge is the reset's first, is taken at the first edge after the
synchronized reset ends and served normally. A third flag records whether the previous edge was
outside the reset, so that at the reset's first edge the slave refuses an address phase sampled
there at once. At that edge it also ends a data phase that the reset cuts off before the core's
acknowledge with ERROR. The slave therefore never ends a transfer with OKAY that it has not
performed, and the bus masters may run through a fabric reset. At power-up the flags hold arbitrary
values and can look like a cut-off transfer, so HREADYOUT and HRESP settle by the fourth fab_clk
edge of the reset. After that, with no master driving, HREADYOUT is high and HRESP OKAY for the
rest of the reset.

Test
^^^^

Scan is full and muxed-D. The modes are func (scan_en = 0, test_mode = 0) and shift (both 1),
set by case analysis. test_mode holds the synchronized resets inactive, so shifting never resets
a flop. Each slice registers core_rst_n at its port and uses the OR of that register and
test_mode as its internal reset, because the port register is itself in a chain.

Chains stay within one clock domain, so none needs a lockup latch. Each slice has four chains on
scan_in[3:0] and scan_out[3:0]. The top has eight. Chains 0 to 6 hold core_clk flops and thread
the sixteen slice chains, and chain 7 holds the fab_clk flops of the register slave. The macros
are outside scan.

Clock gates use one wrapper around ICGx1 with its test enable on scan_en, so every gate is open
in shift. We gate banks loaded by one enable. The slice has two gates per pending entry (key and
set, binding and flag), 20 in all. The top has 82: two in each of the four skid buffers, four in
the forward pipeline, one each for the learn bus, R2, the buffer's head read and the header
stage, two in the registers (EPOCH_LENGTH and the held low word) and 64 for the buffer's side
flops, one per row. The per-row gates take the top well past the few dozen per level that we set
out to keep to, and they stay listed until the clock tree shows their cost.

scan_en and test_mode are not registered at the slice port, since they are static in each mode.
The RTL ties every scan_out to 0, and the chains are stitched at layout.


Floorplan
---------

Partition
^^^^^^^^^

In the partition's own frame the port edge is the south edge, and the macros stand upright along
the north edge in three pairs. Each pair faces a channel between its two macros, where the logic
that reads those pins is placed::

   north edge
   | K0 MY | ch0 | K1 R0 || B0,B1 MY |  ch1  | B2,B3 R0 || K2 MY | ch2 | K3 R0 |
   front strip: port registers, arbitration, ager, response register
   south edge: every pin

K is a key and state macro (84 um tall) and B a binding macro (42 um, stacked in pairs, so each
pair is as tall as a K). ch0 and ch2 hold the key compares of ways 0 and 1 and of ways 2 and 3,
next to their read pins, with the hold buffers those pins need. ch1 holds the pending table, the
binding select and the pending override, right above the lookup register at the middle of the
port edge. Four hit bits, four valid bits and four 7-bit stamps (36 wires) cross from ch0 and
ch2 to ch1, where the learn decision and the ager use them. The key and set reach ch0 and ch2 on
M3 inside the channels and on M5 over the macros.

The outline of the first placements was sized for the planned 21,000 cells. The synthesized
count is far lower, so the outline was sized again to keep the 54% target, and K1 and the B0/B1
pair, and the B2/B3 pair and K2, now stand back to back. Their facing sides carry no pins, and the
macros' M4 supply stripes stop 48 nm short of each edge, so they abut with no gap and no halo.
The width is then the six macro columns, ch0 and ch2 of 8 um and ch1 of 18 um, with a 2 um halo
on each side of each channel:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 146.34 x 97.47 um (1.50:1, 14,264 um2)
   * - macros
     - 4 x 16.72 x 84.0 + 4 x 16.72 x 42.0 = 8,430 um2
   * - standard-cell area, fill excluded (run s5)
     - 2,375 um2
   * - utilization of the rows left by macros and halos (run s5)
     - 53.1%

The front strip is the one free height. It is sized from the synthesized cell area times the
growth to the routed layout (1.27 to placement, then 1.05), over the 54% target, which gives
11.16 um and 361 rows. ch1 is 18 um rather than 20, which keeps the outline within 1.45 to 1.55
at that target. The outer macros stand against the west and east edges and all six against the
north edge, which need no halo inside the partition. ch0 and ch2 are narrower than 14 um, so
their short rows get no tap cells of their own and are covered by the end caps. The placement
check passes on them. The first outline (160.33 x 95.85 um, 1.67:1, runs s3 and s4) kept 4 um of
halo without rows between the back-to-back macros.

The partition routes on M1 to M6. A third of its M6 tracks belongs to the top, for the bus
between the two neighbouring engines. We take that third as interleaved stripes over the whole
height, groups of 32 M6 tracks in every 96 (a period of 6.144 um), with one group centred on the
horizontal mid-line so that the mirrored instances line up with the others. Groups of 8 in every 24
would leave 1.02 um between them, less than the 1.58 um that a pair of the slice's M6 supply
straps needs (two 0.288 um straps 1.0 um apart). A single band would
leave the upper third of every macro without M6 straps or M7 vias, and a worked case gave 2.8%
of drop in that band alone. The partition's M5 and M6 straps and its signal wires stay out of the
reserved stripes.

Top
^^^

::

   y 283  | u_slice0 R0 | ch | u_slice1 R0 |   north edge: AHB-Lite, clocks and resets at the channel
   y 186  |        spine, 88 um             |   west: fwd_in, rev_out   east: rev_in, fwd_out
   y 97   | u_slice2 MX | ch | u_slice3 MX |
   y 0    x 0       146  156            303      south edge: test ports at the channel

With the final slice outline the engine is 302.67 x 283.23 um (85,725 um2): 146.34 + 9.95 +
146.34 um wide and 97.47 + 88.29 + 97.47 um tall. The north row faces south and the mirrored
south row faces north, so all four port edges face the spine. The slice origins snap to the row
and M6 track grid and are set by the floorplan script. The channels between slices are 9.95 um
wide and plain. They carry the AHB-Lite bundle (113 wires) and the test ports with repeaters.

The spine is at least 80 um (below), and the die's height is rounded up so that it holds whole
rows of bumps. With an 80 um spine the die would be 275.1 um high, the sixth row of bumps would
stand on its edge, and five rows (30 bumps) would carry the engine's power. The spine is therefore
88.29 um, and the die holds six rows of six bumps.

The spine holds all the top's logic and macros. Its height is set by the wires that run along it
past its macros. At the centre these are:

.. list-table::
   :header-rows: 1

   * - Bundle
     - Wires
   * - forward descriptor (valid, ready, data, vrf, strip, status)
     - 284
   * - reverse descriptor (valid, ready, data, vrf, push, nhctx, hit, status)
     - 314
   * - shared learn bus (a valid per slice, invalidate, index, key, binding)
     - 197
   * - shared lookup bus (a valid per slice, tag, index, key)
     - 138
   * - responses of two slices
     - 144
   * - credits, waits, init_done, epoch_tick
     - 13
   * - total
     - about 1,090

At the west end the fwd_in and rev_out bundles (692 wires) pass the chain map. The five macros
stand in one row along the spine's south edge, the chain map near the west end with its pins
towards the forward parser and the four buffer macros near the middle in two mirrored pairs. Over
the macros and their halos (44 um) only M6 runs lengthwise, because the macros block M1 to M4.
An 80 um spine leaves 36 um of clear M4 (750 tracks at 48 nm) and 80 um of M6 (1,250 tracks at
64 nm), about 2,000 lengthwise tracks. With a fifth of the M6 tracks taken by straps, the 1,090
wires use about 60% of them. A spine of 48 um would leave 6 um of M4 beside the chain map for 692
wires, which is why it is at least 80 um. The first global route of the top (run e1, spine 80.2 um)
confirms it: the 67 gcells that overflow by one track lie at the chain map's west edge and between
the buffer regfiles, and none in the channel past the chain map.

The top routes signals on M1 to M7 and no M6 over the slices, whose M6 holds the reserved
stripes. M8 and M9 carry power only. The top's M5 straps in the spine stand where both slice
columns keep their port edge clear of pins, around the slices' own strap pairs, so that every slice
pin is reached on M5 from the spine and never from M6 over the slice.

Clock tree
^^^^^^^^^^

core_clk enters at the north channel and runs down it to the centre of the spine, the root of the
tree. Each slice has its clock pin near the middle of its port edge (x = 72.0 um in its own frame,
midway between two M5 strap pairs), so the four branches are equal. The top's tree delays its boundary
registers by the slices' own insertion delay, as their timing views give it. fab_clk enters
beside core_clk and serves only the register slave at the north end of the spine centre.


Power
-----

The bumps sit on a 50 um grid from (25, 25) um in the engine's frame. Bump (i, j) at
(25 + 50i, 25 + 50j) is VDD when i + j is even and VSS otherwise, and every pad lies wholly inside
the die. The 302.67 x 283.23 um engine holds 6 x 6 = 36 bumps (18 VDD, 18 VSS), 12 of them over the
spine. Each slice instance lands at its own offset to the grid:

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Bumps
     - Bump positions in the slice's own frame (um)
   * - u_slice0
     - R0
     - 6
     - x 25, 75, 125 and y 39.24, 89.24
   * - u_slice1
     - R0
     - 6
     - x 18.71, 68.71, 118.71 and y 39.24, 89.24
   * - u_slice2
     - MX
     - 6
     - x 25, 75, 125 and y 22.47, 72.47
   * - u_slice3
     - MX
     - 6
     - x 18.71, 68.71, 118.71 and y 22.47, 72.47

The top's grid runs M7, M8 and M9 straps to the bumps, and the slices' M6 straps join the top's M7
wherever they cross. Each bump feeds the M9 straps of its rail under its pad, which is modelled as
an area and not a point.

The requirement allows 3% static drop per rail at 1.25 times storm power. Static drop scales with
current, so at storm power the two levels together get 3% / 1.25 = 2.4%. We give 0.6% to the
inside of a slice and 1.8% to the top's grid (about 4 and 13 mV of 0.7 V), and sign-off holds
each level to its share at the workload's power. A script of the project runs each of the four
instances at 1.25 times storm power with its own bump offset and reports each rail against 3%.

The requirement's SRAM figures (3.0 mW per 256x128, 1.8 per 256x64 and 1.2 per 64x64 at full
rate) are estimates. Sign-off's power check takes the kit's Liberty views instead, which charge
1.345 pJ at each edge of every clock pin, enabled or not. That gives 3.0 mW for each single-port
SRAM and 6.0 mW for a 64x64 regfile, whose two ports each have a clock pin. Sign-off's figures are
therefore above the requirement's for the 256x64 and the regfiles, and the drop below is taken at
them. The storm run (test=workload) gives the activity:

.. list-table::
   :header-rows: 1

   * - Item
     - Power at the workload (mW)
   * - one slice, from the slice's sign-off run (s5)
     - 51.5
   * - the top's own cells and five macros (run e6)
     - 53.4
   * - one buffer regfile
     - 6.25
   * - engine, sign-off's total in run e6
     - 259.5, or 3.0 W/mm2 on the die

That is well above the 1.6 W/mm2 at which a plain grid on 50 um bumps drops 1.3%, so the top's
grid is denser than the slice's. M7 straps of 0.544 um stand 5.4 um apart a net and land on
every M6 strap of the slices. M8 straps are 2.0 um wide at 6 um a net (the widest M8 wire), M9
straps 3.0 um wide at 8 um a net, so each 16 um pad covers two or three straps of its net. Over
every SRAM a macro grid adds 0.312 um M5 straps, a pair every 2.16 um, down to the macro's M4
supply stripes.

Run e4, with 1.6 um M8 and M9 at 8 um and 0.12 um SRAM straps, dropped 2.68% (VDD) and 2.36%
(VSS) against the top's 1.8%, with the worst points at the buffer regfiles and at u_slice1's
supply pins. Run e5, with the grid above on the first outline, dropped 1.52% and 1.61%. In run e6,
on the 302.67 x 283.23 um die with 36 bumps, sign-off finds 1.38% on VDD (at the answer regfile)
and 1.51% on VSS (at regfile g_window[1]). The project's script for each instance adds 1.25 times
the top's drop at that instance's supply pins in that run to 1.25 times the slice's own drop (VDD
0.44%, VSS 0.39% in run s5). The worst rail is u_slice2's VSS at 2.16% of the 3% limit:

.. list-table::
   :header-rows: 1

   * - Instance
     - VDD (%)
     - VSS (%)
   * - u_slice0
     - 1.81
     - 2.04
   * - u_slice1
     - 1.92
     - 1.89
   * - u_slice2
     - 1.87
     - 2.16
   * - u_slice3
     - 2.08
     - 1.99

These figures rest on the SRAMs' typical-only views and on sign-off's power for them, so they are
estimates as far as the macros go.


Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - setup and hold uncertainty
     - 27 ps and 8 ps, every clock and mode
   * - derates
     - 5% early and late on cells and nets, 10% on the typical-only macros
   * - forward ports (fwd_in_*, fwd_out_*)
     - input 355 ps, output 400 ps, from the mean clock arrival
   * - reverse ports (rev_in_*, rev_out_*)
     - input 445 ps, output 320 ps
   * - AHB-Lite ports
     - 1.0 ns each way on fab_clk
   * - slice boundary
     - a register on both sides, 400 ps to the top on each side; from release 1.8 a minimum of
       30 ps at the slice's inputs and 15 ps beyond its outputs
   * - scan ports
     - 30% of the period each way
   * - Vt
     - LVT first, SLVT only on critical cells and at most 25% of instances

Setup is timed at SS, 0.63 V, 100 C, and hold at SS and FF. Each port group has a register right
at its edge, ready included, so the port budgets see a flop on each side.

The slice's boundary budget of 400 ps covers the top's launch register (about 60 ps), the crossbar
trip from the spine with its repeaters (about 250 ps) and 90 ps of skew between the two trees.
The slice keeps 489 ps for its own port wire and register. Flat timing across the hierarchy
refines the split.

Minimum budgets at the slice boundary
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Up to release 1.7 the slice's constraints gave every port a minimum delay of 0 ps from the mean
clock arrival at its registers. A port register clocked late against that mean then needs about
30 to 40 ps of delay in front of it at FF (the 5% derates on the slice's tree, its skew and the
flop's hold time), so the slice padded almost every input: 953 of the 1,477 hold buffers of the
1.125 GHz slice stood on input ports, and the engine carries them four times.

The top can give most of that delay for free. Each slice input is launched by a register of the
top and crosses the channel through the crossbar's repeaters. We measured the arrivals in flat
timing on release 1.7's routed layouts, one corner a session (make boundary-arrivals-1.7). Each
figure below is the earliest data arrival at the first cell inside the slice, less the mean late
clock arrival at that slice's registers, so the derates and the skew between the top's tree and the
slice's tree are already taken off.

.. list-table::
   :header-rows: 1

   * - Release 1.7, over four instances
     - 1.125 GHz, FF
     - 1.2 GHz, FF
     - 1.125 GHz, SS
     - 1.2 GHz, SS
   * - inputs, earliest
     - 5.0 ps (u_slice0 lrn_bind[31])
     - -3.6 ps (u_slice0 lrn_key[43])
     - 33.2 ps
     - 12.3 ps
   * - inputs, median of the groups lkp_key, lrn_key and lrn_bind
     - 74 to 85 ps
     - 61 to 79 ps
     - 154 to 171 ps
     - 132 to 157 ps
   * - instance pins under 30 ps, of 1,340
     - 95
     - 206
     - 0
     - 34
   * - top's launching registers against the slice's early mean
     - -24 to +7 ps
     - -33 to +2 ps
     - -31 to +19 ps
     - -42 to +2 ps
   * - outputs, earliest margin beyond the boundary
     - -13.8 ps (u_slice0 init_done)
     - -3.7 ps (u_slice0 lrn_credit)
     - -13.8 ps
     - -6.0 ps

The earliest arrival over all four instances and both grades is -3.6 ps, so a budget taken from it
would recover nothing. The short paths are few and scattered (single bits of the learn and lookup
buses into u_slice0, the slice next to the learn and lookup registers), while the median bit
arrives 60 to 85 ps after the mean at FF. So the budget is set where the slice's own need ends and
the top is made to hold the rest:

* The slice takes 30 ps at every data input and 15 ps beyond every output, in functional mode and
  in shift, where the top's registers shift on the same tree and wires
  (constraints/rpm_slice_r18_func.sdc, rpm_slice_r18_1200_func.sdc and rpm_slice_r18_shift.sdc).
  At 30 ps a trial of the 1.125 GHz slice kept 1,203 hold buffers and at 45 ps 759, against 1,477
  at 0 ps. Every data input that meets one register alone also gets a port buffer, which the hold
  buffers used to stand in for, and the released slices keep 577 and 669 hold buffers at the two
  grades.
* The slice's timing models, written from those constraints one corner a session, carry the hold
  need that is left as a hold arc at every data input (make check-lib-hold-1.8). The top's hold
  repair and its own sign-off time every path into a slice against those arcs, so a short path is
  padded in the top, next to its launching register, and counted there (hold cause "partition
  pins").
* The measured margin beyond the outputs is under 15 ps on 25 of 316 pins at FF, which the top's
  timing holds the same way through the models' clock-to-output arcs (hold cause "partition
  outputs").
* Flat timing across both levels at SS and FF, with the 8 ps hold uncertainty, is the proof
  (make flat-timing at each grade), and the arrivals are measured again on the release's own
  layouts (make boundary-arrivals-1.8).

From release 1.8 the hand-off also carries the slice's own constraints for each mode and corner
(rpm_slice_func_SS.sdc and so on, written out by make slice-handoff-sdc-1.8), with these budgets and
this derivation, so that a chip team can time the slice on its own. The top's hand-off SDC files are
unchanged, because the budgets are the slice's.

The hardest stage in the plan is R6, from the macro clock to the register behind the binding
select. The budget below rests on the typical-only macro views, so it is an estimate:

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - macro read, 218 ps with 10% derate
     - 240
   * - wire from the read pins to the channel compare
     - 40
   * - 120-bit compare
     - 150
   * - pending override and binding select
     - 100
   * - setup, uncertainty and OCV
     - 110
   * - total, of 889
     - 640

The pending compare does not appear here, because it runs on registered keys during the macro
read. The macros need 50 ps of hold in their views, and the channels keep room for a few buffers
at each macro input, repaired at FF.

The placed slice (run s2, SS, ideal clocks) meets with +79 ps. Its worst path runs from lkp_key_q
through the pending compare into the read stage, and the next from the pending keys into the entry
phase registers (+86 ps). The R6 path is not among the worst. Hold, FF and the clock tree have not
been run on either level yet.


Throughput
----------

The engine moves one forward and one reverse descriptor every cycle when keys hash evenly (the
slices taking each path's keys in turn; random keys, as in test=workload, are even on average) and
at most one forward descriptor in four writes a binding. Every good forward descriptor sends a learn
or an invalidate, so each slice sees 0.25 learn reads per cycle, and at most 0.0625 writes. The
forward path stalls only for a chain map access by software (one cycle each), for a slice without
credit, and for fwd_out_ready. The reverse path stalls only when its 64 rows are full and for a
held-back lookup.

The bench's storm run (test=workload) draws every key at random, as hashed traffic gives them. Every
fourth forward descriptor writes a binding, for a new flow or a changed chain, and the rest refresh
known flows, while the reverse path runs at full rate behind. Over its window of 2,400 cycles the
run counts exactly, so that one lost cycle shows:

.. list-table::
   :header-rows: 1

   * - FIGURE
     - Storm (test=workload), run s5
     - One hot slice (test=hot_slice), lrn_wait at 16, run s5
     - One hot slice, lrn_wait at 8, run s6
   * - cycles, hot_cycles
     - 2,400
     - 1,500
     - 1,500
   * - fwd_descriptors, hot_fwd_descriptors
     - 2,400
     - 154
     - 282
   * - rev_descriptors, hot_rev_descriptors
     - 2,400
     - 1,425
     - 1,375
   * - fwd_stall_cycles, hot_fwd_stall_cycles
     - 0
     - 1,346
     - 1,217
   * - rev_stall_cycles, hot_rev_stall_cycles
     - 0
     - 75
     - 125
   * - fwd_per_cycle, hot_fwd_per_cycle
     - 1.000000
     - 0.102667
     - 0.188000
   * - rev_per_cycle, hot_rev_per_cycle
     - 1.000000
     - 0.950000
     - 0.916667

A stall cycle is one in which the source offers a descriptor and the engine's ready is low. The
storm gave the same counts with eight other seeds of the reference model, and again in run s6.

Outside the even-hash condition the rates fall. In test=hot_slice every return packet looks up
slice 2, and about nine in ten of slice 2's learns write a binding. Slice 2 takes a lookup every
cycle, and its learns get only the cycles that lrn_wait frees, about one in 12 with lrn_wait at 8.
A quarter of the forward descriptors have learns for slice 2, so the forward path holds on that
slice's credits and moves about 0.19 descriptors a cycle, while the reverse path loses one cycle
per hold-back and moves 0.92. The forward path slows but never stops, and its longest gap is 24
cycles in run s6. With lrn_wait at 16 in run s5 the learns got about one cycle in 20, the paths
moved about 0.10 and 0.95, and the longest forward gap was 40 cycles. The threshold behind these
rates is discussed under lrn_wait.


Sizing
------

PENDING_LEARNS is 10, and any value from 6 to 10 is accepted. A learn holds its entry from its
arrival to its free, and its credit then takes three more cycles back to the top's counter.
Without waits for free cycles a refresh returns its credit 9 cycles after F4 spent it and a
written learn 10 cycles after, so ten entries carry about one learn per cycle per slice against
the 0.25 of the storm and absorb a burst of ten learns to one slice without stalling F4. Fewer
entries lower the burst that a slice absorbs before the forward path holds.

The first synthesis of the slice gave these counts, about 920 cells per entry:

.. list-table::
   :header-rows: 1

   * - PENDING_LEARNS
     - rpm_slice cells
   * - 6
     - 9,284
   * - 8
     - 11,186
   * - 10
     - 12,964

We set PENDING_LEARNS to 10, the value nearest the planned 21,000 cells. The slice is still far
below that figure, and we correct the plan rather than the design. The 21,000 assumed that a
quarter of the cells were flops of a larger table. The function as specified needs about 2,800
registers per slice (2,820 in run s2), and neither padding the slice nor cutting its function
would serve. The counts that the documents now use are these:

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - Synthesized
     - Source
   * - rpm_slice
     - 21,000
     - 12,295 cells, 13,842 instances placed, 2,820 registers
     - run s2, PENDING_LEARNS 10
   * - rpm_engine, own cells
     - 17,000
     - 16,456 cells, 6,660 registers, 82 clock gates
     - first synthesis of the top
   * - engine
     - 101,000
     - about 16,500 + 4 x 13,000 = 68,000 instances and 37 macros
     - sum of the above

The engine is therefore about two thirds of the size in the first estimate. The slice outline
follows the synthesized count at the same 54% utilization, and the top's die follows the slice
outline. Both are set at RTL freeze from these counts. The area, utilization, spine and power
density figures in this specification are estimates from the same counts.


Verification
------------

The self-checking testbench is written from this specification and the interface specification,
against a reference model that generates its cases (``make bench-cases``). Every run is made in
Verilator and in the four-state simulator at a core_clk period of 0.889 ns, and the slice is
signed off with the top's bench at dut.u_slice0. The storm run drives both paths at full rate
with one forward descriptor in four writing a binding and all four slices busy, and its activity
feeds the IR analysis.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - test=workload
     - the storm, with keys drawn at random, and the exact counts and rates of the section on
       throughput over the steady window
   * - test=latency
     - spaced reverse traffic with hits, misses and headers not looked up, FIGURE rev_latency_max
   * - test=backpressure
     - rev_out_ready and fwd_out_ready held low, the 64-row buffer and the bound of 67, and R9
       held for many cycles at a time, which fails unless the held row is read again
   * - test=learn_order
     - the second learn of a key at every gap from 0 to 13 cycles, joins against a current
       stamp, a chain map change between two learns of one flow, a refresh against an older
       learn's claim, 2,400 learns of joins and frees for the credit count, and joins that
       change one bit of the binding (bit 54, set and cleared) at every gap from 0 to 9 cycles
       behind a refresh, which must restart it
   * - test=hot_slice
     - every return packet on slice 2 while the forward path runs, lrn_wait and the held-back
       lookup, with a check that the forward path keeps moving, and the counts and rates of both
       paths (FIGURE hot_*)
   * - test=headers
     - NSH lengths and MD types, the port rule, reverse headers that are not looked up and
       misses with every byte returned, MD type 1 on the way back
   * - test=aging
     - EPOCH_LENGTH of 256, stale ways that turn 64 while lookups take every slice's port (the
       ager waits for a free write cycle), new flows during the ager's walk, and flows that must
       be gone after 128 epochs. Then a write of 5, which must read back as 32 and give epochs
       of 32 cycles, so that keys in 16 sets spread over the walk hit at 40 epochs and are gone
       at 200
   * - test=chain_map
     - register map, ERROR cases, the held low word, reads and writes while the forward path is
       stalled, remap and unmap in mid-traffic with the invalidates that follow, and EPOCH_LENGTH
       writes of 0, 1, 31, 32 and 33 read back
   * - test=core_reset
     - core resets in mid-traffic and at every phase of the register handshake, traffic from the
       first cycle after each. Three of the resets fall 5 ps and 300 ps before a rising edge and
       5 ps after one, with every descriptor port moving. One reset comes while slice 0 holds ten
       pending learns behind lookups that take its port, and none of their keys may hit after it
   * - test=fab_reset
     - fabric resets in mid-access with traffic running, short resets around the acknowledge,
       and the first read after each, which must not take a stale acknowledge or its data. A
       reset that cuts a MAP_HIGH commit must leave the entry whole, so its two words are read
       back as a pair, both old or both new. Fabric resets 5 ps and 950 ps before, and 5 ps after, the
       edge that ends a read or a write, which must end normally
   * - test=pending_full
     - in every slice, full sets and a fifth key behind four, lookups on the slice's port while
       thirty keys are learned three times over (joins at every entry, invalidates among them),
       ten learns through F4 without a hold once every credit is back, invalidates of keys in
       the table, an older entry sent back by joins while younger learns claim its set, the
       reverse buffer filled from row 0 with rev_out stopped, and in every slice new bindings for
       the key in way 0 or 1 of ten full sets, sent back to back behind lookups, so that every
       entry holds its claim for many cycles before it writes
   * - test=ager_pending_fabric
     - from power-up, lookups on the other slices and then on slice 0, so that slice 0's ager
       stops in the sets from 64 (set 68 in the committed case) and waits to clear an aged set
       there, EPOCH_LENGTH of 32 until the stamps equal the epoch again after 128 epochs,
       then learns of the same bindings, which must rewrite the way that the ager waits to clear
       and hit. Then EPOCH_LENGTH of 256 and idle slices, keys in scattered sets 31 to 62 of
       every slice with set 47 two epochs younger, all hitting at epoch 40 and all gone at epoch
       82, so that a walk out of set order that passes over a set fails. After a core reset, with
       the chain map, CTRL and EPOCH_LENGTH written again, a fifth key learned into a full set of
       slice 1 right behind an older learn, so that it takes entry 1, then joined with a new
       binding every few cycles while lookups of the set hold its write back. A key of the set
       that has missed once must never hit again, because a restarted entry keeps its claim.
       Last, fabric resets of one to six cycles, alone and right behind a read, each followed by
       a read in the first cycle after it, which must end with OKAY and its data and whose
       HREADYOUT must not rise before the ninth fab_clk edge after fab_rst_n rises

A few checks run in every case. fwd_in_ready and rev_in_ready must rise together at exactly the
262nd core_clk edge after core_rst_n rises, at power-up and after each core reset, and both
readies and both valids must be low at every edge at which core_rst_n is already low (the RTL has
no delay on that path). The bench takes every transfer as the ports stand at the rising edge
itself, so a reset between the falling and the rising edge counts as it does in the engine.
rev_in_ready may fall for at
most four cycles while fewer than 64 descriptors are held, and no more than 67 may be held.
ahb_hreadyout must be high whenever no transfer is in its data phase, and in a fabric reset as the
Bajada-RPM interface specification gives it in its section Verification. An access may take at
most 16 wait states.

All twelve runs pass on the RTL as committed, in both simulators. test=workload gives 2,400
forward and 2,400 reverse descriptors in 2,400 cycles with no stall cycle, and test=latency a
largest L of 10.

The slice also has a directed testbench of its own, which drives one rpm_slice at exact cycles
against its own scoreboard. It places learns, invalidates, epoch ticks and core resets at cycles
that the top cannot reach, and checks lrn_credit edges to the cycle. The slice's sign-off runs
its eight runs beside the top's bench, and ``make bench`` runs them in both simulators. All eight
pass on the RTL as committed, in both simulators.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - test=basic
     - response and credit edges of a new key, a refresh and a join, invalidates, lrn_wait after
       16 lost cycles (8 in the ECO's copy of the bench), mixed traffic, and core resets with the
       pending table full, after which the keys must miss from the first lookup and no credit may
       come back
   * - test=ager_learn
     - a learn at every offset across the ager's visit of an aged set, a learn under a stamp 40
       epochs old (written, and kept past the old stamp's age), and a refresh whose stamp equals
       the epoch only after the ager's read, in each way
   * - test=claim_invalidate
     - an invalidate freed against another learn's claim, with lookups of its key on the claimed way
   * - test=claim_restart
     - a claimed learn turned into an invalidate by a join at every phase of the entry
   * - test=all_claimed
     - up to eight keys in one set with joins and lookups in most cycles, one way per key at the end
   * - test=three_credits
     - a write, a free by a decision and a join falling due in one cycle
   * - test=early_free
     - a refresh of a key whose way a fifth key has claimed
   * - test=write_join
     - joins at every gap from 1 to 8 cycles, unchanged joins at their exact credit edges, joins
       that change one bit of the binding or only the invalidate flag

The landing check also runs mutants and line and branch coverage at both levels. With both
benches the slice's mutant check catches 30 of the 30 mutants drawn over all modules (one more is
proved equivalent) and 20 of 20 in the control draw, and coverage reaches 269 of 269 lines and
78 of 78 branches. The top's bench alone, which is what a release counts, catches 29 of those 30
(96.7% against 85%) and 20 of 20 in the control draw. It used to catch 25. Four runs gained the
cases that reach the other four. They are a join that changes only bit 54 of the binding
(test=learn_order), a pending entry that a core reset must clear (test=core_reset), a claim on
way 0 or 1 held by entry 5 before its write (test=pending_full) and the ager waiting on a set
whose index has bit 6 set (test=ager_pending_fabric). The one left, the inverted OR of the join's
invalidate flags, only restarts an entry whose join changes nothing, since every invalidate from
the top carries a binding with SI 0 and every learn one with SI above 0. That delays the entry
by a few cycles and changes no descriptor or binding at the top's ports, and the slice bench's
test=write_join catches it at its credit edge.

The top level's mutant check left four survivors in run e5: the inverted held mask and a walk
order bit of the ager, a phase mutant of the pending table and a quiet-count mutant of the
register crossing. test=ager_pending_fabric catches each of them, and the next whole run caught
30 of 30 and 20 of 20 at the top. With the reverse buffer of A1 in the design review the top's
check catches 30 of 30 and 19 of 20. The survivor holds open the clock gate of row 0's vrf and
status flops whenever the tail points at row 0. A row now stays in use until R9 hands it on, so
with the tail at row 0 and row 0 in use all 64 rows are in use and row 0 is the oldest, which has
been answered and read into R9 already. The mutant therefore reloads those flops only while their
contents are no longer needed. By this argument no input makes a difference at an output, so no
run can catch it. The check's own proof did not decide it in its time.

One case of the slice rules is still not driven by any run: a learn that finds every way claimed
by other learns. The protocol models cannot reach it at their size, and the slice takes the same
branch when every way was just written (test=ager_learn).

The project's own checks cover what sign-off does not measure:

.. list-table::
   :header-rows: 1

   * - Check
     - What it covers
     - Result
   * - scan shift simulation
     - every chain of the slice's stitched netlist and of the top's scan-stage netlist with real
       slice chains, each bit out exactly L shift clocks after it went in, known and with the
       chain's polarity
     - second scan and reset run, on the layouts of run e5: every chain passes (four of 705
       cells in the slice, eight of 104 to 2,552 at the top)
   * - four-state reset check
     - every control output of the top and the slice is 0 or 1 at every sample from the fourth
       edge of the power-up reset to the end of the run. The run covers that reset and the time
       after it, 500 cycles of traffic (descriptors with learns and hits, or lookups and learns
       at the slice, and register accesses), a core reset in mid-traffic and the time after it,
       and at the top a fabric reset that cuts an access and the time after it. It fails if no
       traffic got through
     - the top's RTL, the slice's RTL and the slice's stitched netlist pass. The first run had
       failed the top on 7 bits of the output skid buffers, which now have a reset value. The
       copy of the slice without the reset of its credit count still fails, at power-up
   * - floorplan check of the slice, in CI
     - the placed slice and the flow's settings against utilization, halos and keep-outs, pin
       sides, macro orientation, the reserved M6 stripes, scan chains and routing layers
     - on every landing, on the placed slice, and on the final layout (55.4% in run s4)
   * - floorplan check of the top
     - SLVT share of the top and the engine, channel widths, an M4 track in the spine beside the
       chain map for each fwd_in and rev_out wire (in the floorplan script and on the layout),
       pin sides, slice orientation, signal layers and the reserved M6 over the slices
     - passes on the final layout of run e5: engine 3.5% SLVT, channels 9.978 um, 795 M4 tracks
       for 692 wires
   * - IR feed points, in CI
     - the feed points in the top's sign-off configuration against those that the bump stage
       writes from the grid as built
     - on every landing
   * - IR per instance
     - each slice instance at 1.25 times storm power with its own bump offset, against 3%
     - run e5: worst 2.49% (u_slice1, VSS), an estimate as far as the SRAMs go
   * - flat timing
     - both levels' sign-off netlists and parasitics, each slice instance with its own, at SS
       for setup and at SS and FF for hold, in both modes
     - see the runs table

Sign-off's gatesim runs the bench on both levels' netlists from three random starts and from all
ones, with the memories filled the same way, which covers the netlist runs from random and
all-ones chain map contents that the design review calls for. Each check of the project's own
has been seen to fail on a bad input (``make scan-sim-fails reset-xcheck-fails
check-floorplan-fails check-engine-fails check-sources-fails engine-ir-instances-fails
flat-timing-fails``). Sign-off's faults check plants such an input for each of them again at every
full run, from the ``[[fault]]`` entries of both configurations, and the check must fail on it.


ECO of release 1.2
------------------

Release 1.2 changes only the point at which the slice raises lrn_wait, from 16 lost cycles to 8,
for finding B4 of Design review, section Review at release 1.0. The reason for 8 and the
measurement behind it are given under lrn_wait. The RTL in rtl/ stays frozen at 16.
``make learn-wait`` applies eco/learn_wait/rtl.patch to a copy of the sources in the build
folder, where the wait count becomes 4 bits, holds at 8 and drives lrn_wait from wait_q[3]. The
testbench files are locked, so eco/learn_wait/tb.patch lowers the slice bench's wait limit from
16 to 8 in the same copy.

The layout is not redone. flow/rpm_slice/learn_wait_eco.tcl rewires the routed slice of release
1.1 (run s5) in metal only, and no cell is added, removed, resized or moved. The two enable pins
of the count that read wait_q[4] now read wait_q[3], and the port lrn_wait moves from the inverter
of wait_q[4] to an inverter of wait_q[3] that the count's adder already had. The four nets of bits
3 and 4 and of lrn_wait are routed again, and nothing else changes (nets_rerouted = 4 in run
s6). The register wait_q[4] stays in the layout and in its scan
chain, but no function reads it, and its next state stays 0 from reset because the count stops
at 8. The patched RTL's netlist has no such register.

Two sign-off configurations cover the ECO, signoff/rpm_slice_learn_wait.toml for the slice and
signoff/rpm_engine_learn_wait.toml for the top. The slice's frozen check holds its ports, pins,
pin order, outline, clock tree, placement and base layers equal to release 1.1, and its equiv and
rtl checks prove the ECO'd netlist against the patched RTL, synthesized again. The top's layout
is that of release 1.1 byte for byte, so its configuration has no frozen table, and make
check-engine-frozen compares the two DEFs section by section to show it unchanged. Two faults
are planted for the ECO. The ECO script without the rewire of the output
(tests/faults/learn_wait_no_output.patch) must fail the equivalence, and a patched copy whose
wait count never sees a lost cycle (tests/faults/learn_wait_r3_never_blocked.patch) must fail
test=hot_slice.

The top takes the ECO'd slice's views. The slice's abstract is as in release 1.1, and only its
Liberty arcs of lrn_wait change. The top's ECO stage (flow/rpm_engine/learn_wait_eco.tcl) finds
no miss, so nothing is repaired, the top's DEF is byte for byte that of release 1.1, and the
engine's views come out the same too (now kept under views/release-1.2). The flow's own timer gives these
slacks in the build of runs s6 and e9:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - the top's lrn_wait paths, in the top's ECO stage
     - +578.2
     - +48.4
   * - the whole top, routed timing of the ECO'd top (as in run e8)
     - +44.3
     - +6.5

Run s6 gives the hot-slice counts in the last column of the table in section Throughput,
with a longest forward gap of 24 cycles, and both configurations require at least 0.18 forward
and 0.85 reverse descriptors a cycle there. The storm still moves 2,400 forward and 2,400
reverse descriptors in 2,400 cycles with no stall cycle, and test=latency gives a largest L of 10.
The protocol models were not run again, because they stand for the threshold with 2 cycles and
nothing that they model changed.


Release 1.3: spare cells and the bus openings
---------------------------------------------

Release 1.3 changes no function. It adds spare cells at both levels, so that a later change of a
count, a state or a compare can be made in metal only, and it opens the engine's abstract on the
bus stripes out to the real M6 shapes. rtl/, eco/learn_wait, the testbench and the constraints
are those of release 1.2, and make still rebuilds releases 1.1 and 1.2 before the spare stages.

Spare cells
^^^^^^^^^^^

The mix follows the changes that this block has needed or is likely to need. The lrn_wait change
of release 1.2 needed an inverter and two gate inputs and found them by luck in the count's
adder. A changed count, threshold, state or compare needs a flop, XOR and XNOR gates for the
compare and the increment, AOI and OAI gates for the decode, a mux, and inverters. ASAP7 has no
mux cell, so an AO22 with one of the inverters stands in for one. The spares are placed in
clusters, so that one cluster holds a whole small change:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - Slice (20 clusters)
     - Top (32 clusters)
   * - DFFHQNx1 (flop, clock tied low)
     - 1
     - 20
     - 32
   * - XOR2x1, XNOR2x1
     - 1 each
     - 20 each
     - 32 each
   * - AOI22x1, OAI22x1, AO22x1
     - 1 each
     - 20 each
     - 32 each
   * - NAND2x1, NOR2x1
     - 1 each
     - 20 each
     - 32 each
   * - INVx2
     - 2
     - 40
     - 64
   * - Spares in all
     - 10
     - 200 (1.42% of 14,122 logic cells)
     - 320 (1.43% of 22,342 logic cells)
   * - TIELOx1 tie cells
     - 2
     - 40
     - 64

All are LVT cells, so the top's SLVT share stays at zero. Every input is tied low through one of
its cluster's two tie cells, which keeps each tie net at 14 inputs or fewer, and every output is
left open. The flop's clock is tied as well, so it is neither a sink of the clock tree nor a link
of a scan chain, and it carries no dont_touch, because a dont_touch flop stops the tree builder if
a later change rebuilds the tree. The gates and tie cells are marked dont_touch. A change that
takes a spare cuts its inputs from the tie net and routes the new nets in metal.

The clusters are spread evenly over the standard-cell area: over the slice's front strip and its
three channels between the macro columns, and over the top's spine between the two slice rows,
where the top's units are. The cluster centres come from Lloyd's iterations over samples of the
row area on a 2 um grid, so each centre serves an equal share of the rows and the 8 um channels
get their share too (4, 5 and 4 clusters in the slice's channels, 7 in its front strip). Each
cell then takes the free run of fill nearest its centre, on the row's site grid and in the row's
orientation. Every other cell keeps its place.

The spare stages (flow/rpm_slice/spares.tcl and flow/rpm_engine/spares.tcl, with the shared
procedures of flow/spares.tcl) run on the routed slice of run s6 and the routed top of run e9.
The fill under the new cells goes, filler_placement closes the gaps, and only the tie nets are
routed anew. The router also moved wires of a few neighbouring nets on M1 to M5. Extraction,
timing, GDS, pictures and views follow as for release 1.2, and the top reads the slice of release
1.3. The equivalence proof shows that the slice's netlist with its spares still equals the patched
RTL of release 1.2, and sign-off's equiv and rtl checks compare both levels with release 1.2's
synthesized netlists.

The configurations signoff/rpm_slice_spares.toml and signoff/rpm_engine_spares.toml hold each
level to its database of release 1.2 in a frozen table: ports, netlist, logic, pins, pin order,
outline, clock tree and placement, and every layer from V5 up. The spare and tie cells (spare_*)
are listed under except. make check-spares holds every spare input to a tie cell of its own
cluster, every output open and the same mix in every cluster, and the planted fault
spares_open_input (tests/faults/spares_open_input.patch), a spare stage that leaves one input of
a spare unconnected, must fail it.

Bus openings
^^^^^^^^^^^^

The abstract of releases 1.1 and 1.2 opened M6 exactly on the reserved stripes. A router treats
its obstruction bands at their own height and keeps 72 nm from them, so a whole stripe gave 29
usable tracks of the block's M6 grid. Neither level's router puts a wire that close to its own
blockages, and the nearest real M6 shape stands 95 nm or more from every stripe edge. Release 1.3
opens each stripe out to the nearest real shape of either level, 40 nm short of a wide strap,
and states a design-rule width of 32 nm on the bands, so that a chip router keeps the layer's
minimum spacing to them. scripts/bus_abstract.py writes the opened abstract in the top's views
stage. Every whole stripe then gives 34 usable tracks in the phase of the block's own grid, and
33 or more at any phase. Integration notes, section on the bus stripes, gives the counts per row.



Release 1.4: the 1.2 GHz speed grade
------------------------------------

Release 1.4 closes the same engine with core_clk at 1.2 GHz (833 ps) instead of 1.125 GHz
(889 ps). The function is that of releases 1.2 and 1.3, with lrn_wait raised at 8 lost cycles by
the patch in eco/learn_wait. The floorplan of release 1.3 stays at both levels: the die
(302.67 x 283.23 um), the slice outline (146.34 x 97.47 um), the places and orientations of the
slices, the channels, the macro places, the pin places and pin order, the bump offset, and the bus
stripes with their blockages and 34 usable tracks in every whole stripe. A chip can therefore take
either grade into the same floorplan, and a block that meets 833 ps gives the 1.125 GHz part 56 ps
more margin. Both levels are laid out again from synthesis at 833 ps, and the top reads the
grade's slice. Release 1.3 stays as released and still rebuilds unchanged. The specification's
limits for the grade (signoff/rpm_slice_1200.toml and signoff/rpm_engine_1200.toml) are those of
release 1.3 except for the core period and the SRAM power figures that follow it, and the die
areas may still shrink but never grow.

Clock and ports
^^^^^^^^^^^^^^^

Only the core period and the budgets taken from it change (constraints/rpm_slice_1200_func.sdc
and constraints/rpm_engine_1200_func.sdc):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - core_clk in mode func
     - 889 ps
     - 833 ps
   * - scan ports in func, 30% of the period each way
     - 267 ps
     - 250 ps
   * - the top's bounds between fab_clk and core_clk and from core_rst_n, one period
     - 889 ps
     - 833 ps
   * - slice ports, the slice's side
     - 489 ps
     - 433 ps

The rest of section Timing budgets holds as it stands. That includes the uncertainty (27 ps for
setup, 8 ps for hold), the derates (5%, and 10% on the typical-only macros) and the top's port
budgets in picoseconds (forward input 355 and output 400 ps, reverse input 445 and output 320 ps).
The AHB-Lite ports keep 1.0 ns each way on fab_clk at 2.0 ns, and scan shift still runs at
100 MHz.

Every slice port is registered on both sides. Of the 889 ps the top took 400 ps on each side for
its launch register (about 60 ps), the crossbar trip from the spine with its repeaters (about
250 ps) and 90 ps of skew between the two trees, and the slice kept 489 ps. The top's side is the
same wire at either grade, so it keeps its 400 ps and the slice is left 433 ps. We checked the
split before laying out the grade. The run record Release 1.3 at 833 ps times release 1.3's
layouts at the grade's clock, and every crossing between the top and a slice keeps more than
60 ps of slack there, apart from the paths from the slice pins into the answer regfile's write
data (+21.0 ps). Neither side is short, so the split holds.

Latency and throughput in nanoseconds
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The function is unchanged, so latency and rates in cycles are those of release 1.3 and only their
times follow the period:

.. list-table::
   :header-rows: 1

   * - Reverse path, without contention
     - Cycles
     - At 889 ps
     - At 833 ps
   * - requirement, port to port
     - 12
     - 10.67 ns
     - 10.0 ns
   * - worst on the bench in release 1.3 (rev_latency_max)
     - 10
     - 8.89 ns
     - 8.33 ns

The engine still takes one forward and one reverse descriptor every cycle on the storm, which is
1.2 G descriptors/s each way at the grade against 1.125 G before.

Power and static drop, estimated
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The specification's SRAM figures at full rate rise with the clock by 1.2/1.125 = 1.0667, to
3.2 mW per 256x128 SRAM (3.0 before), 1.92 mW per 256x64 SRAM (1.8) and 1.28 mW per 64x64
regfile (1.2).

The grade's power and drop below are estimates, scaled from release 1.3's sign-off figures at
889 ps on the storm (test=workload). Leakage stays and the rest rises with the clock. Sign-off
counts each SRAM with its Liberty power at the workload's activity plus the specification's
figure. The figure rises by exactly 1.0667 and the Liberty part, charged at every clock edge, by
889/833 = 1.0672, so the table takes 1.067 for the SRAMs and the cells alike. Of the slice's
50.46 mW of dynamic power, 43.77 mW is in its eight SRAMs (sign-off's macro figure of 44.80 mW
less their leakage). At the top, sign-off counts each slice with the total of the slice's own
run, so the four slices take the slice's ratio and their leakage stays.

.. list-table::
   :header-rows: 1

   * - Item
     - 889 ps, release 1.3 (mW)
     - Factor
     - 833 ps, estimate (mW)
   * - slice, SRAMs and cells, dynamic
     - 50.46
     - 1.067
     - 53.84
   * - slice, leakage (SRAMs included)
     - 1.08
     - 1
     - 1.08
   * - slice, total
     - 51.54
     - 1.066
     - 54.9
   * - top, four slices
     - 206.17
     - 1.066
     - 219.7
   * - top, its own cells and five macros, dynamic
     - 53.07
     - 1.067
     - 56.63
   * - top, leakage
     - 0.68
     - 1
     - 0.68
   * - engine, total
     - 259.92
     - 1.066
     - 277.0, or 3.2 W/mm2 on the die

Static drop follows current, and the grids are those of release 1.3, so each level's drop is
scaled by its power ratio, estimate over release 1.3 (1.066 at both levels). The per-instance
figure adds the top's drop to the slice's and takes the same factor:

.. list-table::
   :header-rows: 1

   * - Static drop (VDD, VSS)
     - Share
     - 889 ps, release 1.3
     - 833 ps, estimate
   * - slice at storm power
     - 0.6%
     - 0.44%, 0.39%
     - 0.47%, 0.42%
   * - the top's grid at storm power
     - 1.8%
     - 1.38%, 1.51%
     - 1.47%, 1.61%
   * - worst instance rail at 1.25 times storm power (u_slice2 VSS)
     - 3%
     - 2.16%
     - 2.30%

The shares are locked as before, so the grade has less margin on drop, 0.19% on the top's VSS
against 0.29% and 0.70% per instance against 0.84%. The grade's own sign-off came close to the
estimates at the top (277.5 mW, 1.48% and 1.61%, and 2.05% for the worst instance rail) and lower
in the slice (55.15 mW, 0.25% and 0.20%), whose new layout has its own hot spot. The run records
of the grade give these figures.

What else stays
^^^^^^^^^^^^^^^

The grade's own checks hold it to release 1.3's targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.4
     - Release 1.3
   * - SLVT share
     - at most 25% of instances
     - 17.2% in the slice, 12.25% at the top
   * - slice utilization of the rows left by macros and halos
     - 54%
     - 53.8%
   * - scan chains
     - 4 in the slice, 8 at the top
     - 705, 705, 705 and 704 flops in the slice
   * - spare cells in the mix of section Spare cells
     - 20 clusters in the slice, 32 at the top
     - the same
   * - hold buffers
     - no more than release 1.3
     - 1,258 in the slice, 2,687 at the top

The cell ceilings stay at 42,000 in the slice and 34,000 of the top's own. The top places its
spare clusters differently. In release 1.3 the centres came from Lloyd's iterations over the
spine's row area, and about a fifth of the top's clusters stood east of x = 250 um, where the top
has almost no logic. The grade runs the iterations over the positions of the top's logic cells in
the spine, so that each cluster serves an equal share of the logic rather than of the area. The
slice keeps its centres over the row area.

Testbench cases
^^^^^^^^^^^^^^^

The cases are cycle-exact, and a register access on fab_clk takes 2.4 core cycles a fab cycle at
833 ps against 2.25 at 889 ps. Two scenarios that the planted faults rely on moved with it: the
ager's walk in ager_pending_fabric stopped on a set with no key, and the fabric reset of
fab_reset's chain map commit landed before the core took the request. The grade's copy of the
reference model takes the core period as an option and retimes just those two scenarios (the
lookups on slice 0 start after 196 records instead of 216, and a wait of five core cycles comes
after the low word of the commit). With the default period it writes every case as released, and
the grade's copy of the testbench reads the grade's cases. Neither the RTL nor what any case checks
at the ports changes.
