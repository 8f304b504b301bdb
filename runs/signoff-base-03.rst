signoff-base-03: the base revision in the fixed outline, SIGNOFF PASS
=====================================================================

The layout was rebuilt from a clean checkout (a separate work tree with an
empty build folder) with the outline fixed from signoff-base-02: core 1,561.92
x 1,954.26 µm, which puts the final standard-cell area at 44% (specification,
section Floorplan). Everything else is the flow of signoff-base-02. The RTL is
that of commit 2a215f8, the flow inputs those of commit e07b9a3. The steps of
``make signoff`` ran one by one: ``make gds``, the whole sign-off with
``--record``, and the own checks.

``signoff run signoff/ondes_rsd.toml -j 8 --record --out build/signoff/full``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 202 s
   PASS  clocks       16 of 16 items passed, 388 s
   PASS  routing      6 of 6 items passed, 425 s
   PASS  ir           2 of 2 items passed, 476 s
   PASS  rtl          7 of 7 items passed, 571 s
   PASS  mutants      2 of 2 items passed, 688 s
   PASS  lvs          10 of 10 items passed, 751 s
   PASS  drc          3 of 3 items passed, 2309 s
   SIGNOFF PASS ondes_rsd-base: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

The run recorded its figures in ``runs/signoff.csv`` (the record check is not
applicable in the run that writes it).

=====================================  ================  ================
Figure                                 signoff-base-02   signoff-base-03
=====================================  ================  ================
core (µm)                              1,538.88 x 1,924  1,561.92 x 1,954
standard-cell area (µm²)               936,911           929,343
utilization (%)                        45.9              43.6
setup, func slow (ns)                  +0.453            +0.463
hold, func fast (ns)                   +0.114            +0.114
setup, shift slow (ns)                 +5.997            +5.869
static drop, worst rail (%)            0.24              0.20
workload power (mW)                    66.0              66.2
clock skew / latency, clk (ns)         0.234 / 2.005     0.225 / 2.078
router markers                         0                 0
DRC, LVS                               pass, pass        pass, pass
verdict                                FAIL (crossings)  PASS
=====================================  ================  ================

The global route ended with two gcell edges one track over, which the detailed
router resolved with no marker.

The own checks on the same database all pass (``make checks``): the scan
shift moves every bit through the 8 chains (7 x 1,034 flops on ``clk`` and 93
on ``hclk``), the four-state simulation leaves no control output unknown after
reset, utilization is 43.59%, and every bank read clock arrives 0.47 to 0.70 ns
before its capture flops at the slow corner (0.25 to 0.32 ns at the fast one),
with clk skew 0.157 ns at the registers. Each own check also failed on its bad
input (``make checks-test``).

.. image:: signoff-base-03-congestion.png
   :width: 45%

The congestion map of the global route shows the one hot area of the block:
the top of the west strip beside the top bank pair, where the 32 track lanes
turn east. The gap between the columns, which overflowed in grt-base-01, now
carries only wires.

Not run: the flow's ``make signoff`` as one command (its steps ran apart, on
the same inputs), and nothing of the final revision beyond placement.
