Bajada-RPM integration notes
============================

The engine is delivered as one hard block, rpm_engine, of 302.67 x 283.23 um. It contains four
placed instances of the hard partition rpm_slice, each 146.34 x 97.47 um, with the spine of the
top's own logic and SRAMs between the two slice rows. The gateway uses eight engines, one per 800G
port group. Inside the block, signals route on M1 to M7, and M8 and M9 carry power only. The chip
connects to the block through its pins, the bumps over it and the reserved M6 tracks described
below.

::

   y 283.23 | u_slice0 R0 | channel | u_slice1 R0 |   north: AHB-Lite, clocks and resets at the channel
   y 185.76 |          spine, 88.29 um            |   west: fwd_in, rev_out    east: rev_in, fwd_out
   y 97.47  | u_slice2 MX | channel | u_slice3 MX |
   y 0      x 0     146.34       156.29       302.67   south: test ports at the channel

Every slice's port edge faces the spine. The channels between the slices are 9.95 um wide.
``runs/rpm_engine_r17_layout.png`` and ``runs/rpm_slice_r17_layout.png`` show both levels with their
macros and main units labelled.


Placement on the bump array
---------------------------

The block sits on the die's bump array, VDD and VSS alternating as a checkerboard at a 50 um
pitch, and must be placed in its R0 orientation. The bump-to-grid map, the IR reports and the
sign-off's drop all assume this orientation, so none of the eight engines may be mirrored or
rotated. In the bump rule the block's origin lies 25 um to the lower left of a VDD bump, so in
the block's frame the bumps sit at (25 + 50i, 25 + 50j) um for i and j from 0 to 5, 36 bumps,
with VDD where i + j is even. Two engines side by side then differ in origin by multiples of
50 um whose sum is a multiple of 100 um. The nearest neighbour to the east has its origin 350 um
further east and 50 um higher or lower, or 400 um further east at the same height, which leaves a
gap of 47.33 um or 97.33 um between the two blocks.

The chip keeps one track grid and places its blocks on it, so the block is placed on a grid of
its own in the chip's track frame, where the chip's tracks follow the platform's track table from
the chip's origin. Every signal pin of the block lies on a track of its layer in the block's own
frame, in the platform's phase:

.. list-table::
   :header-rows: 1

   * - Layer
     - Edges and pins
     - Tracks across
     - Pitch (nm)
     - Phase in the block's frame (nm)
   * - M3
     - north 68, south 9
     - x
     - 36
     - 9
   * - M5
     - north 49, south 9
     - x
     - 48
     - 12
   * - M4
     - west 431, east 344
     - y
     - 48
     - 12
   * - M6
     - west 261, east 214
     - y
     - 64
     - 16

All of them are on the chip's tracks when the block's origin is a common multiple of the pitches
across each axis from the chip's origin: 0.144 um in x (36 and 48 nm) and 0.192 um in y (48 and
64 nm). That is the placement grid. The bump rule's own steps are not on it: 400 um lies 4 nm
past an M3 track and 16 nm past an M5 track, 350 um 8 and 32 nm, and 50 um 32 nm past an M4
track and 16 nm past an M6 track, so an engine placed by the bump rule alone has some or all of
its pins off the chip's tracks. The router used here reaches a pin only on a track, and at the
bump rule's own places it found no access to 1,530 pins of three engines (run bump of ``make
check-abstract-route``, run record Placement grid).

Each engine's origin is therefore the point of the placement grid nearest the bump rule's
position, and a tie in y goes up. In the block's frame the bumps then sit at (25 + 50i + dx,
25 + 50j + dy) um with dx and dy at most 0.072 and 0.096 um either way. The sixth row of pads (y
275 um, 16 um pads) reaches 283.0 + dy um, which keeps at least 0.134 um inside the north edge
(0.23 um with no offset). The sign-off's IR step of the top, with the bump sources at the four
corners of that range, gives the released drop at both grades within 0.002% of the supply, and
every pad stays on the same two or three straps of its net (run record Static IR with the bumps
offset):

.. list-table::
   :header-rows: 1

   * - Grade
     - Top drop VDD, VSS at storm power (limit 1.8%)
     - Worst instance at 1.25 times storm (limit 3%)
   * - 1.125 GHz (release 1.3)
     - 1.384 to 1.384%, 1.507 to 1.508%
     - 2.16% (u_slice2, VSS) at every corner
   * - 1.2 GHz (release 1.4)
     - 1.475%, 1.611 to 1.613%
     - 2.05% (u_slice2, VSS) at every corner

On the grid the gaps change by up to 0.144 um. In the routing fixture, with e0 at (19.152,
19.2) um, they are 97.36 and 47.39 um.

That gap is the channel that the edge ports need. Forward in and reverse out are on the west
edge, and reverse in and forward out on the east edge, each a 256-bit port with valid and ready.
Each facing edge thus has about 520 pins for its two ports, and 692 (west) or 558 (east) with
the side fields (section Pins). The router has routed them from the abstract alone, with three
engines on the placement grid and no other tracks than the chip's: every pin of both facing
edges to a point beyond one end of its gap, with the bus across the gap, and every pin of the
north and south edges and of the outer west and east edges (run record Placement grid, runs
r13_32 and r14_32). At the densest cut of the 97.36 um gap 1,255 wires cross on the upright layers
(r13_32): 415 of its 2,704 M3 tracks, 498 of 2,028 on M5 and 342 of 1,521 on M7. In the 47.39 um
gap, where the bus's jogs cross the same cut, 1,533 cross: 571 of 1,316 on M3, 558 of 987 on M5
and 404 of 741 on M7. Both gaps route with zero violations on both abstracts of release 1.6, and engines that abutted would leave no room to reach these pins. In the 350 um case the
reserved M6 stripes of the two engines are 50 um apart in y, and the bus between them must jog in
the gap.

The north pins (AHB-Lite, clocks and resets) and the south pins (scan and test) sit over the
block's own channel between the slices. The chip must keep M2 to M7 clear beyond each of those
edges over x 146.34 to 156.29 um of the block's frame, the same channel, from the edge out to its
own wiring. Every pin then routes straight out on its own track (``runs/placement_grid_north.png``).

Every shape of the block's GDS lies inside its outline, at both levels and both grades, from
release 1.7 on: the rows on the north and south edges are left out, so no supply rail, via stack
or cell reaches an edge, and the abstract's obstructions stop inside the outline too (``make
check-gds-outline-1.7`` and ``make check-abstract-outline-1.7``, run record Outline). The chip may
place its own rows and wires against the block's edges at the technology's spacing. The layouts of
releases 1.3 and 1.4 reached 23 nm past the north and south edges (rails, via stacks and the
outer rows' cells), and their abstracts, and release 1.6's, list shapes there.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Place (block frame)
   * - west
     - fwd_in_*, rev_out_* (692 pins)
     - y 102.4 to 176.1 um, on M4 and M6
   * - east
     - rev_in_*, fwd_out_* (558 pins)
     - y 116.6 to 173.6 um, on M4 and M6
   * - north
     - ahb_* (113 pins), core_clk, fab_clk, core_rst_n, fab_rst_n
     - in the channel, x 146.9 to 155.8 um, on M3 and M5
   * - south
     - scan_in, scan_out (8 each), scan_en, test_mode
     - in the channel, x 146.9 to 155.8 um, on M3 and M5

Every descriptor and register pin has a register right behind it, so the chip sees no path
through the block. The exact pin shapes come with the abstract. The abstract also lists VDD and
VSS where the block's supply straps meet its west and east edges. The chip routes no supply to
them, because the block takes its supply from the bumps over it.


Hand-off views
--------------

``make handoff`` writes every view of release 1.8 into ``build/handoff`` (1.125 GHz) and
``build/handoff_1200`` (the grade), each with a MANIFEST that names, for each
file, its corner or mode and the make target that wrote it. It needs the sign-off runs of both
levels on the same layout (``make signoff``), because the IR reports scale their results, and it
stops with the reason if they are missing or older than the layout.

.. list-table::
   :header-rows: 1

   * - File
     - Corner or mode
     - Content
   * - rpm_engine.gds
     - all
     - the routed top with the four slices' own layout merged in
   * - rpm_engine.lef
     - all
     - abstract with outline, pins and obstructions
   * - rpm_engine_SS.lib, _TT.lib, _FF.lib
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - timing model, each written in a session with only its own corner loaded
   * - rpm_engine.v, rpm_slice.v
     - all
     - routed netlists of the top, which instantiates rpm_slice four times, and of the slice
   * - rpm_engine_SS.spef and rpm_slice_SS.spef, likewise TT and FF
     - SS, TT, FF
     - parasitics of the top and of the slice
   * - rpm_engine_func_SS.sdc, _TT.sdc, _FF.sdc and rpm_engine_shift_SS.sdc, _TT.sdc, _FF.sdc
     - func and shift, each at SS, TT and FF
     - constraints, one plain SDC file per mode and corner
   * - rpm_engine_clock_SS.rpt, _TT.rpt, _FF.rpt
     - SS, TT, FF
     - insertion delay of core_clk and fab_clk
   * - rpm_engine_scan_chains.txt
     - shift
     - length of each chain and the slice chains it threads
   * - bump_map.csv
     - all
     - every bump over the block with its rail and the M9 straps it feeds
   * - ir_instances.csv
     - TT
     - static drop per rail of each slice instance at 1.25 times storm power
   * - rpm_slice.gds, rpm_slice.lef
     - all
     - the slice's own layout, as merged into the top's, and its abstract
   * - rpm_slice_SS.lib, _TT.lib, _FF.lib
     - SS, TT, FF
     - timing models of the slice, each written with only its own corner loaded, with a hold arc at
       every data input
   * - rpm_slice_func_SS.sdc and so on, likewise shift
     - func and shift, each at SS, TT and FF
     - the slice's own constraints, with its minimum port budgets

The kit has one set of extraction rules, so the three SPEF files of a level hold the same
extraction. They are given per corner so that each corner's analysis reads its own file. The
abstract and the three timing models of each grade are also committed under
``views/release-1.8/``, written there by ``make release-views-1.8``. The sign-off compares them with every new build, so a change in the
layout that moves them shows up as a failed rebuilt check until they are released again.


Bus of the neighbouring engines
-------------------------------

A third of the M6 tracks over every slice belongs to the chip, for a bus between the two engines
on either side of this one. M6 runs east to west at a 64 nm pitch, so the bus crosses the block
over the north slice row (y 185.76 to 283.23 um) and the south slice row (y 0 to 97.47 um),
through the channels between the slices. It does not cross the spine, whose M6 the engine uses
for its own wires.

The reserved tracks come in groups of 32 in every 96 (2.048 um in every 6.144 um), with one group
centred on each slice row's horizontal mid-line, at y 48.735 um and y 234.495 um. Each row holds
15 whole stripes and a part stripe at each edge. Over both rows the stripes are open from the
block's west edge (x 0) to its east edge (x 302.67 um): the slices route nothing and place no
supply strap on them, and the top keeps its M6 supply straps and its wires off them in both
channels, where routing blockages cover them from the floorplan on. The channels' upright wires
cross the stripes on M5 and M7, and any M6 that they need lands between two stripes. The top
routes no M6 over the slices at all.

The abstract (rpm_engine.lef) obstructs every layer over the whole block, except M6 over these
stripes, so a chip router that reads it can put the bus there and nowhere else on M6. The
reserved stripes, in block coordinates (um):

============================ ========================================================== =====
Row                          Stripes, lower and upper edge                              Count
============================ ========================================================== =====
South (y 0 to 97.47)         0 to 0.607, then 4.703 + 6.144k to 6.751 + 6.144k for k =  17
                             0 to 14, then 96.863 to 97.47
North (y 185.76 to 283.23)   185.76 to 186.367, then 190.463 + 6.144k to 192.511 +      17
                             6.144k for k = 0 to 14, then 282.623 to 283.23
============================ ========================================================== =====

Each opening in the abstract's M6 obstruction reaches past its stripe to the nearest real M6
shape of the slices or of the top, wherever that shape stands across the block's width. Both
levels' routers keep their own wires well off the routing blockages on the stripes, so the
nearest shapes stand 95 nm or more from a stripe edge. A bus wire must keep 32 nm from a shape
up to 33 nm wide and 72 nm from a wider one, such as a supply strap 0.288 um wide. Where the
nearest shape is wide, the obstruction therefore stops 40 nm short of it. The openings of the
whole stripes reach 94 to 127 nm past the stripe edges.

The bands of the M6 obstruction inside the die are stated with a design-rule width:

.. code-block:: text

   LAYER M6 DESIGNRULEWIDTH 0.032 ;
     RECT 0 43.742 302.67 47.614 ;

A router then treats each band as a wire of the minimum width and keeps the minimum spacing of
32 nm from it. Without the statement, the technology LEF's ``USEMINSPACING OBS OFF`` makes a
router take a band's own height (3.87 um or more) as its width and keep 72 nm. The abstracts of
releases 1.2 to 1.4 also obstruct every layer 23 nm outside the die's south and north edges;
release 1.7's keep every obstruction inside the outline (section Placement on the bump array). The
abstract's second line names ``scripts/bus_abstract.py`` and the two DEFs that it opened the
stripes from.

For example, the stripe on the south row's mid-line runs from y 47.711 to 49.759 um, and its
opening from 47.614 to 49.886 um, between a slice wire on either side. A bus wire may reach from
47.646 to 49.854 um, which holds the block's tracks 745 to 778, 34 in all. The stripe itself
holds only the 31 whole tracks 746 to 776, since track 777 reaches 1 nm past its upper edge.

``scripts/bus_tracks.py`` counts the tracks of the block's own M6 grid (y = 0.016 + 0.064n um)
that keep the spacing to the obstruction. The counts below are for the released abstract of
release 1.3, opened from the DEFs of runs e10 (the top) and s7 (the slice). Those of release 1.2
(e9, s6), whose M6 is the same, give the same counts. The part stripes are given from south to
north.

.. list-table::
   :header-rows: 1

   * - Row
     - Usable tracks, each whole stripe
     - Usable tracks, each part stripe
     - Usable tracks in the row
     - A third of the row's M6 tracks
     - Tracks inside the stripes
   * - South (y 0 to 97.47)
     - 34
     - 10 and 10
     - 530
     - 507.7 of 1,523
     - 483
   * - North (y 185.76 to 283.23)
     - 34
     - 12 and 10
     - 532
     - 507.3 of 1,522
     - 498

Both rows give more than a third of their tracks, because every opening adds one or two tracks
beyond its stripe. The stripes alone hold a little less than a third. They take 32 tracks in
every 96, but the row is 1,523 tracks tall and each of its edges holds only a 0.607 um part of a
stripe, so the stripes cover 32.8 % of its height. The chip should plan the bus on 32 tracks a
whole stripe, 480 a row, and the part stripes. The tracks beyond the stripes are not reserved: a
later layout of either level may route there, and its abstract would then give fewer, but never
fewer than 32 on a whole stripe, which the check below holds.

The counts assume that the chip's M6 tracks lie at y = 0.016 + 0.064n um in the block's frame,
in the phase of the block's own grid, which the placement grid gives every engine. At any other
phase every whole stripe still gives 33 tracks or more, and the part stripes 9 and 10 (south) and
11 and 9 (north). The abstracts of release 1.6 give one track more on each edge's part stripe
(11 on the south row's lower one), since their obstruction no longer reaches past the outline.

The router has routed the bus over three engines on the placement grid, reading each abstract of
release 1.6 alone (run record Placement grid). On both it routes the planning count with zero
violations and every bit on M6 in its stripe's opening over each engine: 32 a whole stripe, 9 and
10 on the south row's part stripes and 11 and 9 on the north row's. It also routes each
abstract's own count, 34 a whole stripe and 11, 10, 12 and 10 (release 1.3's layout) or 11, 13,
14 and 10 (the grade's) on the part stripes. The fixture guides each bit on its own track and
keeps M6 in the gaps to the openings' heights: with the whole opening as a bit's guide, the
router left one track of a full part stripe empty and moved that bit to the next stripe, which is
why release 1.5 planned the north row's upper part stripe on 8. Release 1.2's abstract at 34 a
whole stripe leaves 3,059 violations in the bus. The router's global stage does not hold the bus
in the openings: its gcells of 0.57 um are a quarter of an opening, and with the bits held to the
engines it overflowed from about 26 bits a stripe on. The chip should route the bus from its own
plan (guides or a bus router) and leave the router's global stage the rest.

Unbuffered, a bus bit across one engine (325 um of M6, repeater to repeater) has an Elmore delay
of 158 ps on the router's extraction, so the bus needs a repeater in each gap.

The end-of-line, end-of-line keep-out and corner rules of M6 add nothing to these spacings for a
bus wire that crosses the whole block, because such a wire has no line end or corner inside the
block and runs alongside every shape of it (run record Bus stripes opened to the real M6 shapes,
section Spacing rules).

The abstract of release 1.2 stopped each opening at its stripe and stated no design-rule width.
A router keeps 72 nm from its bands, which leaves 29 tracks on every whole stripe of both rows, 7
on each part stripe and 449 a row. The counts of 31 and 30 given for it before assumed 32 nm.

The chip router must keep the neighbours' bus in the openings and must add no via down into the
block there, since the slices' own M5 and the top's M5 and M7 run beneath and above. The bus
needs its own repeaters outside the block, since the block has none on these tracks. The
floorplan check of the top (``make check-engine``) fails on any shape of the top or of a slice on
a stripe anywhere across a row, on a stripe without routing blockage, on an abstract that closes
a stripe or leaves M6 open off the openings, on a whole stripe with fewer than 32 usable tracks,
and on a real shape of either level that stands within its spacing of the reach of a bus wire in
an opening.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Func
     - Shift
     - Serves
   * - core_clk
     - 889 ps (1.125 GHz)
     - 10 ns
     - both descriptor paths, the slices, the chain map and the registers' core side
   * - fab_clk
     - 2.0 ns (500 MHz)
     - 10 ns
     - the AHB-Lite slave

The two clocks are asynchronous and enter at the north channel, and the chip needs no skew
relation between them. The core tree has its root at the centre of the spine. The timing models
carry the insertion delay from the clock pins, and the clock reports give it per corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk at the slices' clock pins (ps)
     - core_clk at the latest sink (ps)
     - fab_clk (ps)
   * - SS
     - 180
     - 467
     - 86 to 103
   * - TT
     - 139
     - 348
     - 68 to 82
   * - FF
     - 115
     - 281
     - 57 to 69

The latest core sink is the clock pin of a buffer regfile. The top delays its own registers at the
slice boundary to match the slices' internal insertion delay.


Resets
------

core_rst_n and fab_rst_n are active low. Each is asserted asynchronously and released through a
two-stage synchronizer on its own clock, so the chip may assert and release either at any time.
Either can be reset alone. At power-up the chip holds both resets low until both
clocks run, with scan_en and test_mode at 0, and then releases them in either order.

After core_rst_n rises, the block clears its tables. fwd_in_ready and rev_in_ready rise at the
262nd core_clk edge, and every AHB-Lite access ends with ERROR until then. The first descriptors
find empty tables and a chain map of SI 0, so a forward descriptor leaves with status 1 until
software has mapped its chain. Software then programs CTRL, EPOCH_LENGTH and the chain map as the
Bajada-RPM interface specification gives them in its section Registers, within the bounds that it
states there. EPOCH_LENGTH is at least 32, and the engine stores 32 for any smaller value.

A core reset alone drops the descriptor ports at once and loses every descriptor and learn in
flight. A fabric reset alone leaves both descriptor paths and the configuration untouched. The
masters of the AHB-Lite bus may be reset with fab_rst_n or run through it. A transfer that a
master starts while fab_rst_n is low ends with ERROR and has no effect, and one in its data phase
when fab_rst_n falls ends with ERROR unless it has completed. An access in the first cycle after
fab_rst_n rises is served, unless fab_rst_n fell less than one fab_clk period before the edge that
samples it, and HREADYOUT of the first access rises at the ninth fab_clk edge at the earliest.
What happens to an access in each phase of either reset is given in the interface specification's
section Resets, as is when a reset that falls within one period of a clock edge still lets that
edge's transfers happen. In shift, test_mode holds both synchronized resets inactive.


Port budgets
------------

Port delays count from the mean arrival of the clock at the block's registers, as the SDC files
give them. The budgets therefore assume that the chip's tree brings each clock to the
neighbour's registers at the same time as to the block's. Each input is assumed to be driven by
a cell as strong as BUFx4 at the pin, and each output to see at most 4 fF.

The sign-off SDC finds that reference while it is read, through a procedure of the sign-off
install that picks the register clock pin nearest the mean. The chip gets plain SDC files
instead, one per mode and corner, in which every port delay counts from the pin that the
sign-off SDC picks on the released netlist and extraction at that corner. Each file must be
read with the netlist and SPEF of its own corner. The pin differs between corners, and the
timer credits clock reconvergence pessimism by where the pin sits in the tree, so a pin from
another corner moves the port slacks by several picoseconds. ``make handoff-sdc`` writes the
files, and ``make check-handoff-sdc`` times the released views under each of them and under the
sign-off SDC, and requires every port's worst setup and hold slack to agree within 0.5 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - fwd_in_* and fwd_out_ready in, fwd_out_* and fwd_in_ready out
     - core_clk
     - 355
     - 400
   * - rev_in_* and rev_out_ready in, rev_out_* and rev_in_ready out
     - core_clk
     - 445
     - 320
   * - ahb_* (AHB-Lite)
     - fab_clk
     - 1,000
     - 1,000
   * - scan_in, scan_out, scan_en in func
     - core_clk, fab_clk for chain 7
     - 267
     - 267
   * - every port in shift
     - core_clk or fab_clk
     - 3,000
     - 3,000

An input budget is the time the neighbour may take from the clock edge to the pin, and an output
budget the time the neighbour needs from the pin to its register, setup included. The wire alone
takes a good part of these outside shares when the neighbour's register sits beyond the gap's
end: in the routed fixture the longest port wire, from the pin along the gap to a point 69 um
beyond its end (about 280 to 300 um), has an Elmore delay of up to 286 ps on the grid (runs
r13_32 and r14_32 of release 1.6; 240 ps in release 1.5), against 320 ps for rev_out_* and 355 to
445 ps for the other ports, so such a wire needs a buffer near the gap's end. A north pin's wire
to a point 70 um out takes 12.5 ps. The minimum
delay of every port is 0, so an input may change from the clock edge on and an output holds
until the edge. core_rst_n and fab_rst_n must reach the block within one period of their own
clock.


Registers
---------

The AHB-Lite slave decodes a 4 KB window. Its registers, their reset values and the chain map
layout are given in the Bajada-RPM interface specification, section Registers, and the slave's
responses and wait states in its section AHB-Lite behaviour.


Scan
----

The block has eight muxed-D chains, shifted at 100 MHz with scan_en and test_mode at 1. Chains 0
to 6 hold core_clk flops and thread the sixteen chains of the four slices, 2,549 to 2,552 flops
each. Chain 7 holds the 104 fab_clk flops of the register slave and is shifted on fab_clk. No
chain changes clock domain, so none has a lockup latch. The macros are outside scan.


Power
-----

Each bump feeds the M9 straps of its rail under its pad, and the M9, M8 and M7 grid carries the
current down to the slices' M6 straps. The bump-to-grid map gives every connection. The static
drop limit is 3% per rail at 1.25 times storm power over both levels, and ``ir_instances.csv``
gives it for each slice instance at its own offset to the bumps. The power figures and the split
of the drop between the levels are derived in the Bajada-RPM engine specification, section Power.


Estimates
---------

The SRAMs (fakeram_256x128 in the slices, fakeram_256x64 and fakeregfile_64x64 in the spine)
have typical views only. Every path through an SRAM is timed from those views with a derate of
10% each way in place of 5%, in every corner, so the SS and FF timing models are estimates for
those paths. The SRAMs' power comes from the same views, which charge each clock pin at every
edge. The block's power and the static drop in the IR reports rest on it, so they are estimates
as far as the macros go.


The 1.2 GHz grade (release 1.4)
-------------------------------

The grade is a second part for the same slot. Its die, pins and pin order, bump offset, bus
stripes and openings are those of release 1.3, so a chip floorplan made for release 1.3 takes
either grade, and a block that meets 833 ps gives the 1.125 GHz part 56 ps more margin. The
grade's M6 wiring keeps out of release 1.3's openings, and its own abstract opens every whole
stripe to 34 tracks again. Its views (abstract, timing models at 833 ps, netlists, parasitics and
GDS) differ from release 1.3's, since both levels were laid out again, and come from
``make handoff-1200`` with hand-off SDC files at 833 ps. The function, registers and interface are
those of release 1.3. The top's hold at FF is +2.4 ps in the grade's sign-off (+6.4 ps in release
1.3), which is the margin left on the block's own paths.


Changes in release 1.8
----------------------

Release 1.8 is the hand-off at both grades. Its die, pins, pin order, outline and rows, bus
openings and bump rule are release 1.7's, and its abstracts (``views/release-1.8/``) equal release
1.7's. Inside, the slice's ports have minimum budgets of 30 ps at the inputs and 15 ps beyond the
outputs (Bajada-RPM engine specification, section Timing budgets), so the slice no longer pads its
ports for hold. The hold need that is left stands in the slice's timing models as a hold arc at every
data input, and the top's timing meets it. A chip team that re-times the engine hierarchically must
read those models, and one that uses the slice on its own must deliver its inputs no earlier than
the budget, as the slice's hand-off SDC files state. The hand-off now carries the slice's timing
models at SS, TT and FF and those files (section Hand-off views), and ``make check-handoff`` fails
when a view that the requirements name is missing. The timing models of the top changed with its
layout.


Changes in release 1.7
----------------------

Release 1.7 was the hand-off at both grades before release 1.8. Every shape of the block's GDS and of its abstract lies
inside the outline, so the request to keep the chip's shapes clear of the block's supply shapes
past the north and south edges is withdrawn (section Placement on the bump array). The die, pins,
pin order, bus openings, bump rule, placement grid and supply straps are release 1.3's, and the
abstracts are ``views/release-1.7/rpm_engine.lef`` (1.125 GHz) and ``rpm_engine_1200.lef`` (the
grade), with the timing models beside them. Inside the block the rows on the north and south edges
are gone, so the standard-cell area (the rows' extent, which the DEF gives) now runs from y 0.27 to
282.96 um at the top and from 0.27 to 97.2 um in the slice, and the outer rails lie 0.261 um
inside each edge. A chip that takes the core area from the rows sees that change. The hand-off
folder also carries the slice's own GDS and abstract.


Changes in release 1.6
----------------------

Release 1.6 places the engine on a placement grid of 0.144 x 0.192 um in the chip's track frame,
on which every signal pin of every edge is on a track, and drops the request for tracks in each
engine's phase (section Placement on the bump array). Its abstracts, ``views/release-1.6/
rpm_engine.lef`` for release 1.3's layout and ``rpm_engine_1200.lef`` for the grade's, replace
the released ones for the chip: those obstruct every layer 23 nm past the north and south edges
and shut in every north and south pin. Release 1.6's abstracts stop at the outline and list the
block's own supply shapes past it. Pins, openings, timing models and layouts are unchanged, and
``make check-release-1.3`` and ``make check-release-1.4`` rebuild the layouts byte for byte. The
north row's upper part stripe is planned on 9 bits again.


Changes in release 1.5
----------------------

Release 1.5 changes no view: the abstracts, timing models and layouts of releases 1.3 and 1.4 stay
as released, and ``make check-release-1.3`` and ``make check-release-1.4`` rebuild them byte for
byte. It routes the released abstracts with the router, which gave the routed figures of sections
Placement on the bump array, Bus of the neighbouring engines and Port budgets, and one change of
plan: the north row's upper part stripe is planned on 8 bits, and 9 again from release 1.6.


Changes since release 1.2
-------------------------

The die, the pins, the bumps, the function and the timing models are as in release 1.2, so a chip
floorplan made for 1.2 holds. The abstract opens M6 on each bus stripe out to the nearest real M6
shape and states a design-rule width on its bands, so a chip router gets 34 tracks on each whole
stripe in place of 29 (section on the bus stripes above). Both levels carry spare cells for a
later metal-only change: 20 clusters in each slice and 32 in the top's spine, each a flop with its
clock tied low, XOR2, XNOR2, AOI22, OAI22, AO22, NAND2, NOR2 and two inverters, with every input
tied low through two tie cells and every output open. Their names begin with ``spare_``, so a chip
flow must keep them (they carry dont_touch, the flops aside) and must not count their tie nets as
constant logic to remove. The hand-off's merged layout, netlists and parasitics carry them.


Changes since release 1.1
-------------------------

The die, the pins, the bumps, the abstract, the top's own layout and the engine's released views
are as in release 1.1, so a chip floorplan made for 1.1 holds. Release 1.2 changes the slice
alone. It raises lrn_wait at 8 lost cycles in place of 16, as a metal-only ECO of the routed
slice. No cell is added, removed, resized or moved, and four of the slice's nets are routed
again. Only the slice's timing arcs of lrn_wait change, and the top's timing absorbs them without
repair. In the hand-off the merged layout, rpm_slice.v and the slice's parasitics carry the ECO'd
slice. Under one hot return flow the forward path now moves almost twice as many descriptors a
cycle, and the reverse path slightly fewer (section Known limits).


Changes since release 1.0
-------------------------

The die, the pins, the bumps and the slices are as in release 1.0, so a chip floorplan made for
1.0 holds. The abstract now leaves M6 open on the bus stripes over both slice rows, and the top's
layout keeps its M6 off them. The top was routed again for that, so its timing models and
parasitics are new files with slightly different figures. The constraints come as six plain SDC
files, one per mode and corner, in place of the two that needed the sign-off install.


Known limits
------------

* One hot return flow throttles the forward path for every flow. When one slice takes a lookup in
  every cycle, its learns get the macro port only about once in 12 cycles, since lrn_wait rises
  after 8 lost cycles and the top then holds back one lookup. That slice's pending entries fill,
  F4 waits for its credit, and the forward path holds for all flows behind it. The testbench's
  test=hot_slice counts the descriptors that pass in this case over 1,500 cycles, against one of
  each a cycle under an even hash.

  .. list-table::
     :header-rows: 1

     * - Release
       - lrn_wait after
       - Forward descriptors
       - Reverse descriptors
       - Run
     * - 1.2
       - 8 lost cycles
       - 282 (0.188 a cycle)
       - 1,375 (0.917 a cycle)
       - run s6
     * - 1.1
       - 16 lost cycles
       - 154 (0.103 a cycle)
       - 1,425 (0.950 a cycle)
       - the slice's sign-off run s5

  The Bajada-RPM engine specification states this as the engine's behaviour outside the
  even-hash condition in its section Throughput, and gives the reason for the threshold of 8 in
  its section lrn_wait.
* The hand-off SDC files match the sign-off SDC in the flow's own timer. OpenROAD's timer gives
  the same port slacks in func, within 0.14 ps, but in shift it finds no clock behind a clock
  gate whose test input is held high. The shift files' core_clk pin sits behind such a gate, so
  OpenROAD leaves 17 core_clk ports of shift unconstrained at every corner. The sign-off SDC read
  in OpenROAD takes its pin and its mean from the registers that this timer still reaches (377.1
  ps at SS against 368.7 ps), so it times those ports.
* The track pattern of the reserved M6 tracks has to be agreed with the owners of the
  neighbouring engines.
