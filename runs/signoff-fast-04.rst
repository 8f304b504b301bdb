signoff-fast-04: the fast revision's new floorplan, in the make signoff of c7f102b
==================================================================================

The fourth layout of the ``make signoff`` of run signoff-base-07 (commit
c7f102b). The fast revision was built from its sources with ``clk`` at
6.667 ns and the flow's fast settings of commit bb04a42 (bank columns 86.4 µm
east, the blockage beside the top bank's corner, the setup repair after the
ECO), and came out to DEF sha256 c68e6032, the layout of build d11 and run
signoff-fast-03; its global-routed DEF is that of build d9 (sha256
3e30871c, run grt-fast-04). The figures, paths, bank reads and layout
picture of run signoff-fast-03 therefore hold for this layout, here at the
release bars.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 358 s
   PASS  slack        57 of 57 items passed, 545 s
   PASS  drc          3 of 3 items passed, 1416 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ondes_rsd-fast: 31 passed; not applicable: rebuilt, levels, faults
   figures: bench_cycles_per_codeword=16 bench_latency_cycles=41 bench_recovery_cycles=2259
            synth_cells=45194 cell_area_um2=1.0116e+06 wire_length_um=3.8802e+06
            power_mw=76.155 period_ns=6.667 setup_slack_ns=0.26256 hold_slack_ns=0.08888
            max_delays_ns=6.667 die_aspect=1.2496

The record check compared the figures with the rows that run signoff-fast-03
wrote, and passed. The own checks pass: floorplan with the placed target of
44.5%, scan shift, four-state, utilization 47.45%, the clock report and the
ranking share of 1.98%. The last global route before detailed routing ended
with no overflow: the stage's log has no GRT-9010 line (gcell edges over
their adjusted capacity) after either route, and the last route wrote no
congestion report file (each of the builds of runs grt-fast-03 and
grt-fast-04 with edges over wrote one). The release bars leave the kit's extra
DRC rules out; they ran on the same layout in run signoff-fast-03.

The command then failed at the hand-off's pin check: two VSS TopMetal1
straps of this layout end 0.41 µm lower or higher than in final 1.1 (run
handoff-05), so this layout is not released, and commit 45231c9 took the
fast revision back to the layout of run signoff-fast-02.
