grt-fast-01: capture flops at the read pins, and the global route's overflow
=============================================================================

Working builds of the fast revision's layout with the 1.1 RTL, judged at the
global route (``make grt VARIANT=fast``, then ``make layout-report
STAGE=5_1_grt``), after run probe-fast-01.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - last global route
     - setup at global route
   * - probe-fast-01
     - none
     - 5 edges one track over
     - +0.485 ns
   * - a1
     - capture flops fixed under their ``B_DOUT`` pins for global placement
       (``flow/capture_flops.tcl``: 240 flops, the farthest 8.9 µm from its
       pin)
     - 1 edge one track over, 7 to 14 µm above and east of the north-west
       corner of the top bank of column A
     - +0.260 ns (``bank_phase`` to the bank writes)
   * - a2
     - a1 and a hard jog of 24 x 12 µm on the top banks' own top edges
     - 3 edges, moved north above the jog, at the same x
     -
   * - a3
     - a2 with 100 congestion iterations in place of 30
     - 3 edges
     -

The edges over lie in one gcell column, 7 to 14 µm east of the west edge of
column A, between 0 and 36 µm above the top bank, with 18 to 19 tracks of
horizontal capacity. The region's cells are 698 repair and clock buffers and
12 logic cells, on the track pointers that slot control copies and that turn
east there toward it (slot control's cells are centred at 566, 1,489 µm). A
jog moves the cells but not the wires, and more iterations did not help.

The cause showed in a separate global route of a3's placement. Routed with
the timing session loaded, as the flow routes, it ends with the same 3 edges
over. With ``-critical_nets_percentage 0``, so that the router keeps no share
of the tracks for the nets it finds timing-critical, it ends with none. The
fast revision's flow therefore keeps the reserve in its routes during repair,
and drops it in the last full route before detailed routing
(``flow/grt_post.tcl``, ``GRT_CRITICAL_NETS_PERCENTAGE = 0`` for the fast
revision in ``flow/config.mk``). The jog was taken out again.

Build a4, with the capture flops and that last route, ended its global route
with no overflow (GRT-1279: the route stored no congestion marker) and went on
to GDS, where the flow's own timing after the ECO stage read +0.14 ns setup
and +0.12 ns hold. The released revisions' flow is unchanged.
