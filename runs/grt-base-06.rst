grt-base-06: channels of 61.5 um
================================

The floorplan of grt-base-05 with channels of 61.5 um, so that the top edge of
both bank columns lies at 1,368.1 um, 0.1 um above a line of the router's grid.

.. code-block:: text

   Metal2    353109  104668  29.64%   0 / 0 / 0
   Metal3    323315  105281  32.56%   0 / 0 / 0
   Metal4    547121  164247  30.02%   0 / 0 / 0
   Metal5    743383  131686  17.71%   0 / 0 / 0
   [INFO GRT-9011] Tightest area (129.6, 1353.6) (158.4, 1382.4) um: 113% of
   what detailed routing can fill; 1.1% of the die is above 100%.

The first global route had no overflow on any layer. The router's repairs then
added 153 buffers and 525 hold buffers, and rerouted only the nets they touched,
in up to three passes:

.. code-block:: text

   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 11.
   Rerouting them with the nets around the congestion, in up to 3 passes.
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks

The one edge lies at (252.0, 1360.8) to (259.2, 1368.0) um, beside the top
bank's north-west corner, as in grt-base-05. Standard-cell area 914,155 um2
(44.8%), 74 antenna diodes.

Fix, in grt-base-07: a full global route of every net after the repairs
(``flow/grt_post.tcl``), followed by antenna repair on the new routes.
