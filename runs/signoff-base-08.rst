signoff-base-08: the base revision in the release run of release 1.2
====================================================================

The first layout of the ``make signoff`` of run handoff-07 (commit
12c0f84, a clean checkout on a new machine). The base revision came out as
at release 1.1 (DEF sha256 5f575e06, as in runs handoff-03, signoff-base-07
and handoff-06).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  lvs          10 of 10 items passed, 525 s
   PASS  drc          3 of 3 items passed, 528 s
   PASS  mutants      2 of 2 items passed, 612 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_cycles_per_codeword=16 bench_latency_cycles=40 bench_recovery_cycles=2275
            synth_cells=43908 cell_area_um2=9.5317e+05 wire_length_um=3.8058e+06
            power_mw=67.96 period_ns=7.518 setup_slack_ns=0.39238 hold_slack_ns=0.026894
            max_delays_ns=7.5
   SIGNOFF PASS ondes_rsd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks pass: floorplan (placed 42.3% against 41.5 +/- 2), scan
shift (8 chains of 93 to 1,060 flops, 0 bits wrong), four-state,
utilization 44.71%, and the clock report (port registers within 0.114 ns
of the mean). The last global route before detailed routing ended with 3
gcell edges one track over their adjusted capacity, all with free tracks
(``5_1_grt.log``), as in runs signoff-base-06 and signoff-base-07; the base
layout is kept as released. Not run here: the kit's extra DRC rules, which
the release bars leave out.
