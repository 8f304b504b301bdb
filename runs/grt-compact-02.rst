grt-compact-02: one gcell more for the east strip
=================================================

Build c2 of revision ``compact``: build c1 (run grt-compact-01) with both
bank columns 79.2 µm east of the base revision's, for a west strip of 342.8
µm and an east strip of 251.2 µm. It ran first in a scratch copy of the
working tree and then in the project's build folder from commit 94f38ea,
``make gds VARIANT=compact RTL_DIR=build/final_metal/rtl`` at 8 threads; both
gave the same global-routed DEF (sha256 ``3d40691e``).

.. list-table::
   :header-rows: 1

   * - build
     - west / east strip
     - last global route
     - tightest area, die over 100% (GRT-9011)
     - setup, hold at global route
     - cell area at global route
   * - c1 (grt-compact-01)
     - 350.0 / 244.0 µm
     - 1 edge one track over, east strip
     - 115%, 2.7%
     - +0.574 ns, +0.014 ns
     - 965,829 µm² (58.2%)
   * - c2
     - 342.8 / 251.2 µm
     - none
     - 114%, 2.7%
     - +0.448 ns, -0.056 ns
     - 972,462 µm² (58.6%)

The route before the timing repairs' reroute ended with 2 edges one track
over; the last full route clears them. Hold at global route is before the
ECO stage's hold repair. The congestion map
(``runs/grt-compact-02-congestion.png``) has the same two hot bands as c1,
the west one a little warmer. The share of the die that the router finds
fuller than detailed routing can fill stays at 2.7%, against 0.2% to 0.4%
in the fast revision's outline. That is the price of 15% less die, and the
detailed route is the test of it.

Routed
------

The same build went on to GDS in 5 minutes: detailed route with no
violation, the ECO stage with no setup miss and 75 hold ends repaired, the
capture check with no end under its margin, and the spare stage with 48
clusters on a 7 x 8 grid (pitch 209.1 x 220.2 µm, 20 points on banks), 864
spare and tie cells (11,932 µm²) and 40,597 decoupling cells (472,194 µm²).
All 240 capture flops lie within 19.0 µm of their read pins (``make
check-capture``). Its sign-off is run signoff-compact-01.
