grt-fast-03: where the fast revision's last overflow comes from
================================================================

Two working builds of the fast revision, each in a build folder of its own
from a clean checkout of commit a6f26d9, judged at the global route (``make
fast-rtl``, then ``make grt VARIANT=fast RTL_DIR=build/fast/rtl``), at the
flow's 8 threads, beside the ``make signoff`` of run handoff-04.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - last global route
     - setup at global route
   * - b5
     - none: the layout of run signoff-fast-01, built again
     - 4 edges one track over, at the same four places as in run
       signoff-fast-01 (vertical, x 7 to 36 µm and 202 to 209 µm, y 1,137
       to 1,181 µm)
     - as in run signoff-fast-01
   * - c1
     - b5 with each ``trk_*`` port's input buffer moved back to the row of
       its pin at the west core edge after global placement
       (``flow/port_buffers.tcl``, ``make PORT_BUFFERS_AT_PINS=1``)
     - 5 edges one track over, vertical, at the same place: three at x 28.8
       to 36 µm (under the first TopMetal1 strap pair), one at 14.4 to
       21.6 µm, all at y 1,137.6 to 1,180.8 µm, and one at 266.4 to
       273.6 µm, beside the west edge of the top bank of column A
     - +0.14 ns, no negative slack (the flow's estimate)

What runs through the edges
---------------------------

In b5 the nets over the three edges at x 7 to 36 µm are almost all track
input ports: ``trk_sym``, ``trk_qual``, ``trk_valid``, ``trk_dropout`` and
``trk_dss`` of tracks 0 to 31 (the global route's congestion report names 19
to 23 nets an edge, 57 of the 65 are ports). The fourth edge, beside the
second strap pair at 202 µm, carries the design's own nets. Each port drives one input buffer,
and the timing-driven placer puts that buffer at its track's lane, not at
the pin. Measured on the global-routed database, from each of the 416 track
pins to its farthest load north or south:

.. code-block:: text

   layout                     mean      median    largest    over 100 um
   fast, build b5             347.3 um  185.6 um  1,424.2 um  245 of 416
   base (run handoff-04)      308.8 um  140.3 um  1,103.8 um  232 of 416
   fast, build c1               5.3 um    5.0 um     40.7 um    0 of 416

The lanes do not stand at their pins. Track t writes banks 2t mod 16 and
2t+1 mod 16 (specification, section Codeword buffer), so the lanes of tracks
t, t+8, t+16 and t+24 are pulled toward the same pair of banks, while the
pin order of the released outline puts track t's 13 pins in the t-th of 32
slots of the west edge, counted from the north. In b5 the lanes of tracks 0
to 2, 8 to 10, 17, 18 and 24 to 26 have their median cell between 1,553 and
1,807 µm, north of the top bank pair, whatever their pins' height (track
25's pins are at 402 µm, its lane's median at 1,807 µm), and those of the
other tracks between 291 and 994 µm. Every track input therefore runs north
or south through the strip, and all of them cross the height of the top
bank of column A, where the slot control's pointer copies and the bank
writes of the top banks join them. The congestion map of c1 shows the west
strip at 80 to 100% of its adjusted capacity from the bottom bank to the
north band:

.. image:: grt-fast-03-congestion.png

Build c1 took the run off the port nets (5.3 µm on average) and put it on
the buffers' own nets, which left from the west core edge and took the same
columns: the five edges over in c1 carry the buffers' output nets (from
``trk_sym[10]``, ``trk_qual[11]``, ``trk_dropout[10]`` and others) and, at
266 µm, slot control's ``arrival_ptr`` copies and the top banks' write and
read words. The overflow is the strip's north-south demand at that height,
set by the pin order against the write map, and not by which net carries
it. A cure needs a pin order that groups the tracks by their banks, or lanes
held at their pins with the bank writes crossing the strip instead; the
first changes the pins, which the fast revision keeps from the final
revision, and the second was not tried. The flow leaves c1's step out, and
the fast revision keeps the layout of run signoff-fast-01.

Build c1 was made first with the step set in the flow settings and then
again with the switch; both global-routed DEFs are the same (sha256
``f4ed4c9c``).

Not checked here: neither build was routed in detail or signed off; the
setup figure is the flow's own estimate at the global route. The switch
``PORT_BUFFERS_AT_PINS`` is off by default and changes no stage of the
released or signed-off layouts (their stage hashes are unchanged).
