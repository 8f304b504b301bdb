grt-fast-02: the fast RTL's global route
========================================

Working builds of the fast revision with its own RTL (``eco/apply_fast.sh``:
the syndrome unit's half sums registered), the capture flops at the read
pins and the last global route without the reserve for critical nets, as in
build a4 of run grt-fast-01. Each was judged at the global route
(``make grt VARIANT=fast``).

.. list-table::
   :header-rows: 1

   * - build
     - change
     - last global route
     - sign-off
   * - b2
     - none
     - 3 edges one track over: two Metal2 edges in the west strip at the
       height of the top channel of column A, beside the north-west corner of
       bank 0, one at (115, 1166) µm
     - slack only: setup +0.252 ns, hold +0.060 ns; the bank reads +1.25 to
       +1.40 ns with their flops within 59 µm of the pins; 2 endpoints under
       0.3 ns, both in slot control
   * - b3
     - bank columns 21.6 µm (three gcells) further east, to widen the west
       strip
     - 9 edges, on Metal2, Metal3 and Metal5, in the gcell column just west of
       the top bank of column A, from its top edge to 64 µm above it
     -
   * - b4
     - columns back in place; a hard blockage of 100.8 x 72 µm above the
       north-west corner of the top bank of column A
       (``TOP_CORNER_BLOCKAGE``)
     - 2 edges, one track each, both vertical in the west strip: one beside
       the TopMetal1 strap pair at 27 and 35 µm, at the height of the top
       channel, and one 15 µm west of the top bank's corner
     - the checks that give the recorded figures (run record-fast-01): all
       15 pass, setup +0.309 ns, hold +0.048 ns, 76.08 mW; one capture flop
       of bank 4 had moved 54 µm from its pin in the later legalizations
   * - b5
     - b4 with the capture flops fixed and unsized to the end, placed around
       the corner jogs in the first two channel rows
     - 4 edges, one track each, vertical in the west strip at 1,137 to
       1,181 µm: two beside TopMetal1 strap pairs, two at the west core edge
     - run signoff-fast-01: SIGNOFF PASS, setup +0.091 ns, hold +0.074 ns;
       every capture flop within 19 µm of its pin

In b3, 26 of the nets through the edges over were the outputs of slot
control's copies of the track pointers (``arrival_ptr``), whose flops the
placer puts in the west strip beside the tracks. Slot control's logic sat
right above the corner, so the copies' wires turned east hugging the top
bank's edge. Widening the strip moved the corner and the overflow with it.
The blockage in b4 keeps cells off the corner, so those wires end further
north and east and cross into the north band over a taller span, and the
corner's horizontal edges have no overflow any more. The two edges left are
vertical ones in the west strip, where the track lanes, the bank writes'
buses and the pointer copies run north; one of them sits beside a TopMetal1
strap pair, whose via stacks to the rails take vertical tracks.
