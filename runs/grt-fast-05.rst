grt-fast-05: the wide-strip floorplan with final 1.1's supply pins
==================================================================

Build d12 of the fast revision: build d11 of run grt-fast-04 (bank columns
86.4 µm east, the blockage beside the top bank's north-west corner, the setup
repair after the ECO) with the supply-pin step after the power grid
(``flow/supply_pins.tcl``; specification, section Speed grade). From a clean
checkout of commit 8527437 in a working build folder with the synthesis of
run handoff-05 (the same netlist), at the flow's 8 threads on 8 cores:
``make grt`` and then ``make gds VARIANT=fast RTL_DIR=build/fast/rtl``.

Why the step
------------

In the ``make signoff`` of run handoff-05 the wide-strip layout passed its
sign-off but its supply pins failed the hand-off's comparison with final 1.1:
two VSS straps ended 0.41 µm apart. Reading the grid of that layout's
floorplan showed why. The grid ends each TopMetal1 strap where its last via
stack ends. The bottom VSS rail lies at y 11.34 µm, and the TopMetal1 of a
stack on it reaches down to 10.71 µm, while a strap over a bank ends at the
core edge, 11.12 µm. With the columns 86.4 µm east, the strap at x 287.98 µm
now stands over the rail west of column A and the strap at 1,170.98 µm over
the bottom bank of column B, the reverse of final 1.1.

The step reads final 1.1's 36 TopMetal1 pin shapes (``make supply-pins
VARIANT=final_eco`` writes them from final 1.1's routed layout, DEF sha256
8858ffcf, into ``flow/supply_pins_final_eco.txt``), gives each strap the
ends of the shape at the same x, removes the via stack whose TopMetal1
reached past a strap's new end, and writes the pins again from the list, in
its order. On this floorplan it printed:

.. code-block:: text

   supply_pins: VSS strap at x 1170980 from y 11120 .. 1965820 to 10710 .. 1965820
   supply_pins: VSS strap at x 287980 from y 10710 .. 1965820 to 11120 .. 1965820
   supply_pins: VSS stack at (289980, 11340) removed, 6 shapes
   supply_pins: 36 straps as the reference, 2 ends moved, 1 stacks removed

The rail west of column A keeps its stacks on the three VSS straps further
west. With one line of the list taken out, the step stopped with
``supply_pins: VSS strap at x 287980 has no reference shape``.

Global route
------------

The floorplan differs from d11's by one via stack and two strap ends, and the
placement that followed is not the same as d11's, so the global route was
judged again:

.. list-table::
   :header-rows: 1

   * - build
     - last global route
     - die over 100% (GRT-9011)
     - routes before the last
   * - d11 (run grt-fast-04)
     - none
     - 0.4%
     - none
   * - d12
     - none
     - 0.2%
     - 1 edge one track over, vertical, at x 345.6 to 352.8 µm, y 1,361
       µm, beside the north-west corner of the top bank of column A,
       after the timing repairs; the last full route clears it

The global-routed DEF has sha256 ``2184e806``; the fast revision's build in
the ``make signoff`` of run handoff-06, from a clean checkout with its own
synthesis, gave the same. As with d9, the zero is this layout's result and
not a margin. The last full route (``flow/grt_post.tcl``) printed no
overflow line. Its
report file ``congestion_final.rpt`` still holds the one marker of the
routes before it, as the router's warning GRT-1279 says ("This global route
stored no congestion markers"), so that file is no measure of the last
route. The congestion map of d12:

.. image:: grt-fast-05-congestion.png

After the global route
----------------------

Detailed routing ended with no violation after six rounds. The ECO found no
setup end to repair and inserted 1,130 hold buffers; the setup step after it
read +0.48 ns on the flow's extraction. The routed DEF has sha256
``6873857e`` (the same in run handoff-06), and its PINS section is byte for byte that of final 1.1's DEF.
Sign-off's slack and electrical checks on it (``make signoff-quick``, 6 of
the cores):

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 222 s
   PASS  slack        57 of 57 items passed, 223 s
   figures: period_ns=6.667 setup_slack_ns=0.41546 hold_slack_ns=0.060538

Not checked here: the whole sign-off of this layout is in runs handoff-06
(at the release bars, in a ``make signoff``) and signoff-fast-05 (with the
record and the kit's extra DRC rules).
