signoff-final-04: the final revision of release 1.0, in the make signoff of c7f102b
===================================================================================

The second layout of the ``make signoff`` of run signoff-base-07 (commit
c7f102b). The final revision was rebuilt as at release 1.0, to DEF sha256
0a6ea659, as in runs handoff-03 and signoff-final-03, and checked by its
frozen table against the base layout.

.. code-block:: text

   SIGNOFF PASS ondes_rsd-final: 31 passed; not applicable: rebuilt, levels, faults
   figures: bench_cycles_per_codeword=16 bench_latency_cycles=40 bench_recovery_cycles=2275
            synth_cells=44906 cell_area_um2=9.783e+05 wire_length_um=3.8909e+06
            power_mw=67.899 period_ns=7.518 setup_slack_ns=0.33601 hold_slack_ns=0.061895
            max_delays_ns=7.5

The own checks pass, with utilization 45.89% and a ranking share of 1.95%.
Its last global route before detailed routing ended with no overflow
(GRT-1279: the route stored no congestion marker), as in run
signoff-final-03.
