cts-base-01: first clock tree
=============================

The clock tree stage ran on place-base-03 as the flow settings give it: clusters
of at most 8 sinks, no timing repair inside the tree step, then the SDC read
again with ``clock_tree_built`` set so that the port budgets count from the mean
arrival at the registers, then setup and hold repair with a hold margin of
0.1 ns. The figures below come from the sign-off view of the SDC (scan off by
case analysis) with propagated clocks and parasitics estimated from placement.

==================================  ==========
Figure                              cts-base-01
==================================  ==========
clk sinks, buffers                  7,088, 1,358
clk latency (ps)                    1,388 to 2,152
clk skew (ps)                       763
hclk latency (ps), skew (ps)        353 to 357, 4
hold buffers                        832
worst setup slack, clk (ns)         +0.952
worst hold slack, fast corner (ns)  +0.098
placed cell area (um2)              899,182
utilization (%)                     44.1
==================================  ==========

The 763 ps of skew on clk is the open point. The tree builder spends skew on
timing unless it is bounded, and this skew is what most of the 832 hold buffers
pay for. The next tree should bound the skew and be compared on hold buffers and
area. The report of the tree step itself shows slack from before the SDC is read
again, so it is not used here.

Not checked: routing, extracted parasitics, the shift mode, and signoff's own
timing run.
