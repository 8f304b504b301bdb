grt-base-04: Metal2 at 0.45
===========================

The floorplan of grt-base-03 with Metal2 at 0.45.

.. code-block:: text

   Metal2    312966  104763  33.47%   0 / 1 / 1
   Metal3    323300  105883  32.75%   1 / 0 / 1
   Metal4    504316  166792  33.07%   0 / 1 / 1
   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks
   [INFO GRT-9011] Tightest area (144.0, 1281.6) (172.8, 1310.4) um: 115% of
   what detailed routing can fill; 0.8% of the die is above 100%.

Three gcell edges stayed one track over after the router's repairs. Two lie
under the TopMetal1 straps at x 119 and 209 um, whose via stacks leave 16 and
18 tracks, and one at the north-west corner of the top bank (x 266 um, 11
tracks). Global route alone on this run's clock-tree database gave one
overflowing track at this setting and none with Metal2 at 0.4 or Metal4 at 0.05.

The tree had 766 ps of skew by the tree builder's count (clock gates included),
and the post-tree repair added 472 buffers and 1,098 hold buffers. The global
route repairs added 136 buffers, 367 hold buffers and 84 antenna diodes.
Standard-cell area 916,363 um2 (44.9%), worst setup slack +0.49 ns in the
flow's view.

Fix, in grt-base-05: Metal2 at 0.4 and Metal4 at 0.05, which leaves a margin
for the buffers that the router's repairs add after the first route.
