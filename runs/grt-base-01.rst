grt-base-01: first global route
===============================

The first global route ran on the tree of cts-base-02 (plain tree, clusters of
8) with the floorplan of place-base-03 and the new power grid: Metal5 stripes
over the logic and TopMetal1 pairs every 90 um, one of them in the 20 um gap
between the bank columns. Layer adjustments were 0.65, 0.5, 0.15 and 0.15 on
Metal2 to Metal5. The router's repairs, hold repair with a margin of 0.1 ns and
antenna repair ran as the flow gives them.

.. code-block:: text

   Layer   Resource  Demand  Usage   Max H / Max V / Total
   Metal2    196558   90005  45.79%   0 / 6 / 851
   Metal3    323190  107651  33.31%   4 / 0 / 8
   Metal4    468931  171587  36.59%   0 / 2 / 105
   Metal5    741913  141994  19.14%   1 / 0 / 2
   [INFO GRT-9010] 616 gcell edges exceed the adjusted capacity by 946 tracks
   [INFO GRT-9011] Tightest area (129.6, 1368.0) (158.4, 1396.8) um: 105% of
   what detailed routing can fill

Nearly all of the overflow is vertical and lies in two places.

The gap between the bank columns (x 645 to 675 um, above y 1,000 um) carries
the wires from the north band down to the upper channels. Its 7.2 um gcells
offered 11 to 14 tracks against a demand of 12 to 16, because the stacked vias
of the TopMetal1 pair and the pins of the cells placed there took Metal2 and
Metal4. Over the four gcells of the gap the demand is about 60 wires.

The top of the west strip (x 0 to 300 um, y 1,100 to 1,400 um) beside the top
bank is where the 32 lanes, whose buses run north and south, meet the slot
control in the north band. Summed across the strip, the worst horizontal cut
(y 1,339 um) came 56 tracks short.

Channel calculation, after the reference document on congestion, with the
adjusted capacities of this run:

=====================  ========  ==========================  ========
channel                width     vertical tracks, adjusted   demand
=====================  ========  ==========================  ========
gap between columns    30 um     Metal2 22, Metal4 53: 75    about 60
west strip             220 um    Metal2 160, Metal4 389: 549 about 605
=====================  ========  ==========================  ========

The horizontal channels between facing banks (60 um, Metal3 71 and Metal5 121
adjusted tracks) showed no overflow.

Fix, in grt-base-02: no rows in the gap, so that neither cells nor power stacks
take its tracks, and the west strip widened to 260 um, which adds about 100
adjusted vertical tracks there.

Timing at global route, sign-off view of the SDC with parasitics from the
global route: worst setup slack +0.785 ns on ``clk`` and +2.715 ns on ``hclk``,
worst hold slack -0.000 ns at the fast corner. Standard-cell area 918,487 um2
(45.0%), with 466 hold buffers and 71 antenna diodes added here.
