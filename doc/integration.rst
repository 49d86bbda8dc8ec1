Bajada-RPM integration notes
============================

The engine is delivered as one hard block, rpm_engine, that contains four placed instances of the
hard partition rpm_slice. The die is 330.6 x 271.9 um. The gateway uses eight engines, one per
800G port group. Inside the block, signals route on M1 to M7 and M8 and M9 carry power only. The chip
connects to the block through its pins, its bumps and the reserved M6 tracks described below.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Place
   * - west
     - fwd_in_*, rev_out_* (692 pins)
     - along the spine, y 95.9 to 176.0 um, on M4 and M6
   * - east
     - rev_in_*, fwd_out_* (558 pins)
     - along the spine, y 95.9 to 176.0 um, on M4 and M6
   * - north
     - ahb_* (113 pins), core_clk, fab_clk, core_rst_n, fab_rst_n
     - in the channel between the slices, x 160 to 170 um, on M5 and M7
   * - south
     - scan_in, scan_out, scan_en, test_mode
     - in the channel between the slices, x 160 to 170 um

Every descriptor and register pin has a register right behind it, so the chip sees the port
budgets of the specification's timing section and no path through the block. The exact pin
positions come with the block LEF.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Content
   * - GDS
     - rpm_slice
     - the routed partition
   * - LEF
     - rpm_slice
     - outline, pins on the port edge, obstructions, the reserved M6 stripes left open
   * - Liberty
     - rpm_slice
     - timing abstract at the slow (SS, 0.63 V, 100 C), typical (TT) and fast (FF) corners, each
       written in a session with only its own corner loaded
   * - GDS
     - rpm_engine
     - the routed top with the four partition instances merged in
   * - LEF, Liberty, netlist, SPEF, SDC
     - rpm_engine
     - the block as the chip sees it, Liberty at both corners, SDC for func and shift
   * - bump-to-grid map
     - rpm_engine
     - every bump over the block with its rail and the M9 straps it feeds
   * - IR reports
     - rpm_engine
     - static drop per rail for each of the four slice instances and the top, at 1.25 times
       storm power

The Makefile builds all of these from a clean checkout. Figures that rest on the typical-only
SRAM views are estimates, and the reports say so.

Bus of the neighbouring engines
-------------------------------

A third of the M6 tracks over every slice belongs to the chip, for a bus between the two engines
on either side of this one. M6 runs east to west, so the bus crosses the block over the north
slice row (y 176.0 to 271.9 um) and the south slice row (y 0 to 95.9 um), through the 10 um channels
between the slices. It does not cross the spine, whose M6 the engine uses for its own wires.

The reserved tracks come in groups of 32 in every 96 M6 tracks (64 nm pitch, a period of
6.144 um), with one group centred on each slice row's horizontal mid-line. That gives 15 groups,
or 480 tracks, per row and 960 over the block. The block's LEF leaves exactly these tracks free
of obstruction over the slice rows, and the engine routes nothing on them, neither in the slices
nor in the channels. The chip router must keep the neighbours' bus on them and must add no vias
down into the block there. The bus needs its own repeaters outside the block, since the block has
none on these tracks. The track pattern has to be agreed with the owners of the neighbouring
engines before the outline is frozen.

Clocks and resets
-----------------

core_clk (1.125 GHz) and fab_clk (500 MHz) are asynchronous and enter at the north channel. The
engine's core tree has its root at the centre of the spine, and its insertion delay from the pin
comes with the block's timing views. The chip needs no skew relation between the two clocks. In
scan shift both run at 100 MHz.

core_rst_n and fab_rst_n are active low. They can be asserted at any time, with no clock
running, and released at any time, since each is released through a synchronizer inside the
block. Either can be reset alone. A core reset drops the descriptor ports at once and clears the
tables, which takes 262 core cycles after the release, and register accesses end with ERROR until
then. A fabric reset alone leaves both descriptor paths and the configuration untouched. The
masters of the AHB-Lite bus must be reset together with fab_rst_n, because a transfer that a
running master starts while the slave is in reset ends with OKAY and has no effect. A reset that
falls within one period of a clock edge may still let that edge's transfers happen, as the
interface specification describes under Resets. In func the chip must hold scan_en and
test_mode at 0. EPOCH_LENGTH is at least 32, and the engine stores 32 for any smaller value.

Scan
----

The block has eight muxed-D chains, shifted at 100 MHz with scan_en and test_mode at 1. Chains 0
to 6 hold core_clk flops, including the sixteen chains of the four slices, and chain 7 holds the
fab_clk flops of the register slave. No chain changes clock domain, so none has a lockup latch,
and chain 7 is shifted on fab_clk. test_mode holds every reset inactive during shift. The macros
are outside scan. The chain lengths come with the scan insertion report.

Power
-----

The block has no power pins for the chip to route. It takes its supply from the die's bump array,
VDD and VSS alternating as a checkerboard at a 50 um pitch. In the block's frame the bumps sit at
(25 + 50i, 25 + 50j) um for i = 0 to 6 and j = 0 to 4, 35 bumps, with VDD where i + j is even.
The block must therefore be placed with its origin 25 um to the lower left of a VDD bump, in its
R0 orientation. Each bump feeds the M9 straps of its rail under its pad, the M9, M8 and M7 grid
carries the current down to the slices' M6 straps, and the bump-to-grid map gives each
connection. The static drop limit is 3% per rail at 1.25 times storm power over both levels,
shared as 0.6% inside a slice and 1.8% in the top's grid at storm power.

Open items
----------

Both levels are routed and streamed to GDS, and the sign-off state of each stands in the
repository's README with its runs. These remain open for the chip:

* The insertion delay of the core tree at the pin, which the chip's clock plan needs. The block's
  timing views give it.
* Agreement on the reserved M6 track pattern with the neighbouring engines.
