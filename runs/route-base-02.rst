route-base-02: clean route, ECO, and a drop analysis that failed
==================================================================

The Metal5 stripes over the logic were centred between two rails and the two
nets put 18.9 um apart, otherwise as route-base-01 (same RTL snapshot). The
detailed route ended with no marker, and no antenna violation after the
router's own repair. The global route before it had two gcell edges one track
over.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 3607634 um.
   Metal2 806439, Metal3 1064073, Metal4 1166806, Metal5 570313 um

The ECO stage (``make eco``, ``flow/eco.tcl``) then timed the routed design on
extracted parasitics at both corners in the flow's view. It found no setup miss
and 89 hold misses, the worst -0.03 ns, and repaired them with 88 hold buffers,
118 other buffers and 1,353 resized cells. 1,549 nets lost their wires and were
routed again, with no marker left.

==================================  ==========  ==========
Figure (flow's view, extracted)     routed      after ECO
==================================  ==========  ==========
worst setup slack (ns)              +1.05       +0.71
worst hold slack (ns)               -0.03       +0.10
routing markers                     0           0
standard-cell area (um2)            916,414     913,117
==================================  ==========  ==========

The final stage's drop analysis, at the flow's vectorless power (281 mW at the
typical corner), found the grid wrong in two places:

.. code-block:: text

   Net              : VDD
   Average IR drop  : 2.81e-03 V
   Worstcase IR drop: 2.00e-01 V
   Percentage drop  : 16.69 %

Sources along every TopMetal1 strap gave the same figures, so the drop lies
below the straps. The worst pins, at 1.0 V, sit in the last 72 um of the east
strip, where the rails ran past the last TopMetal1 strap (1,477 um) to the core
edge (1,549 um). The second place is the bottom row of every channel: its rail
lies 2 um above the bank, where the rows are cut back, and reached 0.05 um into
the bank grid's 2 um halo, so it got no via stack and was fed from the strips
at both ends. Across column B it sagged to 1.127 V.

Fix, in route-base-03: TopMetal1 pairs every 88.3 um from 15 um, so that the
rails end within 23 um of a strap at both core edges, and a bank-grid halo of
1 um at the pin and back edges, under the rows' 2 um.

The RTL had moved on (a new reset structure in the bridge and a length check in
the Berlekamp-Massey unit), so this layout was not taken to sign-off.

The merged GDS carries the pins on datatype 2, the kit's pin purpose, with
their labels on datatype 25, as the platform's layer map gives them. No pin
shape lies on datatype 16, so none has to be copied for the DRC deck.
