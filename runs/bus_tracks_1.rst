Bus stripes opened to the real M6 shapes
========================================

The engine's abstract of release 1.2 opens M6 exactly over the reserved bus stripes, which is
where both levels put their M6 routing blockages. Neither router puts a wire that close to its
own blockages, so the real M6 shapes stand further off, and a chip router could use more of the
bus tracks than the abstract lets it. We measured where the real shapes stand, opened the
abstract out to them and counted the usable tracks again. No layout changed. Every figure here
comes from the layouts of release 1.2: the top of run e9
(``build/eco/learn_wait/rpm_engine/final.def``, byte-identical to run e8's), the slice of run s6
(``build/eco/learn_wait/rpm_slice/final.def`` and its abstract ``rpm_slice.lef`` beside it) and
the engine's abstract of release 1.2 (now committed as ``views/release-1.2/rpm_engine.lef``).

The counting also showed that the abstract of release 1.2 gives fewer tracks than its notes said.
The technology LEF sets ``USEMINSPACING OBS OFF``, so a router takes each obstruction at its own
width. The abstract's M6 bands are 4.096 um tall, and a router keeps 72 nm from them, not 32 nm.
That leaves 29 usable tracks on every whole stripe of both rows, where 31 (south) and 30 (north)
were counted at 32 nm.

Spacing rules
-------------

M6 is 32 nm wide at a 64 nm pitch. The counts apply these rules of the technology LEF:

* ``SPACING 0.032`` and ``SPACINGTABLE PARALLELRUNLENGTH 0.0``: a bus wire keeps 32 nm from a
  shape up to 33 nm wide and 72 nm from a wider one. A bus wire crosses the whole block, so it
  runs alongside every shape of the block and the table's run-length column always applies.
* ``USEMINSPACING OBS OFF``: an obstruction with no stated width counts at its own width.

A shape's width is the shorter side of its rectangle, or more where a rectangle of the same net
in the same instance overlaps it and widens it (a via on a strap, for example). Every shape that
sets a wire edge in the measurement is 32 nm wide (a wire) or 288 nm wide (a supply strap of the
top, in the channels or along the spine).

The LEF58 rules of M6 were checked against a bus wire that crosses the block and do not bind:

* ``ENDOFLINE 0.0375 WITHIN 0.04 ENDTOEND 0.04`` asks 32 nm in front of a line end, the same as
  the minimum spacing that a bus wire already keeps. The 40 nm end-to-end spacing applies only
  between two facing line ends, and a bus wire has no end inside the block.
* ``EOLKEEPOUT 0.05 EXTENSION 0.048 0.03225 0.048 CORNERONLY`` reaches 32.25 nm to the side of a
  line end, 0.25 nm into a bus wire on the next track. With ``CORNERONLY`` it applies only to a
  corner of the other shape, and a bus wire has no corner inside the block.
* ``CORNERSPACING CONVEXCORNER CORNERONLY 0.048 ... SPACING 0.04`` applies between shapes that
  overlap in neither direction. A bus wire overlaps every shape of the block along x.

``LEF58_WIDTHTABLE``, ``RECTONLY`` and ``RIGHTWAYONGRIDONLY`` bear on the bus wire itself. The
last keeps it on the chip's track grid, which is why the counts depend on the grid's phase. The
bus adds no via over the block, so no rule of V5 or V6 comes in.

Measurement
-----------

.. code-block:: text

   python3 scripts/bus_tracks.py --measure --def build/eco/learn_wait/rpm_engine/final.def \
     --slice-def build/eco/learn_wait/rpm_slice/final.def \
     --slice-lef build/eco/learn_wait/rpm_slice/views/rpm_slice.lef

It reads 56,240 M6 shapes of the top (wires, vias, straps and pins, across the whole die) and
16,396 of the slice at each of its four instances, the south row mirrored. For each stripe it
names the nearest shape of each level below and above, with its net, edge and width, and the
lowest and highest edge that a bus wire may reach while it keeps the spacing to every shape. The
table gives each nearest shape as its edge in um with its width in nm. Over a row's part stripe
next to the spine, the nearest slice shape on the far side lies in the other row. At a die edge
the wire may reach the edge itself. Usable tracks are those of the block's M6 grid
(y = 0.016 + 0.064n um) whose wire lies within the wire edges.

===== ================== ============ ============ ============ ============= ================== ======
Row   Stripe (um)        Slice below  Top below    Slice above  Top above     Wire edges (um)    Usable
===== ================== ============ ============ ============ ============= ================== ======
South 0.000 to 0.607     die edge     die edge     0.734 (32)   0.704 (32)    0.000 to 0.672     11
      4.703 to 6.751     4.606 (32)   3.586 (288)  6.878 (32)   8.154 (288)   4.638 to 6.846     34
      10.847 to 12.895   10.750 (32)  9.730 (288)  13.022 (32)  14.298 (288)  10.782 to 12.990   34
      16.991 to 19.039   16.894 (32)  16.857 (288) 19.166 (32)  20.442 (288)  16.929 to 19.134   34
      23.135 to 25.183   23.038 (32)  22.641 (288) 25.310 (32)  26.176 (32)   23.070 to 25.278   34
      29.279 to 31.327   29.182 (32)  28.162 (288) 31.454 (32)  32.730 (288)  29.214 to 31.422   34
      35.423 to 37.471   35.326 (32)  34.306 (288) 37.598 (32)  38.169 (288)  35.358 to 37.566   34
      41.567 to 43.615   41.470 (32)  40.450 (288) 43.742 (32)  43.953 (288)  41.502 to 43.710   34
      47.711 to 49.759   47.614 (32)  46.594 (288) 49.886 (32)  51.162 (288)  47.646 to 49.854   34
      53.855 to 55.903   53.758 (32)  52.738 (288) 56.030 (32)  57.306 (288)  53.790 to 55.998   34
      59.999 to 62.047   59.902 (32)  58.882 (288) 62.174 (32)  63.450 (288)  59.934 to 62.142   34
      66.143 to 68.191   66.046 (32)  65.841 (288) 68.318 (32)  69.594 (288)  66.078 to 68.286   34
      72.287 to 74.335   72.190 (32)  72.160 (32)  74.462 (32)  74.560 (32)   72.222 to 74.430   34
      78.431 to 80.479   78.334 (32)  77.314 (288) 80.606 (32)  80.576 (32)   78.366 to 80.544   34
      84.575 to 86.623   84.478 (32)  84.448 (32)  86.750 (32)  86.769 (288)  84.510 to 86.697   34
      90.719 to 92.767   90.622 (32)  89.602 (288) 92.894 (32)  92.864 (32)   90.654 to 92.832   34
      96.863 to 97.470   96.766 (32)  96.736 (32)  186.464 (32) 97.569 (288)  96.798 to 97.497   10
North 185.760 to 186.367 96.766 (32)  185.632 (32) 186.464 (32) 186.496 (32)  185.664 to 186.432 12
      190.463 to 192.511 190.336 (32) 190.368 (32) 192.608 (32) 192.640 (32)  190.400 to 192.576 34
      196.607 to 198.655 196.480 (32) 196.512 (32) 198.752 (32) 198.784 (32)  196.544 to 198.720 34
      202.751 to 204.799 202.624 (32) 202.656 (32) 204.896 (32) 204.928 (32)  202.688 to 204.864 34
      208.895 to 210.943 208.768 (32) 208.800 (32) 211.040 (32) 211.072 (32)  208.832 to 211.008 34
      215.039 to 217.087 214.912 (32) 214.944 (32) 217.184 (32) 217.216 (32)  214.976 to 217.152 34
      221.183 to 223.231 221.056 (32) 221.088 (32) 223.328 (32) 223.360 (32)  221.120 to 223.296 34
      227.327 to 229.375 227.200 (32) 227.232 (32) 229.472 (32) 229.504 (32)  227.264 to 229.440 34
      233.471 to 235.519 233.344 (32) 233.376 (32) 235.616 (32) 235.648 (32)  233.408 to 235.584 34
      239.615 to 241.663 239.488 (32) 239.520 (32) 241.760 (32) 241.792 (32)  239.552 to 241.728 34
      245.759 to 247.807 245.632 (32) 245.536 (32) 247.904 (32) 247.936 (32)  245.664 to 247.872 34
      251.903 to 253.951 251.776 (32) 251.360 (32) 254.048 (32) 254.169 (288) 251.808 to 254.016 34
      258.047 to 260.095 257.920 (32) 257.632 (32) 260.192 (32) 260.928 (32)  257.952 to 260.160 34
      264.191 to 266.239 264.064 (32) 264.032 (32) 266.336 (32) 266.432 (32)  264.096 to 266.304 34
      270.335 to 272.383 270.208 (32) 270.240 (32) 272.480 (32) 272.768 (32)  270.272 to 272.448 34
      276.479 to 278.527 276.352 (32) 276.384 (32) 278.624 (32) 278.656 (32)  276.416 to 278.592 34
      282.623 to 283.230 282.496 (32) 282.528 (32) die edge     die edge      282.560 to 283.230 10
===== ================== ============ ============ ============ ============= ================== ======

.. code-block:: text

   south row (y 0.000 to 97.470 um): 15 whole stripes 34 usable tracks each (33 or more at any grid phase), part stripes 11 and 10; 531 in the row, beside a third of its 1523 M6 tracks, 507.7
   north row (y 185.760 to 283.230 um): 15 whole stripes 34 usable tracks each (33 or more at any grid phase), part stripes 12 and 10; 532 in the row, beside a third of its 1522 M6 tracks, 507.3
   within spacing: no real shape stands on a stripe or within its spacing of one

The nearest shapes stand 95 nm or more from a stripe edge, and every strap 134 nm or more from a
whole stripe. No real shape stands within its spacing of a stripe, so no net needs a routed ECO.
Over the south row a slice wire stands 97 nm below and 127 nm above each whole stripe, and over
the north row 127 nm below and 97 nm above. The top's channel wires come as close as 95 nm. The
slices' wires lie on the slice's own grid, which stands 32 nm (north) and 30 nm (south, mirrored)
off the top's grid, so the two rows differ.

The same command on the layouts of release 1.1 (``build/rpm_engine/final.def`` of run e8 and
``build/rpm_slice/final.def`` of run s5) gives the same table, and the abstract opened from them
differs from the one below only in the DEF paths of its comment line.

Opened abstract
---------------

``scripts/bus_abstract.py`` writes a copy of the abstract in which each opening reaches out to
the nearest real shape on either side. Where that shape is wide, the band stops 40 nm short of
it, since a bus wire keeps 32 nm from the band and must keep 72 nm from the shape. It refuses to
write when a real shape lies on a stripe or within its spacing of one, naming the shape, and
when two openings would meet. Nothing but the M6 obstruction and a second comment line changes:

.. code-block:: text

   python3 scripts/bus_abstract.py views/release-1.2/rpm_engine.lef --out rpm_engine_opened.lef \
     --def build/eco/learn_wait/rpm_engine/final.def --slice-def build/eco/learn_wait/rpm_slice/final.def \
     --slice-lef build/eco/learn_wait/rpm_slice/views/rpm_slice.lef

   bus_abstract: rpm_engine_opened.lef: M6 opened on 34 stripes from 0.000 to 283.230 um, DESIGNRULEWIDTH 0.032

.. code-block:: text

   # M6 obstruction opened on the bus stripes by scripts/bus_abstract.py from build/eco/learn_wait/rpm_engine/final.def and build/eco/learn_wait/rpm_slice/final.def
   ...
       LAYER M6 ;
        RECT 0 -0.023 302.67 0.000 ;
        RECT 0 283.230 302.67 283.253 ;
       LAYER M6 DESIGNRULEWIDTH 0.032 ;
        RECT 0 0.704 302.67 4.606 ;
        RECT 0 6.878 302.67 10.750 ;
   ...

The bands inside the die carry ``DESIGNRULEWIDTH 0.032``. Without a statement, a router takes a
band at its own height of 3.87 um or more and keeps 72 nm, which costs a track at each side of
most stripes. LEF offers two statements for this. ``SPACING`` sets a fixed spacing to the
obstruction, and ``DESIGNRULEWIDTH`` sets the width at which the layer's own rules apply. We use
the design-rule width for two reasons. OpenROAD's LEF reader keeps it with each obstruction box
and its detailed router takes it in place of the box's width, whereas the reader drops an
obstruction's ``SPACING`` without a message (both seen in OpenROAD's source). And with the
layer's own table, a chip wire wider than 33 nm still keeps 72 nm from the band, which the slice
wire behind the band needs from it. A fixed spacing of 32 nm would let such a wire come closer.
The 23 nm margin outside the die's south and north edges, which the abstract has on every layer,
keeps its plain statement.

OpenROAD (``openroad -no_init``, ``read_lef`` of the technology LEF and then of the opened
abstract) read it with no warning or error. Its database holds 35 M6 obstruction boxes of
``rpm_engine``: the 33 bands with a design-rule width of 32 nm and the two margin boxes without
one. Running the generator again on its own output gives the same file.

Counts before and after
-----------------------

.. code-block:: text

   python3 scripts/bus_tracks.py --def build/eco/learn_wait/rpm_engine/final.def --lef ABSTRACT \
     --slice-lef build/eco/learn_wait/rpm_slice/views/rpm_slice.lef [--use-min-spacing-obs]

``--use-min-spacing-obs`` counts obstructions without a stated width as minimum-width wires,
which is how the notes of release 1.2 counted. Per stripe, from south to north, with the opening
of release 1.2 equal to the stripe:

===== ====================================== ================== ========== ========== === ==============
Row   Stripe and opening of release 1.2 (um) Opening now (um)   1.2, 72 nm 1.2, 32 nm Now Now, any phase
===== ====================================== ================== ========== ========== === ==============
South 0.000 to 0.607                         0.000 to 0.704     7          8          10  9 to 10
      4.703 to 6.751                         4.606 to 6.878     29         31         34  34 to 35
      10.847 to 12.895                       10.750 to 13.022   29         31         34  34 to 35
      16.991 to 19.039                       16.897 to 19.166   29         31         34  33 to 34
      23.135 to 25.183                       23.038 to 25.310   29         31         34  34 to 35
      29.279 to 31.327                       29.182 to 31.454   29         31         34  34 to 35
      35.423 to 37.471                       35.326 to 37.598   29         31         34  34 to 35
      41.567 to 43.615                       41.470 to 43.742   29         31         34  34 to 35
      47.711 to 49.759                       47.614 to 49.886   29         31         34  34 to 35
      53.855 to 55.903                       53.758 to 56.030   29         31         34  34 to 35
      59.999 to 62.047                       59.902 to 62.174   29         31         34  34 to 35
      66.143 to 68.191                       66.046 to 68.318   29         31         34  34 to 35
      72.287 to 74.335                       72.190 to 74.462   29         31         34  34 to 35
      78.431 to 80.479                       78.334 to 80.576   29         31         34  33 to 34
      84.575 to 86.623                       84.478 to 86.729   29         31         34  33 to 34
      90.719 to 92.767                       90.622 to 92.864   29         31         34  33 to 34
      96.863 to 97.470                       96.766 to 97.529   7          8          10  10 to 11
North 185.760 to 186.367                     185.632 to 186.464 7          8          12  11 to 12
      190.463 to 192.511                     190.368 to 192.608 29         30         34  33 to 34
      196.607 to 198.655                     196.512 to 198.752 29         30         34  33 to 34
      202.751 to 204.799                     202.656 to 204.896 29         30         34  33 to 34
      208.895 to 210.943                     208.800 to 211.040 29         30         34  33 to 34
      215.039 to 217.087                     214.944 to 217.184 29         30         34  33 to 34
      221.183 to 223.231                     221.088 to 223.328 29         30         34  33 to 34
      227.327 to 229.375                     227.232 to 229.472 29         30         34  33 to 34
      233.471 to 235.519                     233.376 to 235.616 29         30         34  33 to 34
      239.615 to 241.663                     239.520 to 241.760 29         30         34  33 to 34
      245.759 to 247.807                     245.632 to 247.904 29         30         34  34 to 35
      251.903 to 253.951                     251.776 to 254.048 29         30         34  34 to 35
      258.047 to 260.095                     257.920 to 260.192 29         30         34  34 to 35
      264.191 to 266.239                     264.064 to 266.336 29         30         34  34 to 35
      270.335 to 272.383                     270.240 to 272.480 29         30         34  33 to 34
      276.479 to 278.527                     276.384 to 278.624 29         30         34  33 to 34
      282.623 to 283.230                     282.528 to 283.230 7          8          10  9 to 10
===== ====================================== ================== ========== ========== === ==============

"Any phase" gives the fewest and most tracks at any offset of a 64 nm grid against the block.

================================== ================ ================ ================ ================
Row                                Release 1.2,     Release 1.2,     Opened abstract  A third of the
                                   72 nm            32 nm                             row's tracks
================================== ================ ================ ================ ================
South, each whole stripe           29               31               34
South, part stripes                7 and 7          8 and 8          10 and 10
South, row                         449              481              530              507.7 of 1,523
North, each whole stripe           29               30               34
North, part stripes                7 and 7          8 and 8          12 and 10
North, row                         449              466              532              507.3 of 1,522
================================== ================ ================ ================ ================

The opened abstract gives each row more than a third of its tracks because every opening adds
one or two tracks beyond its stripe. The stripes themselves hold 483 (south) and 498 (north)
tracks of the block's grid, a little under a third, since each row's edges hold only 0.607 um
parts of a stripe. The south row's die-edge part stripe gives 10 tracks against the
measurement's 11, because the abstract's margin below the die keeps a bus wire 32 nm from the
edge. The counts hold for a chip grid in the phase of the block's own. At any other phase every
whole stripe gives at least 33.

Check
-----

``make check-engine`` now also counts the usable tracks of every stripe from the abstract, as its
item bus_openings, and fails on a whole stripe with fewer than 32 and on a real shape of either level that stands within
its spacing of the reach of a bus wire in an opening. An opening may reach past its stripe but
must hold exactly one. On the opened abstract:

.. code-block:: text

   check_engine: abstract_bus_layer 34 of 34 stripes open, obstructed elsewhere, 0 pins on stripes, other layers obstructed PASS
   check_engine: bus_usable_south 15 whole stripes 34 each, part stripes 10 and 10, 530 in the row beside a third of its 1523 M6 tracks, 507.7 PASS
   check_engine: bus_usable_north 15 whole stripes 34 each, part stripes 12 and 10, 532 in the row beside a third of its 1522 M6 tracks, 507.3 PASS
   check_engine: bus_opening_shapes 0 of the top, 0 of the slices within spacing of 34 openings PASS
   check_engine: PASS

On the abstract of release 1.2:

.. code-block:: text

   check_engine: FAIL bus_openings: 15 of 15 whole stripes over the south row give fewer than 32 usable M6 tracks (29), such as the stripe at y 4.703
   check_engine: FAIL bus_openings: 15 of 15 whole stripes over the north row give fewer than 32 usable M6 tracks (29), such as the stripe at y 190.463

``make check-engine-fails`` adds both as failing cases. The second lowers the band under the
south row's middle stripe of a freshly opened abstract by 50 nm:

.. code-block:: text

   check_engine: FAIL bus_openings: 48 slice shapes inside the abstract's M6 openings, spacing included, such as u_slice2/_00212_ at (114.524, 47.582) to (118.924, 47.614) in the opening at y 47.564 to 49.886

The top's side of that check failed on a replay of the sign-off fault bus_wire_in_channel, a top
wire on the same stripe in the channel, which also still gives the fault's own line:

.. code-block:: text

   check_engine: FAIL bus_tracks: 1 top shapes on M6 bus stripes, such as _00001_ at (147.984, 48.704) to (154.016, 48.736)
   check_engine: FAIL bus_openings: 1 top shapes inside the abstract's M6 openings, spacing included, such as _00001_ at (147.984, 48.704) to (154.016, 48.736) in the opening at y 47.614 to 49.886

The replay of abstract_closes_stripe on the opened abstract gives its line ("the abstract
obstructs M6 on the stripe at y 47.711"), since the inserted rectangle falls under the margin's
plain statement. An abstract with an unparsed obstruction statement stops the check, the count
and the generator with an error. The generator refused a slice with a wire on a stripe and one
with a wire 20 nm off a stripe:

.. code-block:: text

   bus_abstract: views/rpm_engine.lef: u_slice3/_00001_ at y 47.659 to 47.691 stands within its spacing of the stripe at y 47.711; a routed ECO of its net must move it

Not run
-------

* No router ran on the opened abstract. No chip wire was routed on the added tracks and checked
  against the merged layout, so the counts rest on the LEF rules as read here.
* The views stage of release 1.3 runs ``scripts/bus_abstract.py`` on the top's abstract (flow
  of release 1.3), and the layouts of release 1.1 and 1.2 keep their abstract. Their
  ``make check-engine`` therefore reads the list ``signoff/pending-1.2``, where bus_openings
  stands open with this reason, while release 1.3 is checked against the empty pending list.
* The sign-off faults were replayed by hand, not by the sign-off command.
