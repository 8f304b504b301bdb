grt-base-08: Metal3 at 0.45
===========================

grt-base-07 with Metal3 at 0.45.

.. code-block:: text

   Metal2    353109  104593  29.62%   0 / 0 / 0
   Metal3    352366  105470  29.93%   0 / 0 / 0
   Metal4    547121  163039  29.80%   0 / 1 / 1
   Metal5    743383  132141  17.78%   0 / 0 / 0
   [INFO GRT-9011] Tightest area (158.4, 1123.2) (187.2, 1152.0) um: 112% of
   what detailed routing can fill; 0.9% of the die is above 100%.
   source /work/main/flow/grt_post.tcl
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks

One vertical edge on Metal4 stays one track over, through every repair and the
full route after them, at (266.4, 1360.8) to (273.6, 1368.0) um. That grid cell
holds the north-west corner of the top bank, whose west edge at x 270.1 um cut
it in half, which left it 11 tracks for 12 wires. The corner jog keeps cells
away, but not the wires that turn there.

The tree had 766 ps of skew by the tree builder's count and the post-tree
repair added 829 buffers and 1,065 hold buffers; the route's repairs added 148
buffers, 549 hold buffers and 99 antenna diodes. Standard-cell area
915,677 um2 (44.9%), worst setup slack +0.29 ns in the flow's view.

Fix, in grt-base-09: both columns 3.6 um further east, so that the west edge of
column A lies 0.1 um past a grid line.
