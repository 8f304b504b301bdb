place-final-01: the final revision placed in the frozen outline
===============================================================

The final revision's RTL (the base RTL with the ranking patch of ``eco/``
applied to ``rsd_eraloc``) went through the base flow up to placement in the
outline fixed from the base revision (core 1,561.92 x 1,954.26 µm), with the
same bank, pin and grid scripts. It answers design-review finding R12: does the
extra logic of ``rsd_eraloc`` fit beside the Berlekamp-Massey array in the
north band?

============================  ==============
Figure                        place-final-01
============================  ==============
worst setup slack, clk (ns)   +0.966 (ideal clocks)
worst hold slack, fast (ns)   -0.456 (before hold repair)
placed cells                  50,343
placed cell area (µm²)        894,690
utilization at placement (%)  41.96
============================  ==============

.. image:: place-final-01-density.png
   :width: 45%

The north band holds the solver at 40 to 80% local density with no region
packed solid, and the empty area left of its middle stays free, so the ranking
logic fits. The utilization check fails at this stage (41.96% against 44 +/- 2)
because it measures placed cells before the clock tree, hold repair and ECO,
which added about 57,000 µm² to the base revision; the final revision is
expected near 45% once routed.

Not done here: clock tree, routing, sign-off and the comparison with the base
layout through the frozen checks.
