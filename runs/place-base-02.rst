place-base-02: timing-driven placement and setup repair
=======================================================

Two flow changes on the same RTL copy as place-base-01: global placement is
timing driven (``GPL_TIMING_DRIVEN = 1``, which also removes the synthesis
buffers first), and ``flow/place_repair.tcl`` runs setup repair after placement
buffering (``POST_RESIZE_TCL``). The scan stitch still runs after global
placement, so the chains follow the timing-driven placement.

============================  ==============  ==============
Figure                        place-base-01   place-base-02
============================  ==============  ==============
worst setup slack, clk (ns)   -2.271          +0.675
total negative slack (ns)     -162.415        0.000
worst setup slack, hclk (ns)  +2.490          +2.384
worst hold slack, fast (ns)   -0.453          -0.458
placed cell area (um2)        880,777         868,461
utilization (%)               44.9            44.3
placer overflow               0.098           0.099
worst 1% of route bins        1.15            1.02
============================  ==============  ==============

The repair found 16 violating endpoints, resized 2,192 cells and added 20
buffers in 7 seconds. The worst clk path is now the bank read capture:

.. code-block:: text

   0.000    0.000 ^ gen_bank[1].u_bank.u_ram/B_CLK (RM_IHPSG13_2P_256x16_c2_bm_bist)
   5.432    5.432 ^ gen_bank[1].u_bank.u_ram/B_DOUT[10] (RM_IHPSG13_2P_256x16_c2_bm_bist)
   0.536    5.968 ^ max_cap16987/X (sg13g2_buf_1)
   0.310    6.278 ^ rebuffer9427/X (sg13g2_buf_1)
   0.675   slack (MET)

The target at placement is a worst setup slack of -0.376 ns or better on clk,
which is met with 1.05 ns to spare. The clocks are ideal here. The SRAM access
leaves only 1.1 to 1.4 ns, so the capture flops must stay next to ``B_DOUT`` and
the bank clock pins must not arrive later than the capture flops after the clock
tree. Two buffers on this path show that some capture flops sit away from their
pins, which the channel placement should be checked for.

The equivalence check proved the placed netlist equal to the RTL, with
``scan_en`` held at 0 and the scan outputs taken off both sides.

Not checked here: clock tree, routing, hold repair, the shift mode's timing and
signoff's own early run.
