route-final-01: the final revision routed in the fixed outline
==============================================================

The final revision (the ranking patch of ``eco/`` applied to ``rsd_eraloc``)
went from place-final-01 through the base flow's clock tree, routing, ECO and
GDS, in the fixed outline and with the base revision's pin and bank scripts.
It is a first look, not a sign-off: only the placement, slack, electrical,
clock and routing checks of the sign-off ran
(``signoff run signoff/ondes_rsd.toml -D variant=final --only
slack,electrical,routing,placement,clocks``), all of which passed.

=====================================  ================  ================
Figure                                 signoff-base-03   route-final-01
=====================================  ================  ================
standard-cell area (µm²)               929,343           953,547
utilization (%)                        43.6              44.7
setup, func slow (ns)                  +0.463            +0.196
hold, fast (ns)                        +0.114            +0.116
setup, shift slow (ns)                 +5.869            +5.763
clock skew, clk (ns)                   0.225             0.293
router markers                         0                 0
=====================================  ================  ================

The global route again ended with one gcell edge one track over, with free
tracks, and the detailed route left no marker. The ranking logic costs about
24,000 µm² and 0.27 ns of setup margin at the slow corner.

Not run: DRC, LVS, the drop analysis, the function checks on the final netlist
and the frozen checks against the base layout (outline, pins and pin order),
which the final revision's own sign-off configuration still has to name.
