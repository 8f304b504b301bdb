grt-fast-04: a wider west strip, the corner beside it, and a setup step after the ECO
===================================================================================

Working builds of the fast revision, each in a build folder of its own from
a clean checkout of commit 996c607 with the synthesis of run handoff-04
(the same netlist), judged at the global route (``make grt VARIANT=fast
RTL_DIR=build/fast/rtl``) at the flow's 8 threads, two at a time on 8 and 7
cores. The aim was the target that the global route end with no overflow,
which build b5 (runs signoff-fast-01 and signoff-fast-02) missed by 4 edges
one track over, in the west strip at the height of the top channel of column
A (run grt-fast-03).

Why the strip
-------------

Run grt-fast-03 traced the demand: the track inputs run north and south
through the strip from their pins to lanes that the write map places, and
slot control's pointer copies and the top banks' words join them there. The
pins are frozen, so the demand stays; what the layout can change is the
strip's width. The global router's own measure of the die that is fuller than
detailed routing can fill (GRT-9011, last line of each build below) follows
the width step by step, while the count of edges over does not.

.. list-table::
   :header-rows: 1

   * - build
     - change from b5
     - last global route
     - setup at global route (flow's estimate)
     - die over 100%
   * - b5
     - none (run signoff-fast-02)
     - 4 edges, vertical, west strip at 1,137 to 1,181 µm
     - +0.181 ns
     - 1.7%
   * - d1
     - bank columns 21.6 µm (3 gcells) east
     - 1 edge, vertical, x 288.0 to 295.2 µm, y 1,159 µm: the gcell column
       beside column A at its top channel, under a TopMetal1 strap with its
       via stacks
     - +0.043 ns
     - 1.6%
   * - d2
     - one cut column in each rail stack to TopMetal1 instead of two
     - 2 edges, vertical (x 201.6 µm under a strap; x 259.2 µm)
     - -0.294 ns (not met)
     - 1.6%
   * - d3
     - columns 14.4 µm east
     - 3 edges: 2 horizontal beside the north-west corner of the top bank of
       column A, 1 vertical at a bank pin edge in column B
     - +0.032 ns
     - 1.7%
   * - d4
     - d1 and d2 together
     - 2 edges (one horizontal at the corner, one vertical beside the top
       channel)
     - +0.229 ns
     - 1.8%
   * - d5
     - columns 28.8 µm east
     - 2 edges, vertical, in the strap column beside column A
     - +0.065 ns
     - 1.3%
   * - d6
     - columns 36.0 µm east
     - 3 edges: 2 in the strap column beside column A, 1 at a bank pin edge
       in column B
     - +0.008 ns
     - 1.1%
   * - d7
     - columns 72.0 µm east
     - 1 edge, vertical, beside the north-west corner of the top bank, in the
       last gcell below its top edge
     - +0.026 ns
     - 0.3%
   * - d8
     - columns 86.4 µm east: 12 gcells, the whole gcells nearest the 88.3 µm
       pitch of the TopMetal1 straps, so that each bank keeps its place
       against the straps within 1.9 µm
     - 1 edge, at the same place as in d7
     - +0.064 ns
     - 0.2%
   * - d9
     - d8, and a hard blockage of 28.8 x 43.2 µm beside that corner, west of
       the bank and below its top edge (``TOP_CORNER_WEST_BLOCKAGE``)
     - none
     - +0.031 ns
     - 0.4%
   * - d10
     - d7 with the same blockage
     - 1 edge, inside the blockage, one gcell further west
     - +0.019 ns
     - 0.4%

In d8 the strip's cells stood at 62% density in the 14.4 µm next to the
bank's north-west corner, and the edge over carried slot control's own nets
(``returning``, ``drop_high``, ``absent``) north along the bank; in b5 the
same place held 19 to 28%. The blockage of d9 keeps cells off it, and the
last global route then ends with no overflow. A second build of d9 in another
folder on other cores gave the same global-routed DEF (sha256
``3e30871c``). d10, with the strip 14.4 µm narrower, kept one edge, so the
zero of d9 has no edge to spare: it is this layout's result, not a margin.

The router was also given 100 rounds on the saved global routes of b5 and d1
(``global_route -congestion_iterations 100``): it stopped after 26 and 23
rounds with 7 and 1 edges, so more rounds are no cure.

The congestion map of d9, drawn as for grt-fast-03:

.. image:: grt-fast-04-congestion.png

Timing after routing
--------------------

d9 routed and through the ECO (``make gds``), then timed by sign-off's slack
and electrical checks (``make signoff-quick``): setup +0.000027 ns at the
slow corner in func (``u_slot.release_ptr[1]`` to ``u_slot.release_skew``),
hold +0.089 ns, both passing with nothing in hand. The ECO repaired no setup
end. It times with the test controls free, and its worst end there is a path
from the ``test_mode`` port through the reset multiplexers to
``u_out.out_data`` at -0.817 ns, which no mode of sign-off has (func holds
``test_mode`` at 0, shift and capture run at 20 ns); its repair stopped on
that end. On the flow's extraction the same release path read +0.321 ns, and
one ``nand4_1`` on it drove 0.060 pF with a 1.09 ns slew.

Build d11 is d9 with one step more after the ECO (``flow/eco_setup.tcl``):
the routed design timed in func as sign-off times it, test controls held,
and ``repair_routed_timing`` until each end keeps 0.45 ns in hand on the
flow's extraction, the larger of the gaps seen on the worst end between that
extraction and sign-off's slow corner (0.32 ns here, 0.18 ns in b5) and 2% of
the period beside it. With 0.3 ns it found nothing to do, since its worst end
read +0.320 ns. With 0.45 ns it repaired 10 ends in one round (14 buffers, 22
cells resized, 18 pin swaps, 88 hold buffers), the flow's view went from
+0.320 to +0.463 ns, and sign-off's slack and electrical checks gave:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 249 s
   PASS  slack        57 of 57 items passed, 250 s
   figures: period_ns=6.667 setup_slack_ns=0.26256 hold_slack_ns=0.08888

The global route is d9's, since the step comes after routing. The flow took
d11 in commit bb04a42: the columns 86.4 µm east, both corner blockages, and
the setup step, for the fast revision alone (``flow/config.mk``,
``Makefile``). Its whole sign-off is run signoff-fast-03. The ``make
signoff`` of that flow (run handoff-05) then failed the hand-off's pin check:
with the columns moved, two VSS TopMetal1 straps end 0.41 µm lower or higher
than in final 1.1, so the supply pins differ. Commit 45231c9 took the fast
revision back to build b5, and the settings of d11 are in commit bb04a42
for a later layout whose strap ends the flow sets.

Not checked here: builds d1 to d10 were judged at the global route only; d9
and d11 alone were routed. d2's change to the grid was not timed for drop.
The supply pins of the builds were not compared with final 1.1's until run
handoff-05.
