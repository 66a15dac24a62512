Density budget
==============

The sixth pass failed two global density rules of the kit's density deck, and nothing else in DRC. GatPoly
covered 13.58% of the die against a minimum of 15% (GFil.g), and Metal2 covered 31.33% against 35% (M2.j). The
die is 2,645 um square (6,996,025 um2), and the deck divides by the whole die, seal ring included. IHP allows no
waiver, so the fill of the GDS stage (``flow/seal_fill.py``) had to supply the difference.

Where the layers are
--------------------

We split the die into regions and measured each layer in each of them, with a KLayout script on the sixth pass's
``6_1_merged.gds`` (before seal ring and fill) and ``6_final.gds`` (after). Cell regions are the union of the
instances' bounding boxes, and the halos are the 40 um around each macro that the rows leave out.

================ ========= ======================= =================== ===================
region           area um2  GatPoly, no fill        GatPoly, sixth pass Metal2, sixth pass
================ ========= ======================= =================== ===================
seal margin      721,000   0 (0%)                  69,921 (9.7%)       204,629 (28.4%)
pad ring         2,255,000 22,806 (1.0%)           94,875 (4.2%)       677,611 (30.0%)
core-ring space  468,006   0 (0%)                  103,111 (22.0%)     217,433 (46.5%)
keep-out         90,000    0                       0                   0
macros           820,908   162,272 (19.8%)         162,272 (19.8%)     307,496 (37.5%)
macro halos      454,842   0 (0%)                  92,840 (20.4%)      166,195 (36.5%)
logic cells      1,311,604 211,631 (16.1%)         211,631 (16.1%)     286,401 (21.8%)
core fillers     856,303   215,145 (25.1%)         215,145 (25.1%)     325,957 (38.1%)
core, other      18,361    0                       0                   6,336 (34.5%)
die              6,996,025 611,853 (8.75%)         949,795 (13.58%)    2,206,554 (31.54%)
================ ========= ======================= =================== ===================

The seal margin is the die outside the bond pads (0 to 70 um from the edge), and the pad ring runs from there to
the inner edge of the I/O cells (320 um). Our flat sums agree with the deck for Activ and GatPoly to the um2. For
Metal2 they read 0.2% of the die high (2,206,554 against the deck's 2,192,061 um2), so the computation below starts
from the deck's own figures.

The pad ring is a third of the die and carries almost no GatPoly, and its I/O cells hold only 8 to 11% Metal2 (the
I/O fillers and corners none). The core fillers (``sg13g2_fill_1`` and ``_2``) already carry 25% GatPoly in their
dummy gates, more than the logic cells.

The fix
-------

GatPoly must reach 1,049,404 um2 for 15% and 1,119,364 um2 for our 16% aim, so 99,609 and 169,569 um2 were missing.
Activ and GatPoly fill may only go where no cell is, because sign-off allows no device layer over a cell. The room
is the seal margin inside the seal ring, the gaps between bond pads, the core-ring space and the macro halos, at
least 1.5 um from every cell, the seal ring and the keep-out. It held 57,473 tiles of 5 x 5 um in the sixth pass and
holds the same number now. The layout carries 611,853 um2 of GatPoly by itself, so 16% needs
(1,119,364 - 611,853) / 57,473 = 8.8 um2 of GatPoly filler per tile, where the old 4.2 x 1.4 um strip gave 5.9.

The tile keeps its Activ filler square (3.4 um, so Activ is unchanged at 39.37%) and the GatPoly filler grows to a
plate of 4.2 x 2.6 um (10.9 um2) across it. The rules it meets are a width between 0.7 and 5 um, 0.8 um between
fillers (0.8 and 2.4 um here), 0.18 um of end cap over the Activ filler (0.4 um here), and 1.1 um to Activ, GatPoly,
Cont, pSD and NWell of the cells, which the 1.5 um margin covers. GatPoly has no maximum density, but a full 4.2 um
square (23% of the die) would have put the fill regions at three times the core's density for no gain.

Metal2 must reach 2,448,609 um2 for 35% and 2,588,529 um2 for our 37% aim, so 256,548 and 396,468 um2 were missing.
The old fill used 1 um squares on a 1.42 um pitch (50% at best) in all free room outside the macros and pads. Wide
free room lies in the core-ring space, the halos, the seal margin and the filler-rich parts of the core. There,
plates of 4.58 um on a 5 um pitch (84%) go in first. Bars of 1 x 4.58 um on a 1.42 um pitch follow in the vertical
Metal2 channels of the routed core, and 1 um squares take the rest, each 0.42 um clear of what went before. The
widest Metal2 filler allowed is 5 um. Only Metal2 gets plates, because Metal4 and Metal5 are at 51% of the 60%
maximum, and every 800 um window must stay between 25% and 75%.

Each pass of squares now lies on one grid for the whole die, with three more passes on grids shifted by half a
pitch (0.71 um) filling what the earlier ones leave. The old fill chose a grid for each free polygon, and in the
sixth pass this put 46 pairs of Metal2 squares and 32 of Metal3 closer than the 0.42 um filler space (M2Fil.b,
M3Fil.b). Sign-off's deck does not check filler to filler space, so those pairs were never reported.

The keep-out check of the script is unchanged, and it passed on every trial: no shape of any layer lies in the
300 um square.

Results
-------

=================== ================== ================== ========= ===================
layer               sixth pass         this fill          rule      nearer limit
=================== ================== ================== ========= ===================
Activ               39.37%             39.37%             35 to 55% 4.37% above minimum
GatPoly             13.58%             17.72%             min 15%   2.72% above minimum
Metal1              43.01%             41.60%             35 to 60% 6.60% above minimum
Metal2              31.33%             38.67%             35 to 60% 3.67% above minimum
Metal3              47.91%             47.74%             35 to 60% 12.26% below maximum
Metal4              50.61%             50.56%             35 to 60% 9.44% below maximum
Metal5              51.27%             51.18%             35 to 60% 8.82% below maximum
TopMetal1           49.44%             49.44%             25 to 70% 20.56% below maximum
TopMetal2           42.02%             42.02%             25 to 70% 17.02% above minimum
=================== ================== ================== ========= ===================

Figures are the deck's. Metal1 lost 1.4% because one grid for the whole die fits fewer squares between the cells'
pins, and Metal3 to Metal5 lost less than 0.2%. By region (our flat sums):

================ ===================== =====================
region           GatPoly, this fill    Metal2, this fill
================ ===================== =====================
seal margin      129,787 (18.0%)       299,478 (41.5%)
pad ring         156,715 (6.9%)        779,876 (34.6%)
core-ring space  191,492 (40.9%)       338,720 (72.4%)
macros           162,272 (19.8%)       307,496 (37.5%)
macro halos      172,112 (37.8%)       227,533 (50.0%)
logic cells      211,631 (16.1%)       295,188 (22.5%)
core fillers     215,145 (25.1%)       448,889 (52.4%)
core, other      305 (1.7%)            8,221 (44.8%)
die              1,239,459 (17.72%)    2,719,897 (38.88%)
================ ===================== =====================

Our window sums on the same GDS put every 800 um window of Metal1 to Metal5 between 26.9% and 57.5%. The weakest
windows of Metal2 and Metal3 are both the one from (800, 1200) to (1600, 2000) um, routed core with few free
channels, at 27.07% and 26.94% against a minimum of 25%. Metal2 had 25.46% there in the sixth pass, and 25.79% with
squares alone after the plates.

Deck runs
---------

Every run used ``signoff run --only drc`` on a copy of the sixth pass's database with the trial GDS beside it, held
to three cores (its four decks run side by side).

- First trial (plates and squares on a grid per polygon, squares afterwards in the plates' leftover only): GFil.g
  and M2.j passed (17.72%, 38.17%), but M2Fil.h failed in the window from (800, 1200) to (1600, 2000) um at 23.76%.
  The KLayout fill call reports the polygons in which no plate fits separately from the leftover around the plates,
  and we had dropped them, so the narrow channels of the routed core lost their squares. This GDS also had 30 pairs
  of Metal2 squares closer than 0.42 um.
- Second trial (one grid for the whole die, plates and four passes of squares): no marker in the density deck
  (GatPoly 17.72%, Metal2 37.74%), in the front and back halves of the main deck or in its well tables. The weak
  window had only 0.79% of margin, so the bars were added.
- Final fill (the second trial with bars): no marker in the density deck (GatPoly 17.72%, Metal2 38.67%), in the
  front and back halves of the main deck or in its well tables. The check still failed, only because the pending
  row ``brx_chip:drc`` now has nothing under it and must be removed. The run took 1,427 s.

Sign-off noted the 766 Pad.fR markers where a bond pad meets its I/O cell and did not count them, as in the sixth
pass. The GDS of the final run is the one that the committed script writes from the sixth pass's
``6_1_merged.gds`` (``strmcmp`` finds no difference).

Trials that were not taken
--------------------------

- Free polygons that touch at a corner joined into one, still a grid per polygon: the same 30 close pairs.
- One grid for the whole die and one pass of squares: no close pairs, but Metal2 at about 36.2% of the die by the
  tile counts. With the polygons where no plate fits kept for the squares, the weak window still read 24.51%.
- Metal2 fill over the I/O cells, which leave most of their area free on Metal2: enough by itself, but it puts fill
  inside the kit's cells, which sign-off handles as black boxes. Not needed.
- Decap cells in place of core fillers: not needed, since the free room outside the cells is enough for GatPoly.

Not checked
-----------

LVS was not run again. The new GatPoly plate crosses its Activ filler as the old strip did, on the filler
datatypes. The fill is not in the database, so the extracted parasitics of sign-off do not see it, as before.
