signoff-fast-01: the fast revision at 150 MHz, SIGNOFF PASS
===========================================================

The fast revision of release 1.2 is the final revision of release 1.1 with
the pipeline patch (``eco/apply_fast.sh``: the syndrome unit's half sums
registered before the Horner step), synthesized and laid out with ``clk`` at
6.667 ns in the final revision's outline, pins and bank positions
(``make gds VARIANT=fast``), with the capture flops fixed at their read pins,
the blockage above the north-west corner of column A and the last global
route without the critical nets' reserve (specification, section Speed
grade). Its configuration, ``signoff/ondes_rsd_fast.toml``, includes the
locked limits, sets ``clk`` to 6.667 ns in all three modes' SDC and in a
tighter clock entry, and checks ports, pins, pin order and outline against
the final revision's 1.1 DEF. This is the layout of build b5 (run
grt-fast-02); the figures were recorded by run record-fast-01 on the same
layout.

::

   signoff run signoff/ondes_rsd_fast.toml --release -j 8 --out build/signoff/fast

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 321 s
   PASS  slack        57 of 57 items passed, 374 s
   PASS  equiv        6 of 6 items passed, 405 s
   PASS  clocks       24 of 24 items passed, 697 s
   PASS  bench        16 of 16 items passed, 791 s
   PASS  coverage     3 of 3 items passed, 802 s
   PASS  ir           2 of 2 items passed, 1000 s
   PASS  drc          3 of 3 items passed, 1174 s
   PASS  lvs          10 of 10 items passed, 1227 s
   PASS  mutants      2 of 2 items passed, 1300 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_cycles_per_codeword=16 bench_latency_cycles=41
            bench_skew_latency_cycles=41 bench_recovery_cycles=2259 synth_cells=45194
            cell_area_um2=9.9345e+05 wire_length_um=3.8908e+06 power_mw=75.696
            period_ns=6.667 setup_slack_ns=0.090983 hold_slack_ns=0.073932
            max_delays_ns=6.667 die_aspect=1.2496
   SIGNOFF PASS ondes_rsd-fast: 31 passed; not applicable: rebuilt, levels, faults

The own checks pass on the same layout: scan shift on 8 chains (7 of 1,104
flops and 93), four-state after reset, utilization 46.60% against the
ceiling of 48%, the clock report, the ranking share (1.98%), and the
floorplan check with the fast revision's placed target of 44.5%.

Against the final revision of release 1.1
-----------------------------------------

Final 1.1 is run signoff-final_eco-01 at 7.518 ns; slacks in ns.

.. list-table::
   :header-rows: 1

   * - figure
     - final 1.1
     - fast
   * - period of ``clk``
     - 7.518 ns
     - 6.667 ns
   * - setup, func, slow / typ / fast
     - +0.336 / +1.801 / +2.038
     - +0.091 / +0.912 / +1.170
   * - hold, func, slow / typ / fast
     - +0.327 / +0.208 / +0.119
     - +0.312 / +0.187 / +0.101
   * - setup, shift, slow / typ / fast
     - +5.928 / +6.582 / +6.921
     - +5.260 / +5.826 / +6.139
   * - hold, shift, slow / typ / fast
     - +0.327 / +0.208 / +0.119
     - +0.312 / +0.187 / +0.101
   * - setup, capture, slow / typ / fast
     - +5.928 / +6.582 / +6.921
     - +5.260 / +5.826 / +6.139
   * - hold and removal, capture, slow / typ / fast
     - +0.237 / +0.123 / +0.062
     - +0.290 / +0.150 / +0.074
   * - workload power (clock tree)
     - 68.01 mW (13.61)
     - 75.70 mW (15.24)
   * - worst static drop
     - 0.18% (2.21 mV)
     - 0.20% (2.44 mV)
   * - logic cells, synthesized cells, registers
     - 43,339, 45,146, 7,658
     - 43,533, 45,194, 7,821
   * - standard-cell area, utilization
     - 980,741 µm², 46.0%
     - 993,453 µm², 46.6%
   * - ``clk`` latency and skew, slow
     - 2.185 ns, 0.250 ns
     - 2.036 ns, 0.268 ns
   * - port registers against the mean arrival
     - 0.127 ns
     - 0.114 ns
   * - clock slew at the registers, typical
     - 61.0 ps
     - 64.2 ps
   * - wire length, vias
     - 3,953,805 µm, 417,812
     - 3,890,846 µm, 422,440
   * - latency, rate
     - 40 cycles, 16.00
     - 41 cycles, 16.00
   * - coverage, lines and branches
     - 99.6%, 99.8%
     - 99.6%, 99.8%
   * - mutants caught
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The fast revision has 163 more registers, the 160 half-sum flops and the
stage's three flags. Its workload power is 11% higher, close to the clock
ratio of 12.8%, and the drop grows with it. The mutant
draw leaves the same two slot-control survivors as in release 1.1, the
forced hand-over write and the unreset read enable, which are proved on the
fast revision's slot control by ``make -f tools/sim.mk mutants-proved
SLOT_RTL_DIR=build/fast/rtl``.

Worst paths
-----------

From the speed report of this run's database and parasitics
(``make speed-report VARIANT=fast SPEED_RUN=build/signoff/fast``):

.. code-block:: text

   # slow corner, max paths, clk at 6.667000 ns: endpoints under 0.3 ns by start and end unit
   start -> end                       endpoints   worst ns
   u_slot -> u_slot                           2      0.091
   endpoints under 0 ns: 0

The two paths run from slot control's copy of track 28's pointer
(``arrival_ptr[224]``), whose flop sits in the west strip beside the track, to
the release decision (``release_skew`` +0.091 ns, ``release_go`` +0.123 ns).
The syndrome update, which bound the probe at +0.043 ns, is no longer among
the endpoints under 0.3 ns. At the fast corner the worst hold is +0.101 ns at
the track inputs.

.. code-block:: text

   # slow corner: B_DOUT to the capture flops of each bank, max paths
   bank    worst ns    longest um     B_CLK ns     capture ns    skew ns
   0          1.384          17.3        1.525          2.308      0.783
   1          1.475          19.0        1.471          2.297      0.826
   ...
   7          1.282          18.2        1.455          2.121      0.667
   ...
   15         1.343          17.1        1.485          2.186      0.701

Every bank read keeps 1.28 to 1.48 ns, with each capture flop within 19 µm of
its pin, against 0.15 to 1.28 ns and up to 984 µm in the 1.1 layout at the
same clock (run grade-final_eco-01). The reads hold by 1.38 ns or more at the
fast corner. The read-address flops share the capture flops' gated clock, and
their hold at ``B_ADDR`` is +0.121 ns at the fast corner (bank 6), the write
port's at ``A_DIN`` +0.130 ns.

Layout
------

.. image:: signoff-fast-01.png

The banks stand where they stand in the final revision. The global route
before detailed routing ended with 4 gcell edges one track over their
adjusted capacity, all vertical and in the west strip at 1,137 to 1,181 µm,
at the height of the top channel of column A: two beside the TopMetal1 strap
pairs at 27 to 35 µm and 202 to 209 µm, whose via stacks to the rails take
vertical tracks, and two at the west core edge. Detailed routing left no
marker, and the routing check passes. The target of no overflow is missed;
the corner of the top bank, where the fast revision's first builds
overflowed, has none.

Not checked here
----------------

The kit's extra DRC rules, which a release of this size leaves out, were run
afterwards on the same GDS by the drc check alone outside the release bars
(``signoff run signoff/ondes_rsd_fast.toml --only drc -j 4``): 862 KLayout
rules, main and extra, in 2,385 s, no marker.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2385 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)
           note: density was not checked

Density is left out by the sign-off's deck in both kinds of run. The hand-off
views of this layout are checked in run handoff-04, from the ``make
signoff`` that rebuilt it.
