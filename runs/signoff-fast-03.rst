signoff-fast-03: the fast revision's new floorplan, whole sign-off with the record
===================================================================================

The layout of build d11 of run grt-fast-04: the fast revision as in run
signoff-fast-02, with the bank columns 86.4 µm further east, a hard blockage
beside the north-west corner of the top bank of column A, and the setup
repair after the ECO (``flow/eco_setup.tcl``), the flow of commit bb04a42
(specification, section Speed grade). A release run cannot write the record,
so this run is the whole sign-off without the release bars and with
``--record``, which wrote the fast revision's rows of ``runs/signoff.csv``
(commit c7f102b). The layout's supply pins later failed the hand-off's pin
check against final 1.1 (run handoff-05), and commit 45231c9 took the fast
revision and its recorded rows back to the layout of run signoff-fast-02. Without the release bars the drc check runs the kit's
extra rules too. The release run of the same flow is in the ``make signoff``
of run handoff-05.

::

   make signoff-revision VARIANT=fast RTL_DIR=build/fast/rtl SIGNOFF_FLAGS=--record

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 425 s
   PASS  slack        57 of 57 items passed, 715 s
   PASS  routing      6 of 6 items passed, 828 s
   PASS  power        4 of 4 items passed, 893 s
   PASS  ir           2 of 2 items passed, 1231 s
   PASS  clocks       24 of 24 items passed, 1270 s
   PASS  lvs          10 of 10 items passed, 1360 s
   PASS  mutants      2 of 2 items passed, 1584 s
   PASS  drc          3 of 3 items passed, 3514 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_codeword=16 bench_latency_cycles=41 bench_skew_latency_cycles=41
            bench_recovery_cycles=2259 synth_cells=45194 die_area_um2=3.1277e+06
            core_area_um2=3.0524e+06 cell_area_um2=1.0116e+06 wire_length_um=3.8802e+06
            power_mw=76.155 period_ns=6.667 setup_slack_ns=0.26256 hold_slack_ns=0.08888
            timed_endpoints=54817 exceptions=17 excepted_endpoints=6155 max_delays_ns=6.667
            die_aspect=1.2496
   SIGNOFF PASS ondes_rsd-fast: 30 passed; not applicable: rebuilt, levels, faults, record

The drc check ran the main deck's parts and the six extra decks; none left a
marker. The frozen check holds ports, pins, pin order and outline against the
final revision's 1.1 DEF (sha256 8858ffcf), which was copied into the
working build folder from the ``make signoff`` of run handoff-04.

Own checks in the same command: the floorplan check passed with the placed
target of 44.5% (44.4% placed), scan shift on 8 chains, four-state after
reset, utilization 47.45% against the ceiling of 48%, and the clock report
(port registers within 0.031 ns of the mean on ``clk``). The ranking share
failed there because the working folder held no base synthesis to compare
against (``build/synth/base/units/cells_by_unit.txt`` missing); it runs in
the ``make signoff`` of run handoff-05, which builds the base revision
first.

Against final 1.1 and the fast layout before
--------------------------------------------

Final 1.1 is run signoff-final_eco-01 at 7.518 ns, fast before is the layout
of runs signoff-fast-01 and signoff-fast-02 (build b5); slacks in ns.

.. list-table::
   :header-rows: 1

   * - figure
     - final 1.1
     - fast before
     - fast now
   * - period of ``clk``
     - 7.518 ns
     - 6.667 ns
     - 6.667 ns
   * - setup, func, slow / typ / fast
     - +0.336 / +1.801 / +2.038
     - +0.091 / +0.912 / +1.170
     - +0.263 / +0.907 / +1.163
   * - hold, func, slow / typ / fast
     - +0.327 / +0.208 / +0.119
     - +0.312 / +0.187 / +0.101
     - +0.378 / +0.216 / +0.108
   * - setup, shift, slow / typ / fast
     - +5.928 / +6.582 / +6.921
     - +5.260 / +5.826 / +6.139
     - +5.258 / +5.840 / +6.149
   * - hold, shift, slow / typ / fast
     - +0.327 / +0.208 / +0.119
     - +0.312 / +0.187 / +0.101
     - +0.378 / +0.216 / +0.108
   * - setup, capture, slow / typ / fast
     - +5.928 / +6.582 / +6.921
     - +5.260 / +5.826 / +6.139
     - +5.258 / +5.840 / +6.149
   * - hold and removal, capture, slow / typ / fast
     - +0.237 / +0.123 / +0.062
     - +0.290 / +0.150 / +0.074
     - +0.366 / +0.183 / +0.089
   * - workload power (clock tree)
     - 68.01 mW (13.61)
     - 75.70 mW (15.24)
     - 76.16 mW (15.77)
   * - worst static drop
     - 0.18% (2.21 mV)
     - 0.20% (2.44 mV)
     - 0.23% (2.80 mV)
   * - logic cells, synthesized cells, registers
     - 43,339, 45,146, 7,658
     - 43,533, 45,194, 7,821
     - 43,533, 45,194, 7,821
   * - standard-cell area, utilization
     - 980,741 µm², 46.0%
     - 993,453 µm², 46.6%
     - 1,011,566 µm², 47.45%
   * - ``clk`` latency and skew, slow
     - 2.185 ns, 0.250 ns
     - 2.036 ns, 0.268 ns
     - 1.918 ns, 0.181 ns
   * - port registers against the mean arrival
     - 0.127 ns
     - 0.114 ns
     - 0.091 ns
   * - clock slew at the registers, typical
     - 61.0 ps
     - 64.2 ps
     - 63.9 ps
   * - wire length, vias
     - 3,953,805 µm, 417,812
     - 3,890,846 µm, 422,440
     - 3,880,194 µm, 435,132
   * - last global route before detailed routing
     - no overflow (the final revision's route of 1.0)
     - 4 edges one track over
     - no overflow
   * - latency, rate
     - 40 cycles, 16.00
     - 41 cycles, 16.00
     - 41 cycles, 16.00
   * - coverage, lines and branches
     - 99.6%, 99.8%
     - 99.6%, 99.8%
     - 99.6%, 99.8%
   * - mutants caught
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The RTL and synthesis are those of the layout before, so the function
figures are the same. The new layout has 2,148 more placed cells and 1.8%
more cell area, from the repairs of the new placement; the setup step after
the ECO added 14 buffers and 88 hold buffers of them, and the ECO's hold
repair 1,366 (1,702 before). The clock tree is shorter and more even (1.918 ns, 0.181 ns of
skew). Power is 0.6% higher and the drop 0.03 points higher, far under the
3% limit. The mutant draw leaves the same two slot-control survivors as
before, the forced hand-over write and the unreset read enable, proved on
the fast revision's slot control as in run signoff-fast-01.

Worst paths
-----------

From the speed report of this run's database and parasitics
(``make speed-report VARIANT=fast SPEED_RUN=build/signoff/fast``):

.. code-block:: text

   # slow corner, max paths, clk at 6.667000 ns: endpoints under 0.3 ns by start and end unit
   start -> end                       endpoints   worst ns
   u_slot -> u_slot                           1      0.263
   endpoints under 0 ns: 0

The one end under 0.3 ns is slot control's release decision
(``u_slot.release_ptr[1]`` to ``u_slot.release_skew``), as in the layout
before. At the fast corner the worst hold is +0.108 ns, inside the track
front end.

.. code-block:: text

   # slow corner: B_DOUT to the capture flops of each bank, max paths
   bank    worst ns    longest um     B_CLK ns     capture ns    skew ns
   0          1.277          17.3        1.450          2.082      0.631
   5          1.246          18.4        1.391          2.036      0.644
   10         1.391          18.1        1.309          2.097      0.788
   12         1.238          18.9        1.421          2.053      0.632

Every bank read keeps 1.24 to 1.39 ns at the slow corner (1.28 to 1.48 ns
before), each capture flop within 19 µm of its pin, and the reads hold by
1.39 ns or more at the fast corner.

Layout
------

.. image:: signoff-fast-03.png

Both bank columns stand 86.4 µm east of where they stand in the final
revision, so the west strip, with the track lanes, is 350 µm wide and the
east strip about 342 µm. The last global route before detailed routing
ended with no overflow (congestion map in run grt-fast-04). Detailed routing
left no marker.

Not checked here
----------------

The release bars are not applied in this run; they are in the ``make
signoff`` of run handoff-05, which also rebuilt this layout from a clean
checkout and wrote and checked its hand-off views, where its supply pins
failed the comparison with final 1.1. The ranking share is not
checked here (above). The proofs of the two mutant survivors were not run
again on this layout, since they concern the RTL, which is unchanged.
