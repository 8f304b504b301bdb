grt-compact-01: the first compact floorplan
===========================================

Build c1 of revision ``compact``, the first floorplan of the smaller
outline (specification, section Compact derivative), from the working tree
that became commit 94f38ea with ``BANK_COLUMN_SHIFT = 86.4`` in
``flow/compact.mk``: ``make grt VARIANT=compact RTL_DIR=build/final_metal/rtl``
at the flow's 8 threads on 8 cores, then ``make layout-report STAGE=5_1_grt``.
Synthesis to the last global route took under 3 minutes.

The floorplan is the fast revision's, moved into a die of 1,484.16 x
1,784.16 µm: the two bank columns 86.4 µm east of the base revision's, which
gives the fast revision's west strip of 350.0 µm and leaves 244.0 µm for
the east strip, the capture flops fixed at their read pins, the two
blockages at the top corner of column A, and no reserve for critical nets in
the last global route. The north band above the banks is 404.4 µm tall.

Result
------

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1296.0, 734.4) (1324.8, 763.2) um: 115% of what detailed routing can fill; 2.7% of the die is above 100%.
   setup_slack "clk" 0.574
   hold_ns 0.014

The edge over is vertical, at x 1,260.0 to 1,267.2 µm and y 720.0 µm, 30 µm
east of column B beside the lower bank of its second pair. Its nets are the
syndrome unit's (``u_syndrome.synd``, ``xfer_word``, ``xfer_absent``) and
unnamed logic next to them. The congestion map
(``runs/grt-compact-01-congestion.png``) shows two hot bands at the middle
height of the bank stack, one in the west strip and one in the east strip,
and the tightest area lies in the east strip at the same height.

Reading the placement by unit (flop positions from the global-routed DEF)
explains the east band. The east strip holds the Chien search (its flops
spread over the whole strip, y 140 to 1,652 µm), the output stage (y 68 to
994 µm) and the east half of the syndromes, while the error evaluator and the
erasure locator sit in the north band. At 244 µm the strip carries the
syndromes' north and south wires between the capture flops in the eight
channels and the solver in the north band, across the Chien lanes.

The worst setup path at this stage runs from ``u_chien.bm_done`` to a Chien
lane through six ``rebuffer`` cells of the repair, 0.574 ns in hand, so
timing is not the limit.

Fix
---

The east strip gets one gcell more (build c2, run grt-compact-02): both
columns 79.2 µm east of the base revision's instead of 86.4 µm, a west strip
of 342.8 µm and an east strip of 251.2 µm. The west strip of the base
revision (263.6 µm) kept 3 edges over and the fast revision's (350 µm) none,
so 342.8 µm is the narrowest step down from the strip that routed clean.

Why the bank arrangement stays
------------------------------

We kept the released arrangement of the banks and shrank only the strips,
following the article "Combating congestion in high-performance, low-cost
systems on chip". Its section Channels between macros sizes a channel from
the nets that pass through it: the nets through each bank channel and the
30 µm gap between the columns are the same in the smaller outline, so their
widths stay. Its section Tackling congestion puts hard jogs at the macro
corners, where wires turn, and screens the density where timing-critical
cells crowd: the 24 x 12 µm corner jogs, the soft blockages at the channel
mouths and the two blockages at the top corner of column A stay as they were.
What the outline takes away is strip width, and the strips carry the wires
that turn north and south, so the width went to them first (section Outline
of the specification's Compact derivative).
