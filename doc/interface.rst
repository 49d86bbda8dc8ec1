Bajada-RPM interface specification
==================================

rpm_engine has two descriptor paths on core_clk and a 32-bit AHB-Lite slave on fab_clk. Forward
descriptors enter on the west edge and leave stripped on the east edge. Reverse descriptors enter
on the east edge and leave with a new header on the west edge. Every descriptor port has a
register right at its edge, ready included. Inside, the four slices (rpm_slice) are reached over
a crossbar whose ports are given further below. All signals are active high unless the name ends
in _n.


Engine ports
------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk
     - in
     - 1
     -
     - core clock, 889 ps in func, 10 ns in shift
   * - fab_clk
     - in
     - 1
     -
     - register clock, 2.0 ns in func, 10 ns in shift, asynchronous to core_clk
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, asserted asynchronously, released through a synchronizer
   * - fab_rst_n
     - in
     - 1
     - async
     - fabric reset, asserted asynchronously, released through a synchronizer
   * - scan_en
     - in
     - 1
     -
     - 1 in shift, 0 in func
   * - test_mode
     - in
     - 1
     -
     - 1 in shift, 0 in func, holds the synchronized resets inactive
   * - scan_in
     - in
     - 8
     - core, fab
     - chain inputs, bits 0 to 6 on core_clk chains, bit 7 on the fab_clk chain
   * - scan_out
     - out
     - 8
     - core, fab
     - chain outputs, as scan_in
   * - fwd_in_valid
     - in
     - 1
     - core
     - forward descriptor offered
   * - fwd_in_ready
     - out
     - 1
     - core
     - forward descriptor taken at an edge where valid and ready are both high
   * - fwd_in_data
     - in
     - 256
     - core
     - window from the NSH base header, byte 0 in [255:248]
   * - fwd_in_vrf
     - in
     - 16
     - core
     - VRF of the flow
   * - fwd_in_tuple
     - in
     - 104
     - core
     - {src_addr[31:0], dst_addr[31:0], protocol[7:0], src_port[15:0], dst_port[15:0]} of the
       inner IPv4 packet, forward orientation, ports zero for non-first fragments
   * - fwd_out_valid
     - out
     - 1
     - core
     - forward descriptor presented
   * - fwd_out_ready
     - in
     - 1
     - core
     - sink takes it
   * - fwd_out_data
     - out
     - 256
     - core
     - stripped window, left aligned and zero filled, or the input window on a bad header
   * - fwd_out_vrf
     - out
     - 16
     - core
     - fwd_in_vrf of the descriptor
   * - fwd_out_strip
     - out
     - 8
     - core
     - bytes stripped (Length x 4), 0 on a bad header
   * - fwd_out_status
     - out
     - 2
     - core
     - forward status
   * - rev_in_valid
     - in
     - 1
     - core
     - reverse descriptor offered
   * - rev_in_ready
     - out
     - 1
     - core
     - reverse descriptor taken at an edge where valid and ready are both high
   * - rev_in_data
     - in
     - 256
     - core
     - window from the inner IPv4 header, byte 0 in [255:248]
   * - rev_in_vrf
     - in
     - 16
     - core
     - VRF of the flow
   * - rev_out_valid
     - out
     - 1
     - core
     - reverse descriptor presented
   * - rev_out_ready
     - in
     - 1
     - core
     - sink takes it
   * - rev_out_data
     - out
     - 256
     - core
     - new header followed by the window shifted right by rev_out_push bytes on a hit, the
       input window otherwise
   * - rev_out_vrf
     - out
     - 16
     - core
     - rev_in_vrf of the descriptor
   * - rev_out_push
     - out
     - 5
     - core
     - 8 or 24 on a hit, 0 otherwise
   * - rev_out_nhctx
     - out
     - 32
     - core
     - nhctx of the binding on a hit, 0 otherwise
   * - rev_out_hit
     - out
     - 1
     - core
     - 1 on a hit
   * - rev_out_status
     - out
     - 2
     - core
     - reverse status
   * - ahb_hsel
     - in
     - 1
     - fab
     - slave select
   * - ahb_haddr
     - in
     - 32
     - fab
     - byte address, bits 11:0 decoded, bits 31:12 ignored
   * - ahb_htrans
     - in
     - 2
     - fab
     - IDLE, BUSY, NONSEQ, SEQ
   * - ahb_hwrite
     - in
     - 1
     - fab
     - 1 for a write
   * - ahb_hsize
     - in
     - 3
     - fab
     - must be 2 (word)
   * - ahb_hburst
     - in
     - 3
     - fab
     - ignored, every beat is handled as a single access
   * - ahb_hprot
     - in
     - 4
     - fab
     - ignored
   * - ahb_hwdata
     - in
     - 32
     - fab
     - write data, in the data phase
   * - ahb_hready
     - in
     - 1
     - fab
     - previous transfer complete on the bus
   * - ahb_hreadyout
     - out
     - 1
     - fab
     - low during wait states and the first ERROR cycle
   * - ahb_hrdata
     - out
     - 32
     - fab
     - read data, valid in the last cycle of an OKAY read
   * - ahb_hresp
     - out
     - 1
     - fab
     - 0 OKAY, 1 ERROR

Descriptor handshake
^^^^^^^^^^^^^^^^^^^^

A descriptor moves at a rising edge of core_clk where valid and ready are both high. A source must
hold valid and its data until the descriptor is taken. The engine does the same on fwd_out and
rev_out. Ready does not depend on valid in the same cycle. At every edge that comes one core_clk
period or more after core_rst_n falls, and until the reset ends, fwd_in_ready, rev_in_ready,
fwd_out_valid and rev_out_valid are low. An edge closer to the fall is covered under Resets. The
control fields beside the descriptors (fwd_out_strip, fwd_out_status, rev_out_push, rev_out_hit and
rev_out_status) are 0 from the first core_clk edge after core_rst_n falls until the first descriptor
leaves, never unknown. The data, vrf and nhctx outputs have no reset value and are valid only with
their valid.

fwd_in_ready is low from core reset until the tables are clear, and otherwise falls only when its
skid buffer is full, with F2 and F3 held behind it. The pipeline holds when fwd_out_ready is low,
when F4 has no credit for the slice of its learn, and for one cycle per register access to the
chain map (a MAP_LOW write, which loads only the held word, does not hold it). With fwd_out_ready
high, credits available and no chain map access, fwd_in_ready stays high.

rev_in_ready is low from core reset until the tables are clear. After that it falls only when all
64 buffer rows are in use, and it can fall for one cycle when a lookup is held back for a slice
that raised lrn_wait. Counting as held every reverse descriptor taken on rev_in and not yet taken from
rev_out, rev_in_ready is high whenever fewer than 64 are held (apart from a held-back lookup), and
the engine never holds more than 67. A row is freed when its descriptor moves from the buffer's
read stage into the header stage, and three stages follow (the header stage and the two registers
of rev_out). Lookups never wait for rev_out_ready.

Both paths keep their order. Forward descriptors leave in the order they arrived, and so do
reverse descriptors.


Forward descriptor
------------------

Header checks
^^^^^^^^^^^^^

The window starts with the NSH base header and the service path header (Network Service Header
(NSH), RFC 8300, sections 2.2 and 2.3). The engine reads these fields:

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
     - Check
   * - 0
     - 7:6
     - Ver
     - must be 0
   * - 0
     - 5, 4
     - O, U
     - not checked
   * - 0, 1
     - byte 0 [3:0], byte 1 [7:6]
     - TTL
     - not checked
   * - 1
     - 5:0
     - Length (4-byte words)
     - 6 with MD type 1, 2 to 63 with MD type 2
   * - 2
     - 7:4
     - unassigned
     - not checked
   * - 2
     - 3:0
     - MD Type
     - 1 or 2
   * - 3
     - 7:0
     - Next Protocol
     - must be 0x01 (IPv4)
   * - 4 to 6
     -
     - SPI
     - SPI[7:0] (byte 6) indexes the chain map
   * - 7
     -
     - SI
     - not checked

A header that fails any check is a bad header. It passes unchanged with fwd_out_strip 0 and
status 2, and sends nothing to a slice. A good header is stripped. With S = Length x 4, output
byte i is input byte i + S when i + S < 32 and zero otherwise, so a header of 32 bytes or more
gives an all-zero window. fwd_out_strip is S.

Reverse key
^^^^^^^^^^^

A good header forms the key from fwd_in_vrf and fwd_in_tuple, with addresses and ports swapped
into the return packet's orientation::

   key = {vrf, dst_addr, src_addr, protocol, dst_port, src_port}

Both ports are forced to zero unless the protocol is 6, 17 or 132. The hash key_hash(key) picks
the slice (bits 9:8) and the set (bits 7:0). The chain map entry at SPI[7:0] gives the binding.
If its SI is 0 the descriptor sends an invalidate for the key and leaves with status 1. Otherwise
it sends a learn with that binding and leaves with status 0. In both cases it is stripped.

.. list-table::
   :header-rows: 1

   * - fwd_out_status
     - Meaning
     - Sent to the slice
   * - 0
     - learned
     - learn with the chain map entry
   * - 1
     - unmapped (the entry has SI 0)
     - invalidate
   * - 2
     - bad header, not stripped
     - nothing
   * - 3
     - not used
     -


Reverse descriptor
------------------

Header checks and key
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7:4
     - Version
   * - 0
     - 3:0
     - IHL
   * - 6, 7
     - byte 6 [4:0], byte 7
     - fragment offset
   * - 9
     -
     - protocol
   * - 12 to 15
     -
     - source address
   * - 16 to 19
     -
     - destination address
   * - 4 x IHL, 4 x IHL + 1
     -
     - source port
   * - 4 x IHL + 2, 4 x IHL + 3
     -
     - destination port

The checks run in this order. A Version other than 4 or an IHL below 5 gives status 3. An IHL
above 7 puts the ports outside the window and gives status 2. Neither is looked up. Otherwise the
ports are read, and forced to zero unless the protocol is 6, 17 or 132 and the fragment offset is
0. The key is {rev_in_vrf, source, destination, protocol, source port, destination port}, and it
is looked up in slice key_hash(key)[9:8], set key_hash(key)[7:0].

.. list-table::
   :header-rows: 1

   * - rev_out_status
     - Meaning
     - rev_out_hit
     - rev_out_push
     - rev_out_nhctx
     - rev_out_data
   * - 0
     - hit
     - 1
     - 8 or 24
     - binding nhctx
     - new header, then window bytes 0 to 31 - push
   * - 1
     - miss
     - 0
     - 0
     - 0
     - unchanged
   * - 2
     - ports outside the window (IHL above 7)
     - 0
     - 0
     - 0
     - unchanged
   * - 3
     - bad header (Version not 4, or IHL below 5)
     - 0
     - 0
     - 0
     - unchanged

Inserted headers
^^^^^^^^^^^^^^^^

CTRL.md1 chooses the header. The TTL is 63 and O and U are 0 in both (RFC 8300, section 2.2).
MD type 2 carries no context header (RFC 8300, section 2.5), 8 bytes in all:

.. list-table::
   :header-rows: 1

   * - Byte
     - Value
     - Fields
   * - 0
     - 0x0F
     - Ver 0, O 0, U 0, TTL[5:2] = 0xF
   * - 1
     - 0xC2
     - TTL[1:0] = 3, Length 2
   * - 2
     - 0x02
     - MD Type 2
   * - 3
     - 0x01
     - Next Protocol IPv4
   * - 4 to 6
     - bind.spi[23:0]
     - SPI, most significant byte first
   * - 7
     - bind.si
     - SI

MD type 1 has a 16-byte context of zeros (RFC 8300, section 2.4), 24 bytes in all. Its bytes 0,
3 and 4 to 7 are as above, byte 1 is 0xC6 (Length 6), byte 2 is 0x01 (MD Type 1), and bytes 8 to
23 are zero.

Each descriptor takes CTRL.md1 as it stands when the descriptor passes header build, and its
rev_out_push always matches its own header.

Latency
^^^^^^^

The latency L of a reverse descriptor is the number of core_clk edges from the edge that takes it
on rev_in (t) to the edge that loads it into the rev_out register, so rev_out_valid is high for
it from edge t + L and the sink can take it at edge t + L + 1 at the earliest. Without contention
and with rev_out_ready high, L is 10 for every status. The specification's limit is L <= 11, and
the requirement allows 12. A lookup held back for lrn_wait adds one cycle.

Ordering across the paths
^^^^^^^^^^^^^^^^^^^^^^^^^

If a forward descriptor leaves fwd_out at edge e, every reverse descriptor with the same key that is
taken on rev_in at edge e + 1 or later sees its binding, or a newer one, or a miss if that newest
was an invalidate. A reverse descriptor taken earlier can see either state. A key can also miss when
its set has held more than four live keys (learned, and not invalidated or aged out) and it was
replaced, or when it was not refreshed for 64 epochs and the ager cleared it. A new key learned
while another way of its full set is still being emptied (claimed by a pending invalidate, or
written by an invalidate or the ager during the learn's compare) can replace a live key too. A key
whose own way the ager clears during the compare counts as new. A hit never carries an older binding
than the newest learned.


Registers
---------

The slave decodes haddr[11:0]. Every register is 32 bits wide, and bits not listed read as zero
and ignore writes. Reads have no side effects. CTRL, EPOCH_LENGTH, the counters and the chain map
are in the core domain and are reset by the core reset only.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 14 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0000
     - bit 0 md1: 1 inserts MD type 1 (24 bytes), 0 inserts MD type 2 (8 bytes)
   * - 0x004
     - EPOCH_LENGTH
     - RW
     - 0x0010_0000
     - bits 23:0 core cycles per epoch, from 32. A write of a value below 32 (bits 23:5 zero)
       stores 32, which a read returns, so that the ager's pass takes fewer than 64 epochs. A
       write restarts the epoch counter with the stored value.
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0000
     - bit 0 init_done: all four slices and the chain map are clear
   * - 0x010
     - FWD_COUNT
     - RO
     - 0x0000_0000
     - forward descriptors taken from fwd_out, wraps at 2^32
   * - 0x014
     - REV_COUNT
     - RO
     - 0x0000_0000
     - reverse descriptors taken from rev_out, wraps
   * - 0x018
     - HIT_COUNT
     - RO
     - 0x0000_0000
     - reverse descriptors taken from rev_out with rev_out_hit 1, wraps
   * - 0x01C
     - ERROR_COUNT
     - RO
     - 0x0000_0000
     - forward descriptors with status 2 plus reverse descriptors with status 2 or 3, counted
       when taken from the port, wraps
   * - 0x800 + 8n
     - MAP_LOW[n]
     - RW
     - 0x0000_0000
     - n = 0 to 255. A write puts nhctx[31:0] into the held low word. A read returns nhctx of
       entry n.
   * - 0x804 + 8n
     - MAP_HIGH[n]
     - RW
     - 0x0000_0000
     - bits 31:8 spi[23:0], bits 7:0 si. A write commits {spi, si, held low word} to entry n. A
       read returns spi and si of entry n.

The held low word is a single register shared by all entries and reset to 0 by the core reset. A
MAP_HIGH[n] write commits it to entry n whichever entry it was written for, so software writes
MAP_LOW[n] and then MAP_HIGH[n]. An entry with SI 0 marks an unmapped chain, and after a core
reset every entry is zero. Since every access fails while the core is not ready, STATUS reads 1
whenever it can be read. Software learns of a core reset from the ERROR responses.

AHB-Lite behaviour
^^^^^^^^^^^^^^^^^^

The slave takes an address phase at an edge where ahb_hsel, ahb_htrans[1] and ahb_hready are high.
IDLE and BUSY get a zero-wait OKAY. The fabric side decodes each access at once and ends it with a
two-cycle ERROR response (ahb_hresp high with ahb_hreadyout low, then both high) without crossing
to the core, in these cases:

* ahb_hsize is not 2, or ahb_haddr[1:0] is not 0.
* The offset is not in the register map (0x00C and 0x020 to 0x7FC). Only haddr[11:0] is decoded,
  so the map repeats every 4 KB.
* A write to a read-only register.
* Core ready, as seen in fab_clk, is low. This also ends an access already waiting for its
  acknowledge.

Every other access crosses to the core domain. The slave samples ahb_hwdata when it raises its
request, at the end of the first data-phase cycle or later if the previous handshake is still
returning to idle, so the master must hold it through the wait states as AHB-Lite requires. The
address, write flag and write data are held stable while the request is up, and ahb_hreadyout
stays low until the acknowledge comes back. It then ends with OKAY, and
a read returns its data in that cycle. The number of wait states depends on the phase of the two
clocks, on the access and on whether the previous access's handshake has returned to idle. A
single access takes about 5 for a write, 6 for a register read and 7 for a chain map read, and an
access that directly follows another takes longer. The chain_map run of the bench saw 5 for every
write and register read and 5 or 6 for chain map reads. The bench accepts up to 16. An ERROR
takes its two cycles with no wait state before them, but for a transfer that meets a fabric reset,
which the section Resets covers.

Each access that crosses is completed by the core before the next one starts. A chain map access
takes one macro cycle, in which the forward path holds.

ahb_hreadyout and ahb_hresp come from registers, and ahb_hreadyout is low only in the data phase
of a transfer to this slave. The slave ends a transfer with OKAY only once it has performed it. The
bus masters may keep running through a fabric reset, and the section Resets gives what the slave
answers to a transfer that meets one.

The synchronizers of the acknowledge and of core ready are not reset by the fabric reset. After a
fabric reset the slave raises its first request only after three consecutive fab_clk cycles with
the acknowledge seen low.


Slice ports
-----------

rpm_slice has every pin on its port edge. All inputs are registered at the port and all outputs
come from registers, and everything runs on core_clk.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk
     - in
     - 1
     -
     - core clock
   * - core_rst_n
     - in
     - 1
     - core
     - synchronized core reset from the top, registered at the port
   * - scan_en
     - in
     - 1
     -
     - 1 in shift
   * - test_mode
     - in
     - 1
     -
     - 1 in shift, ORed into the reset after the port register
   * - scan_in
     - in
     - 4
     - core
     - chain inputs
   * - scan_out
     - out
     - 4
     - core
     - chain outputs
   * - lkp_valid
     - in
     - 1
     - core
     - lookup request
   * - lkp_tag
     - in
     - 6
     - core
     - returned on rsp_tag (the buffer row)
   * - lkp_index
     - in
     - 8
     - core
     - set
   * - lkp_key
     - in
     - 120
     - core
     - key
   * - lrn_valid
     - in
     - 1
     - core
     - learn or invalidate request
   * - lrn_invalidate
     - in
     - 1
     - core
     - 1 removes the key's binding
   * - lrn_index
     - in
     - 8
     - core
     - set
   * - lrn_key
     - in
     - 120
     - core
     - key
   * - lrn_bind
     - in
     - 64
     - core
     - {spi[23:0], si[7:0], nhctx[31:0]}, ignored on an invalidate
   * - lrn_credit
     - out
     - 1
     - core
     - one pulse per credit returned
   * - lrn_wait
     - out
     - 1
     - core
     - the oldest entry waiting for a macro cycle has waited 8 cycles or more (16 in the frozen
       RTL, which the ECO of release 1.2 patches)
   * - rsp_valid
     - out
     - 1
     - core
     - response
   * - rsp_tag
     - out
     - 6
     - core
     - lkp_tag of the lookup
   * - rsp_hit
     - out
     - 1
     - core
     - 1 on a hit
   * - rsp_bind
     - out
     - 64
     - core
     - binding on a hit, zero on a miss
   * - init_done
     - out
     - 1
     - core
     - table clear finished, high until the next reset
   * - epoch_tick
     - in
     - 1
     - core
     - one-cycle pulse at the end of each epoch

Slice timing
^^^^^^^^^^^^

A lookup sampled at the port register at edge E gives rsp_valid with its tag from the response
register at edge E + 3, always. The top sends at most one lookup per cycle and none before
init_done. There is no flow control on lookups or responses.

A learn sampled at the port register at edge E is seen by every lookup sampled at edge E + 1 or
later. A lookup sampled at edge E does not see it. The answer follows the rules of the
specification's section on lookups. A pending learn of the key gives its binding, a pending
invalidate gives a miss, and otherwise a valid way that holds the key and is not claimed gives its
binding. On a miss, and whenever rsp_valid is low, rsp_hit and rsp_bind are 0.

The top sends a learn only when it holds a credit for the slice. It starts with PENDING_LEARNS
credits per slice after reset and gets one back for each cycle in which lrn_credit is high. The
slice returns exactly one credit per learn received, at most one a cycle. The earliest credit
edges are given in the specification's section on pending learns. lrn_wait rises after 8
consecutive cycles in which a pending entry lost the macro port to a lookup, and falls when a learn
gets the port or no entry waits. The top answers it by leaving the slice one cycle without a
lookup. The frozen RTL raises lrn_wait after 16 cycles, and the ECO of release 1.2 changes that
to 8 (Bajada-RPM engine specification, section ECO of release 1.2). scan_en and test_mode are not
registered at the port.

init_done rises 257 cycles after core_rst_n rises at the slice's port (one in the port register
and 256 for the table clear), and stays high until the next reset. epoch_tick advances the slice's 7-bit epoch count by one.


Where requests meet
-------------------

Slice
^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - learn and lookup of one key sampled at the same edge
     - The lookup does not see the learn and answers from the table and the older pending state.
   * - lookup of the key sampled one or more edges after its learn
     - It sees the learn, from the pending entry until the write and from the table after it.
       During the cycle of the free both give the same answer.
   * - two learns of one key
     - The second joins the first's entry, and the entry writes the second's binding into one
       way. The second's credit is owed at once. Lookups see the first binding from one edge
       after the first learn and the second from one edge after the second.
   * - two learns of one key, the second in the write or free cycle of the first
     - The entry keeps its claim and stays waiting to write, the free after the first write is
       cancelled, and the second binding is written in the next free cycle. This happens only if
       the binding or the invalidate flag changed.
   * - two learns of one key, the second while the first's read, compare or decision is in flight
     - The stages in flight are killed, any free is dropped, and the entry reads its set again
       with the second binding. This happens only if the binding or the invalidate flag changed.
   * - two learns of different keys in one set
     - Two entries, which take their macro cycles in arrival order and never claim the same
       way. A way claimed by the other counts as not holding its old key. When no way is usable
       (claimed by other entries, or written while the snapshot was in the compare stage), the
       entry reads its set again.
   * - a learn and an invalidate of one key, in either order
     - The later joins the earlier's entry, and the outcome is that of the later. While the
       invalidate is pending, lookups of the key miss.
   * - an invalidate whose key sits in a way claimed by another learn
     - The invalidate is freed without a write. Lookups of the key miss from then on, because
       the claimed way no longer counts as holding it.
   * - the ager and a learn of the same set and way
     - The ager skips ways claimed at its read, and drops its clear of a way that a learn claims
       or writes after that read. A newly learned key is never cleared by the ager.
   * - the ager's clear and a lookup of the old key
     - The lookup owns the macro port. Before the clear cycle it hits with the old binding, after
       it misses. The order is free, since the entry is at least 64 epochs old.
   * - a lookup in the cycle of a learn's write
     - Cannot occur, because writes use cycles without a lookup.
   * - a join and frees in one cycle
     - Up to three credits fall due (a join, a free after a write and a free by a decision). The
       slice counts them and pulses lrn_credit in as many cycles.
   * - epoch_tick in the cycle of a write or compare
     - The order is free. The stamp is the count before or after the tick, which changes at most
       when the next refresh write happens.

Engine
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - chain map write by software and a forward read in the same cycle
     - The register access wins the macro. The forward path holds one cycle, and the descriptor
       reads in the next cycle and gets the new 64-bit entry.
   * - chain map write while a forward descriptor waits at F3 or F4
     - The descriptor keeps the entry it read, held in the binding register.
   * - MAP_HIGH[n] write and forward descriptors of chain n in flight
     - A descriptor taken on fwd_in after the write has ended with OKAY gets the new entry, and
       one taken from fwd_out before the write's address phase gets the old. For the others the
       order is free.
   * - MAP_LOW[n] write followed by a MAP_LOW[n] read
     - The read returns the low word stored in entry n, not the held word. Entry n changes only
       at a MAP_HIGH write.
   * - MAP_LOW[n] write followed by a MAP_HIGH[m] write, m not n
     - Entry m gets the new high word and the held low word.
   * - two AHB accesses back to back
     - They complete in order. The second waits until the first's handshake is back to idle, so
       it has more wait states.
   * - CTRL write and reverse descriptors in flight
     - A descriptor taken on rev_in after the write has ended with OKAY gets the new header
       type, and one taken from rev_out before the write's address phase gets the old. For the
       others the order is free.
   * - EPOCH_LENGTH write
     - The epoch counter restarts, and the next tick comes after the new length (32 for a
       smaller value).
   * - counter read and descriptors in flight
     - The read returns the count in the core cycle in which it is performed. The order against
       descriptors at the ports in that cycle is free.
   * - forward descriptor leaves fwd_out at edge e, reverse descriptor of the key taken at e + 1
     - The reverse descriptor sees the binding or a newer one. Its lookup reaches the slice at
       least four cycles after the learn.
   * - the same, reverse descriptor taken at edge e or earlier
     - The order is free. It can see the binding or the state before it.
   * - two forward descriptors of one flow
     - Their learns reach the slice in order, and the later binding wins.
   * - a lookup held back for lrn_wait
     - The descriptor and those behind it leave one cycle later, in the same order.

Resets
^^^^^^

An AHB-Lite access that crosses goes through these phases:

* P1, the address phase is taken and the request is not yet raised.
* P2, the request is high and the core has not acted.
* P3, the core has acted and raised its acknowledge, which is not yet seen in fab_clk.
* P4, the acknowledge is seen, the response given and the request lowered.
* P5, the acknowledge has still to fall or to be seen low.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Transfer at the reset
     - Core reset alone
     - Fabric reset alone
   * - forward descriptor in any stage
     - Lost, with its learn if one was sent. fwd_in_ready and fwd_out_valid are low from the
       assertion.
     - Not affected.
   * - reverse descriptor in any stage
     - Lost. rev_in_ready and rev_out_valid are low from the assertion.
     - Not affected.
   * - learn or invalidate in flight or pending in a slice
     - Lost. Credits restart at PENDING_LEARNS with empty tables.
     - Not affected.
   * - AHB read in P1 or P2
     - Ends with ERROR once core ready is seen low.
     - Ends with ERROR from the reset's first edge. The core may still perform the read, which
       has no effect.
   * - AHB read in P3
     - Ends with OKAY and the data read before the reset if the acknowledge is seen first,
       otherwise with ERROR.
     - Ends with ERROR from the reset's first edge, or with OKAY and its data if the acknowledge
       is seen at that edge. The core sees the request low and lowers its acknowledge.
   * - AHB write in P1
     - Ends with ERROR once core ready is seen low. Nothing is written.
     - Ends with ERROR from the reset's first edge. Nothing reaches the core.
   * - AHB write in P2
     - Ends with ERROR. Nothing is written.
     - Ends with ERROR from the reset's first edge. The request drops and the payload holds, so
       the core performs the whole write or none of it.
   * - AHB write in P3
     - The write was performed, but the reset returns the register to its reset value and
       clears the chain map. OKAY if the acknowledge is seen before core ready low, otherwise
       ERROR.
     - The write has taken effect. It ends with ERROR from the reset's first edge, or with OKAY
       if the acknowledge is seen at that edge. The core sees the request low and lowers its
       acknowledge.
   * - AHB access in P4 or P5
     - Already complete. The handshake returns to idle when the core's acknowledge, reset to
       0, is seen low.
     - Already complete. After the reset the slave waits for three cycles of the acknowledge
       seen low.

A reset of both domains at once resets everything, as after power-up.

Both resets are asserted asynchronously, so the edge at which a reset takes effect at a port
depends on how close to that edge it falls. The synchronized core reset gates fwd_in_ready,
rev_in_ready, fwd_out_valid and rev_out_valid through an AND gate, and the constraints bound the
path from core_rst_n to those four ports to one core_clk period (889 ps), the port's output
budget included. A core reset that falls at least one core_clk period before an edge therefore
has all four low at that edge. One that falls later can leave any of them high at that edge, and
the neighbour then sees a transfer there. The AHB-Lite outputs come only from fab_clk flops, and
the slave acts on a fabric reset at the first fab_clk edge at which its synchronizer shows it,
which is the first edge at least one fab_clk period (2.0 ns) after fab_rst_n falls, or the one
before. For a reset that falls less than that period before edge E, the outcome at E is this:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - Core reset
     - Fabric reset
   * - fwd_in, rev_in
     - Ready may still be high at E. A descriptor that the source counts as taken at E is lost
       with the other descriptors in flight, whether or not the engine registered it.
     - Not affected.
   * - fwd_out, rev_out
     - Valid may still be high at E. A descriptor taken at E is whole and correct, because its
       data and control fields come from flops that change only after E, and it is not offered
       again. One not taken at E is lost.
     - Not affected.
   * - AHB-Lite
     - Not affected at E. Core ready reaches fab_clk through two flops, and the access ends as
       the table above gives for the phase that the handshake has reached by then.
     - HREADYOUT, HRESP and HRDATA at E are those registered at the edge before, so a transfer
       that ends at E ends with that response, a read with its data and a write with its effect.
       An address phase at E is refused with ERROR, at once if the slave already acts on the
       reset at E, and otherwise from the next edge as the table above gives for P1.

In the RTL these paths have no delay, and the bench tests that limit. test=core_reset asserts
core_rst_n 5 ps and 300 ps before a rising edge, with all four descriptor ports moving, and every
port must be idle at that edge. It also asserts core_rst_n 5 ps after an edge, and the descriptors
taken from fwd_out and rev_out at that edge are checked in full. test=fab_reset asserts fab_rst_n
5 ps and 950 ps before, and 5 ps after, the edge that ends a read and a write, which must end with
OKAY, the read with its data and the write with its value read back later. The delays of the real
paths are for the timing sign-off, within the bounds above.

After a core reset ends, the descriptor ports stay not ready and every AHB-Lite access ends with
ERROR until the table clear is done. fwd_in_ready and rev_in_ready rise at the 262nd core_clk
edge after core_rst_n rises, and core ready reaches fab_clk two fab_clk edges after the core sees
it. The first descriptor taken after that finds empty tables and a chain map of SI 0, so
a forward descriptor sends an invalidate and leaves with status 1 until software maps its chain.
A descriptor offered in the first cycle after the reset ends waits until ready rises.

After a fabric reset ends, an access in the first cycle is served, unless fab_rst_n fell less than
one fab_clk period before the edge that samples it, which the table above covers. Its address phase
is sampled at the first or second fab_clk edge after fab_rst_n rises, while the synchronized reset
is still low. The slave keeps it in flops without reset, holds the data phase with wait states,
takes it at the first edge after the synchronized reset ends and then handles it as any other
access: it crosses and ends with OKAY and its effect, or with the two-cycle ERROR right after those
wait states if core ready is low or the decode refuses it. The descriptor paths see no change.

A transfer whose address phase is sampled while fab_rst_n is low is refused with the two-cycle
ERROR and never performed. At the reset's first edge the ERROR follows at once. At a later edge of
the reset it follows two wait states, because the slave learns whether fab_rst_n was still low at
the sampling edge only from its synchronized reset, two edges later. A release of fab_rst_n within
the setup window of an edge can make that edge count either way, and the transfer is then either
refused or served. With no master driving the bus, ahb_hreadyout is high and ahb_hresp OKAY from
the third fab_clk edge of a reset on. At power-up the slave's flops hold arbitrary values, which it
may answer as a cut-off transfer, and its outputs settle by the fourth fab_clk edge of the reset.


Verification
------------

The testbench checks these rules at the engine's ports in each of its twelve runs, which the
Bajada-RPM engine specification lists in its section Verification. The ready edge after a core
reset, the readies and valids in reset, the bound of 67 held and ahb_hreadyout (high with no
transfer in its data phase, and high with ahb_hresp OKAY in a fabric reset while no master drives,
from the fourth edge of the power-up reset and the third of any other) are checked in every run.
test=fab_reset drives short fabric resets around the acknowledge, and test=core_reset and
test=fab_reset drive the reset phases of the table above. test=fab_reset also starts reads and
writes in the first cycle after fabric resets released mid-cycle and 5 ps before and after an
edge, starts transfers inside a fabric reset and cuts one off in its data phase, and checks each
response, its timing and its effect. That the control outputs are known in and after each reset is
the four-state reset check's to show. It samples them from the fourth edge of the power-up reset
to the end, through traffic, a core reset in mid-traffic and a fabric reset during an access,
and passes on the top's RTL and the slice's RTL and netlist. The slice's ports are checked only
through the top's bench.
