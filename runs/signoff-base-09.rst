signoff-base-09: the base revision in the release run of release 1.3
====================================================================

The first layout of the ``make signoff`` of run handoff-08 (commit bb4e551,
a clean checkout). The base revision came out as at release 1.1 (DEF sha256
5f575e06, as in runs handoff-03, handoff-06 and handoff-07).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 105 s
   PASS  lvs          10 of 10 items passed, 569 s
   PASS  drc          3 of 3 items passed, 577 s
   PASS  mutants      2 of 2 items passed, 690 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_cycles_per_codeword=16 bench_latency_cycles=40 synth_cells=43908
            cell_area_um2=9.5317e+05 wire_length_um=3.8058e+06 power_mw=67.96
            period_ns=7.518 setup_slack_ns=0.39238 hold_slack_ns=0.026894
   SIGNOFF PASS ondes_rsd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks pass. The last global route before detailed routing ended
with 3 gcell edges one track over their adjusted capacity, all with free
tracks (``5_1_grt.log``: "3 gcell edges exceed the adjusted capacity by 3
tracks; all have free tracks"), as in runs signoff-base-06 to
signoff-base-08; the base layout is kept as released. Not run here: the
kit's extra DRC rules, which the release bars leave out.
