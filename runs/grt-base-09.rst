grt-base-09: the route that went on to detailed routing
=======================================================

Both bank columns 3.6 um further east (column A at 273.7 um from the die edge,
0.1 um past a line of the router's 7.2 um grid), otherwise as grt-base-08:
west strip about 264 um, 30 um gap between the columns without rows, channels
of 61.5 um, corner jogs of 24 by 12 um, adjustments of 0.4, 0.45, 0.05 and 0.15
on Metal2 to Metal5, and a full global route after the router's repairs.

.. code-block:: text

   Metal2    353109  105421  29.86%   0 / 0 / 0
   Metal3    352366  103876  29.48%   1 / 0 / 2
   Metal4    547120  164986  30.16%   0 / 0 / 0
   Metal5    743383  128594  17.30%   0 / 0 / 0
   [INFO GRT-9011] Tightest area (129.6, 1152.0) (158.4, 1180.8) um: 117% of
   what detailed routing can fill; 1.3% of the die is above 100%.
   source /work/main/flow/grt_post.tcl
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks

The corner of the top bank is clear. One horizontal edge is one track over,
at (288.0, 1396.8) to (295.2, 1404.0) um, in the north band 30 um above column
A. Runs grt-base-05 to grt-base-09 each ended with none to three such edges,
each one track over and each in another place, out of about 460,000 edges at
30% average use. We take that as the noise of the placement and stop here: the
remaining edge has free tracks, which the detailed router can use.

The router's repairs added 169 buffers, 245 hold buffers and 116 antenna
diodes. Standard-cell area 916,414 um2 (44.9%), worst setup slack +0.14 ns in
the flow's view after repair.

The congestion map of this route (openroad's own global route of the DEF, on
the same layers and adjustments) is ``grt-base-09-congestion.png``.

Not met: no overflow at global route. One track on one edge remains.
