cts-base-02: what the clock tree's skew figure means, and three trees
=====================================================================

cts-base-01 reported 763 ps of skew on ``clk``. We read the arrival at every
clock pin of that tree, with the sign-off view of the SDC and parasitics
estimated from placement, and found that the figure is not a register skew.
The tree builder counts the clock pins of the 78 clock gates as sinks, and it
clocks them about 1 ns before the registers behind them, as it must to balance
the gated branches against the free ones. Its own warning says so:

.. code-block:: text

   [WARNING CTS-0927] clk reaches a clock gate or divider 1397.3 ps before its
   last register. Reports count that as skew; it passes -max_skew.

Across the registers of ``clk`` the arrivals spread by 129 ps, and the bank
clock pins arrive 0.56 to 0.71 ns before the capture flops of their own bank,
which the bank read paths take as margin.

==========================  ===========  ===========  ===========
clk, at the placement       flops        clock gates  bank pins
==========================  ===========  ===========  ===========
count                       7,236        78           32
arrival (ns)                2.13 to 2.26 1.26 to 1.82 1.48 to 1.62
==========================  ===========  ===========  ===========

We then built three trees on the same placement (place of this run's RTL
snapshot, 7,326 flops), each followed by the flow's post-tree step: the SDC read
again with the tree built, setup repair and hold repair with a margin of
0.1 ns at the fast corner.

===============================  ============  ==============  ==============
Figure                           cluster 8     + 200 um root   + 160 um root,
                                                               max skew 0.2 ns
===============================  ============  ==============  ==============
clock buffers on clk             1,352         2,172           2,571
tree depth                       7 to 12       19 to 27        32 to 40
latency (ns)                     1.39 to 2.14  1.77 to 2.49    3.01 to 3.17
tree skew, gates included (ps)   746           722             154
repair buffers after the tree    122           1,280           2,163
hold buffers                     1,002         994             2,031
worst setup slack, flow (ns)     +0.24         +0.04           +0.01
standard-cell area (um2)         910,565       920,041         936,284
===============================  ============  ==============  ==============

Bounding the skew made the tree builder delay every free branch to the clock
gates' arrival plus their subtrees, which added 1 ns of latency, 1,200 buffers
and twice the hold buffers, for no register skew that timing needed. A
distance between root buffers (``-distance_between_buffers``, the flow's
``CTS_BUF_DISTANCE``) of 200 um made the trunk deeper by 12 levels, because the
tree builder already buffers long clock wires, and could not keep 160 um
(CTS-0945). We keep the plain tree with clusters of at most 8 sinks, the
fanout limit of the library, and no distance setting.

The ``hclk`` tree has 15 buffers, 3 ps of skew and 0.39 ns of latency.

Not checked here: routed parasitics and the shift mode.
