grt-base-10: no rails under the strap pair at the top bank's corner
===================================================================

The base revision in the fixed outline, with the flow of signoff-base-03, was
first routed again as it stands. The global route ended, after the router's
repairs and the full route of ``flow/grt_post.tcl``, with two horizontal gcell
edges one track over:

.. code-block:: text

   violation type: Horizontal congestion
   comment: capacity:18 usage:19 congestion:1
   bbox = (280.8000, 1368.0000) - (288.0000, 1375.2000) on Layer -
   violation type: Horizontal congestion
   comment: capacity:19 usage:20 congestion:1
   bbox = (280.8000, 1382.4000) - (288.0000, 1389.6000) on Layer -

Every congestion report of that run (first route, after repair_design,
repair_timing and power recovery, and the final one) had one to three edges in
the same place: the east edges of the grid cells at x 280.8 to 288.0 um, in the
rows from the top edge of column A (1,368.4 um) up to 1,411 um. The edge of
grt-base-09, at (288.0, 1396.8) um, is the next one east in that band.

Cause
-----

The grid cells east of those edges hold the TopMetal1 strap pair of the core
grid at x 287.98 and 295.98 um. At every rail, the pair's stacks from Metal1 to
TopMetal1 take one Metal3 track and, with the 4 x 1.26 um landing of the top
via, three to four Metal5 tracks. A grid cell there has 18 or 19 horizontal
tracks after adjustment, against 23 in its neighbours. The pair lies 14 um east
of the north-west corner of the top bank, where the wires from the west strip
(slot control arrival pointers, track state, and the repair buffers on them)
turn east above the column. Counted from the route guides, 19 to 20 nets cross
each of those edges, and 20 to 23 cross the edges just west of them, which have
the full 23. So the band above the corner is full for six grid rows, and the
strap pair is the narrowest cut through it. No cells or pins are at fault: of
the 19 nets on the worst edge, 5 have a pin within two grid cells of it.

The corner jogs keep cells off the corner itself but lie west of the bank, and
the strap pair keeps its stacks under any placement blockage, because the rows
and their rails stay.

Fix
---

``flow/pdn.tcl`` now cuts the rows under the strap pair that first crosses the
top edge of the west column's top bank, from 1.5 um west of the pair to 1.5 um
east of it, for the rows that start within 50 um above the bank (13 rows, x
286.08 to 301.92 um, y 1,372.14 to 1,421.28 um). Without rows there are no
rails, so the grid puts no stacks under the pair, and no cells are placed
there. The rails on both sides stay fed from the neighbouring pairs. The notch
is found from the bank placement and the strap pitch and offset, so it follows
them.

.. code-block:: text

   rows cut under the strap pair at 287.98 um: 13

With the stacks gone, 17 to 21 nets cross the edges of those grid cells, which
now have 23 tracks, and the congestion reports of every step show no edge in
the band.

Results
-------

=======================================  ===================  ===================
Figure (global route, flow view)         before               grt-base-10
=======================================  ===================  ===================
first route, edges over                  1                    0
after the router's repairs               4                    3 (usage = capacity)
after the full route (final)             2, corner band       1, west strip
worst setup slack (ns)                   +0.31                -0.16
setup TNS (ns)                           0.00                 -0.70
standard-cell area (µm²)                 916,948              914,476
buffers / hold buffers / diodes          149 / 226 / 102      148 / 410 / 113
=======================================  ===================  ===================

The edge left after the final route is vertical and lies in the west strip, at
(252.0, 1159.2) to (259.2, 1166.4) um beside the top of bank 0, with capacity
23 and 24 wires. There the whole strip from x 216 to 273 um carries 20 to 23
vertical wires on each 7.2 um column over the height of bank 0's upper half,
the north-south traffic of the 32 lanes that grt-base-01 sized the strip for.
That is a different cause, the width of the west strip against the lanes, which
the frozen bank placement fixes, and it is not touched here.

The setup miss is on the recovery path from ``test_mode`` through the reset
bypass mux (``_36300_``) and a chain of about 25 buffers to
``gen_bank[14].u_bank.rd_capture`` in the south-east bank, at the far end of the
die from the notch. The same path family was the worst before, at +0.31 ns to
``u_out.status_nerase[1]``. It exists only in the flow's view of the SDC, where
``test_mode`` is left free; the sign-off's functional mode holds ``test_mode``
at 0 and its shift mode runs at 20 ns. The 0.47 ns swing comes from the new
placement of the reset tree, not from the notch itself.

The final revision, routed with the same flow in the same outline (the
ranking patch applied to a copy of the RTL as it stood during this run):

=======================================  ===================
Figure (global route, flow view)         final
=======================================  ===================
first route, edges over                  3
after the full route (final)             12 edges, 12 tracks
worst setup slack (ns)                   +0.48
setup TNS (ns)                           0.00
standard-cell area (µm²)                 938,152
=======================================  ===================

The corner band above column A is clear in the final revision too. Its twelve
edges are all vertical and lie on one band across the west strip, y 1,116 to
1,145 um, from the west core edge to the bank column. Nine of them are in grid
cells under TopMetal1 pairs (x 21.6 to 36.0, 108.0 to 122.4 and 208.8 to
216.0 um), where the stacks leave 18 of 23 vertical tracks, and the others in
full cells beside the column. That is the west strip's width against the lanes
again, now with the final revision's added logic, and route-final-01 had one
edge over with the earlier flow. Whether the notch moved cells into that band
was not checked: the final revision was not routed without it in this run.

Not run
-------

The detailed route of this base database, because the global route still ends
with one edge over. The drop analysis with the notch: the rails on either side
now end 75 to 85 um from the nearest stack of their net, against 60 to 68 um
for the rails beside the banks, so a somewhat larger drop at those rows is
expected and not yet measured. Open: the west-strip edge, and the flow-view
setup miss on the ``test_mode`` reset path.


Decision
--------

The notch is not kept. It clears the band it was made for, but the overflow
only moves into the west strip (one edge in the base revision, twelve in the
final), the flow-view setup slack of the base revision drops by 0.47 ns, and
the rails beside the cut lose some of their feeds. ``flow/pdn.tcl`` stays as in
signoff-base-03.

The figure therefore stands as the layouts of both revisions give it with the
unchanged flow: the last global route ends with two horizontal edges one track
over in the base revision (the band above the top bank of column A, beside the
TopMetal1 pair at x 288 um, whose rail stacks take 4 to 5 of the 23 horizontal
tracks there) and one in the final revision. Detailed routing of both leaves
no marker, and the sign-off's routing check passes on both. The cause is the
strap stacks in the one band where the lane wiring turns east above the
column, and behind it the width of the west strip against the 32 lanes, which
the frozen outline and bank placement fix.
