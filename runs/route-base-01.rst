route-base-01: first detailed route
===================================

The detailed route of grt-base-09 took 10 seconds on 8 threads and left 104
markers, all of them Metal5 spacing between VDD and VSS in the power grid:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 104.
   Viol/Layer      Metal5
   Metal Spacing      104
   violation type: Metal Spacing
        srcs: net:VDD net:VSS
        bbox = (36.3500, 75.1000) - (37.8100, 75.2900) on Layer Metal5

Every marker lies where a 1 um Metal5 stripe over the logic crosses a TopMetal1
strap of the other net: 12 at each strap of the west and east strips, whose
rows every stripe crosses, and 4 at each strap of the middle, where only the
north band's stripes run. The stripe centres lay 0.5 um from a rail, and the
via stack from the neighbouring rail of the other net up to its strap has a
Metal5 pad 0.19 um from the stripe's edge, under the minimum of 0.21 um. The
grid tool did not flag it.

No signal wire was involved. Wire length 3,656,898 um (Metal2 841,033,
Metal3 1,063,679, Metal4 1,158,164, Metal5 594,021; none on Metal1 or above
Metal5), 384,305 vias, no antenna violation after the router's repair.

Fix, in route-base-02: each stripe centred midway between two rails, 1.89 um
from either, and the two nets 18.9 um (five rows) apart so that the second
stripe is centred between rails too.
