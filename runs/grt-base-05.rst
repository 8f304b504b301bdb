grt-base-05: Metal2 at 0.4, Metal4 at 0.05
==========================================

The floorplan of grt-base-03 with adjustments of 0.4, 0.5, 0.05 and 0.15 on
Metal2 to Metal5.

.. code-block:: text

   Metal2    351236  105860  30.14%   0 / 0 / 0
   Metal3    323300  106076  32.81%   1 / 0 / 1
   Metal4    544035  163447  30.04%   0 / 0 / 0
   Metal5    744566  130346  17.51%   0 / 0 / 0
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks
   [INFO GRT-9011] Tightest area (230.4, 950.4) (259.2, 979.2) um: 113% of
   what detailed routing can fill; 1.0% of the die is above 100%.

The vertical overflow is gone. One horizontal gcell edge on Metal3 is one track
over, at (259.2, 1360.8) to (266.4, 1368.0) um, just west of the north-west
corner of the top bank, where the slot control's arrival pointers turn east
above the column. The top edge of the column lay at 1,362.3 um, 1.5 um into
that row of the router's 7.2 um grid, so the row lost its Metal3 tracks over
the bank and kept only those west of it.

The router's repairs added 154 and 33 buffers, 415 hold buffers and 54
antenna diodes. Standard-cell area 914,305 um2 (44.8%), worst setup slack
+0.75 ns in the flow's view.

Fix, in grt-base-06: channels of 61.5 um in place of 60 um, which puts the top
edge of both columns at 1,368.1 um, 0.1 um above a grid line.
