grt-base-03: larger corner jogs, Metal2 at 0.5
===============================================

Corner jogs of 24 by 12 um and adjustments of 0.5, 0.5, 0.1 and 0.15 on Metal2
to Metal5, on the floorplan of grt-base-02.

.. code-block:: text

   Metal2    277841  102129  36.76%   0 / 1 / 5
   Metal3    323300  104428  32.30%   1 / 0 / 1
   Metal4    504316  166963  33.11%   0 / 0 / 0
   Metal5    744566  136065  18.27%   0 / 0 / 0
   [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks
   [INFO GRT-9011] Tightest area (129.6, 1209.6) (158.4, 1238.4) um: 114% of
   what detailed routing can fill; 0.7% of the die is above 100%.

Eight gcell edges were one track over, six of them within 60 um west of the top
bank pair and two at the west edge, among the pins of tracks 11 and 12. Two of
the eight lie under TopMetal1 straps, whose via stacks cut their capacity from
20 to 16 tracks. The router's repairs added 135 buffers, 548 hold buffers and
75 antenna diodes. Standard-cell area 920,561 um2
(45.1%), worst setup slack +0.50 ns in the flow's view.

Global route alone on this run's clock-tree database:

=======================================  =======================
Adjustment, Metal2 / 3 / 4 / 5           overflowing tracks
=======================================  =======================
0.5 / 0.5 / 0.1 / 0.15 (this run)        4
0.5 / 0.5 / 0.05 / 0.15                  2
0.4 / 0.45 / 0.1 / 0.15                  1
0.45 / 0.5 / 0.1 / 0.15                  0
=======================================  =======================

Fix, in grt-base-04: Metal2 at 0.45.
