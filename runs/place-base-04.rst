place-base-04: placement of the full RTL with the final place settings
======================================================================

The same flow as place-base-03 (timing-driven global placement, setup repair
after placement buffering, core 1,538.88 x 1,924.02 µm), on a later copy of the
RTL with 42,660 logic cells and 7,326 flops. Clocks are ideal and parasitics are
estimated from placement, at the slow corner with 5% derates and the locked
uncertainty.

============================  ==============
Figure                        place-base-04
============================  ==============
worst setup slack, clk (ns)   +0.954
total negative slack (ns)     0.000
worst hold slack, fast (ns)   -0.458 (before hold repair)
placed cell area (µm²)        877,954
utilization at placement (%)  43.0
placer overflow               0.0996
============================  ==============

.. image:: place-base-04.png
   :width: 45%

.. image:: place-base-04-density.png
   :width: 45%

The density map shows the north band and the east strip at 40 to 80% with
no region packed solid, the bank channels filled with their write, address
and capture flops, and the west strip lighter than the plan feared (review
finding R11: the 16 four-track rotations replace the crossbar). The worst clk
paths are the bank read captures, SRAM clock to ``B_DOUT`` at 5.43 ns plus the
wire to the capture flop, with 0.95 ns to spare. This meets the placement
target of -0.376 ns.

The placement checks passed in both modes, the floorplan check passed, and
the equivalence check proved the placed netlist equal to the RTL. Not run:
clock tree, routing and sign-off timing.
