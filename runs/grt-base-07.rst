grt-base-07: a full global route after the repairs
===================================================

grt-base-06 with ``flow/grt_post.tcl``: once the router's repairs and the
antenna repair are done, every net is routed again with all 30 congestion
passes, and antennas are repaired on the new routes (29 more diodes). Placement
and repairs came out as in grt-base-06.

.. code-block:: text

   source /work/main/flow/grt_post.tcl
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks

The corner of the top bank is clear now. The one edge left is horizontal, at
(1,382.4, 540.0) to (1,389.6, 547.2) um in the east strip, with 20 wires on 19
tracks. Routed again from this database with other adjustments:

=======================================  =======================
Adjustment, Metal2 / 3 / 4 / 5           overflowing tracks
=======================================  =======================
0.4 / 0.5 / 0.05 / 0.15 (this run)       1
0.4 / 0.45 / 0.05 / 0.15                 0
0.4 / 0.45 / 0.05 / 0.1                  0
=======================================  =======================

Fix, in grt-base-08: Metal3 at 0.45.
