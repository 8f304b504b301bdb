place-base-03: core sized for the area after the clock tree
===========================================================

place-base-02 met timing but left no room for what follows placement. A first
try of the clock tree stage, on a placement with the settings of place-base-02
and the 10 fF port load added to the inputs as well, took the standard cells from
862,959 to 933,547 um2. That is 47.6% of the core less the banks, against the 44%
that the base revision is sized for. Most of it was 1,026 hold buffers and 1,475
clock buffers on a tree with 776 ps of skew.

The core was grown from 1,519.20 x 1,897.56 um to 1,538.88 x 1,924.02 um (3,206
sites by 509 rows, still 1.25 times as tall as wide). The bank columns keep
their places from the south edge, so the north band grows to 573 um and the east
strip to 449 um. Pins keep their order and are spread over the new edges.

============================  ================  ==============
Figure                        place-base-02     place-base-03
============================  ================  ==============
core (um)                     1,519 x 1,898     1,539 x 1,924
placed cell area (um2)        868,461           866,528
utilization at placement (%)  44.3              42.5
utilization after tree (%)    47.6 (see above)  44.1
worst setup slack, clk (ns)   +0.675            +0.916
worst 1% of route bins        1.02              0.99
============================  ================  ==============

At placement the floorplan check holds the placed cell area to 44 +/- 2 points,
so both the placed figure (42.5%) and the figure after the clock tree (44.1%,
cts-base-01) fall inside it. The worst clk paths are still the bank read
captures, with 0.92 ns to spare under ideal clocks.

All checks of the place stage passed, the floorplan check passed, and the
equivalence check proved the placed netlist equal to the RTL.
