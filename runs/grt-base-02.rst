grt-base-02: wider west strip, empty column gap, and the Metal2 reserve
========================================================================

The fix of grt-base-01 went into the floorplan: the bank columns moved 40 um
east (column A from x 220 to 260 um from the core edge, column B from 670 to
710 um), so the west strip is 260 um wide and the east strip 409 um, and the
rows between the columns are removed, so that the 30 um gap holds only wires.
No TopMetal1 strap lies over the gap any more. Layer adjustments stayed at
0.65, 0.5, 0.15 and 0.15.

.. code-block:: text

   Metal2    197360   93312  47.28%   0 / 6 / 2524
   Metal4    470217  175263  37.27%   0 / 2 / 297
   [INFO GRT-9010] 1824 gcell edges exceed the adjusted capacity by 2688 tracks
   [INFO GRT-9011] Tightest area (129.6, 1339.2) (158.4, 1368.0) um: 108% of
   what detailed routing can fill; 0.4% of the die is above 100%.

The gap came down from about 500 overflowing tracks to 80. The west strip got
worse, from about 430 to 2,500, nearly all of it on Metal2 between y 1,000 and
1,400 um, although it gained vertical tracks. The placer filled the wider strip
with more cells, and every cell pin there counts against Metal2, of which the
adjustment of 0.65 leaves a third to the router.

We then routed the same clock-tree database with other adjustments, global
route alone and no repairs, to see how much of the overflow is the Metal2
reserve and not a lack of tracks:

=======================================  =======================
Adjustment, Metal2 / 3 / 4 / 5           overflowing tracks
=======================================  =======================
0.65 / 0.5 / 0.15 / 0.15 (the flow's)    2,856
0.5 / 0.5 / 0.15 / 0.15                  21
0.45 / 0.5 / 0.15 / 0.15                 3
0.5 / 0.5 / 0.1 / 0.15                   3
0.45 / 0.45 / 0.1 / 0.1                  1
0.4 / 0.4 / 0.1 / 0.1                    1
=======================================  =======================

With 15% more of Metal2 the overflow all but goes, and what remains lies beside
the north-west corner of the top bank (x 194 to 266 um, y 1,346 to 1,361 um),
where the wires from the lanes turn east above the column, and in gcells whose
capacity the TopMetal1 via stacks cut from 20 to 16.

Fix, in grt-base-03: Metal2 at 0.5 and Metal4 at 0.1, and corner jogs of 24 by
12 um in place of 16 by 8 um.

Standard-cell area 911,239 um2 (44.7%). Timing was read in the flow's view
only: worst setup slack +0.17 ns after the router's repair.
