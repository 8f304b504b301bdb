signoff-fast-05: the fast revision with final 1.1's supply pins, whole sign-off with the record
================================================================================================

The layout of build d12 (run grt-fast-05): the wide-strip floorplan of run
grt-fast-04 (bank columns 86.4 µm east, the blockage beside the top bank's
north-west corner, the setup repair after the ECO) with the supply-pin step
that holds its TopMetal1 straps to final 1.1's, from commit 8527437
(specification, section Speed grade). A release run cannot write the record,
so this run is the whole sign-off without the release bars and with
``--record``, which wrote the fast revision's rows of ``runs/signoff.csv``.
Without the release bars the drc check runs the kit's extra rules too. It ran
in the working build folder of run grt-fast-05, with final 1.1's DEF (sha256
8858ffcf) and the base synthesis's unit table copied in from the ``make
signoff`` of run handoff-06, for the frozen check and the ranking share. The
layout is the one that the ``make signoff`` of run handoff-06 rebuilt from a
clean checkout (DEF sha256 6873857e).

::

   make signoff-revision VARIANT=fast RTL_DIR=build/fast/rtl SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        57 of 57 items passed, 368 s
   PASS  frozen       4 of 4 items passed, 379 s
   PASS  power        4 of 4 items passed, 552 s
   PASS  ir           2 of 2 items passed, 722 s
   PASS  routing      6 of 6 items passed, 866 s
   PASS  lvs          10 of 10 items passed, 1034 s
   PASS  drc          3 of 3 items passed, 2572 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_codeword=16 bench_latency_cycles=41 bench_skew_latency_cycles=41
            bench_recovery_cycles=2259 synth_cells=45194 die_area_um2=3.1277e+06
            core_area_um2=3.0524e+06 cell_area_um2=1.0025e+06 wire_length_um=3.8449e+06
            power_mw=76.663 period_ns=6.667 setup_slack_ns=0.41546 hold_slack_ns=0.060538
            timed_endpoints=54817 exceptions=17 excepted_endpoints=6155 max_delays_ns=6.667
            die_aspect=1.2496
   SIGNOFF PASS ondes_rsd-fast: 30 passed; not applicable: rebuilt, levels, faults, record

The drc check ran the main deck's parts and the six extra decks; none left a
marker. The frozen check holds ports, pins, pin order and outline against
final 1.1's DEF. The figures equal those of the fast revision's release run
in run handoff-06, whose only failure was the record check that this run's
rows now answer (commit of this record).

Own checks in the same command: the floorplan check passed with the placed
target of 44.5% (44.0% placed), scan shift on 8 chains of 93 to 1,104
flops, four-state after reset, utilization 47.02% against the ceiling of
48%, the clock report (port registers within 0.046 ns of the mean on
``clk`` at the fast corner; bank clocks 0.20 ns or more ahead of their
capture flops), and the ranking share of 1.98%.

Against final 1.1 and the fast layout before
--------------------------------------------

Final 1.1 is run signoff-final_eco-01 at 7.518 ns; fast before is the
released layout of runs signoff-fast-01 and signoff-fast-02 (build b5).
Slacks in ns.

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
     - +0.415 / +0.991 / +1.220
   * - hold, func, slow / typ / fast
     - +0.327 / +0.208 / +0.119
     - +0.312 / +0.187 / +0.101
     - +0.356 / +0.223 / +0.124
   * - setup, shift, slow / typ / fast
     - +5.928 / +6.582 / +6.921
     - +5.260 / +5.826 / +6.139
     - +5.405 / +5.911 / +6.187
   * - hold, shift, slow / typ / fast
     - +0.327 / +0.208 / +0.119
     - +0.312 / +0.187 / +0.101
     - +0.356 / +0.223 / +0.124
   * - setup, capture, slow / typ / fast
     - +5.928 / +6.582 / +6.921
     - +5.260 / +5.826 / +6.139
     - +5.405 / +5.911 / +6.187
   * - hold and removal, capture, slow / typ / fast
     - +0.237 / +0.123 / +0.062
     - +0.290 / +0.150 / +0.074
     - +0.230 / +0.116 / +0.061
   * - workload power (clock tree)
     - 68.01 mW (13.61)
     - 75.70 mW (15.24)
     - 76.66 mW (16.25)
   * - worst static drop
     - 0.18% (2.21 mV)
     - 0.20% (2.44 mV)
     - 0.19% (2.30 mV, VDD)
   * - logic cells, synthesized cells, registers
     - 43,339, 45,146, 7,658
     - 43,533, 45,194, 7,821
     - 43,533, 45,194, 7,821
   * - standard-cell area, utilization
     - 980,741 µm², 46.0%
     - 993,453 µm², 46.6%
     - 1,002,541 µm², 47.02%
   * - ``clk`` latency and skew, slow
     - 2.185 ns, 0.250 ns
     - 2.036 ns, 0.268 ns
     - 1.906 ns, 0.241 ns
   * - port registers against the mean arrival
     - 0.127 ns
     - 0.114 ns
     - 0.150 ns (capture; 0.076 ns in func)
   * - clock slew at the registers, typical
     - 61.0 ps
     - 64.2 ps
     - 57.3 ps
   * - wire length, vias
     - 3,953,805 µm, 417,812
     - 3,890,846 µm, 422,440
     - 3,844,868 µm, 431,279
   * - last global route before detailed routing
     - no overflow (the final revision's route of 1.0)
     - 4 edges one track over
     - no overflow
   * - supply pins against final 1.1
     - (reference)
     - identical
     - identical (run handoff-06)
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
figures are the same. The new layout has 0.9% more cell area than the
released one, from the repairs of its own placement; the ECO's hold repair
inserted 1,130 buffers (1,702 before), and the setup step after it found
its ends above its margin on the flow's extraction. Setup at the slow corner
rises from +0.091 to +0.415 ns. The worst hold, removal in capture at the
fast corner from ``hresetn`` into the bus-side reset synchronizer, is
+0.061 ns (+0.074 before). Power is 1.3% higher, and the drop stays far
under the 3% limit. The clock tree is shorter (1.906 ns) with less skew;
the port registers of the capture mode, whose port list includes the track
front ends, lie up to 0.150 ns from the mean, against the 0.6 ns of that
mode.

Worst paths
-----------

From the speed report of this layout's database and parasitics, as the
``make signoff`` of run handoff-06 signed it off (``make speed-report
VARIANT=fast SPEED_RUN=build/signoff/fast`` in that checkout; the DEF is the
same):

.. code-block:: text

   # slow corner, max paths, clk at 6.667000 ns: endpoints under 0.3 ns by start and end unit
   start -> end                       endpoints   worst ns
   endpoints under 0 ns: 0

No setup end is under 0.3 ns. The worst, +0.415 ns in func at the slow
corner, runs inside the Chien search, from ``u_chien.bm_done`` to
``u_chien.g_lane[2].lane_numerator[2]``; slot control's release decision,
the worst end of the layouts before, is no longer under 0.3 ns. At the
fast corner the worst hold is +0.124 ns, a bank's write address
(``gen_bank[4].u_bank_write.wr_addr[3]`` into ``A_ADDR[3]``).

.. code-block:: text

   # slow corner: B_DOUT to the capture flops of each bank, max paths
   bank    worst ns    longest um     B_CLK ns     capture ns    skew ns
   0          1.188          17.3        1.494          2.093      0.598
   10         1.411          18.1        1.330          2.083      0.754
   12         1.129          18.9        1.461          2.025      0.564
   14         1.174          18.7        1.446          2.031      0.585

Every bank read keeps 1.13 to 1.41 ns at the slow corner (1.28 to 1.48 ns
in the layout before), each capture flop within 19 µm of its pin, and the
reads hold by 1.44 ns or more at the fast corner.

Layout
------

.. image:: signoff-fast-05.png

Both bank columns stand 86.4 µm east of where they stand in the final
revision, so the west strip, with the track lanes, is 350 µm wide and the
east strip about 342 µm. The TopMetal1 straps, the supply pins, are final
1.1's. The last global route before detailed routing ended with no overflow
(congestion map in run grt-fast-05). Detailed routing left no marker.

Not checked here
----------------

The release bars are not applied in this run; the ``make signoff`` of run
handoff-06 applied them to the same layout, where all but the record check
passed. The proofs of the two mutant survivors were not
run again on this layout, since they concern the RTL, which is unchanged.

Later: the release run of this layout, at the release bars in one ``make
signoff`` with these rows, is run signoff-fast-06 (run handoff-07): SIGNOFF
PASS, the same DEF and figures.
