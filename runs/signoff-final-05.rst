signoff-final-05: the final revision of release 1.0, in the release run of release 1.2
======================================================================================

The second layout of the ``make signoff`` of run handoff-07 (commit
12c0f84). The final revision was rebuilt as at release 1.0, to DEF sha256
0a6ea659, as in runs handoff-03 and handoff-06, and checked by its frozen
table against the base layout.

.. code-block:: text

   SIGNOFF PASS ondes_rsd-final: 31 passed; not applicable: rebuilt, levels, faults
   figures: bench_cycles_per_codeword=16 bench_latency_cycles=40 bench_recovery_cycles=2275
            synth_cells=44906 cell_area_um2=9.783e+05 wire_length_um=3.8909e+06
            power_mw=67.899 period_ns=7.518 setup_slack_ns=0.33601 hold_slack_ns=0.061895
            max_delays_ns=7.5

The own checks pass, with the floorplan placed at 43.1%, utilization 45.89%
and a ranking share of 1.95%. Its last global route before detailed routing
(``flow/grt_post.tcl``) printed no overflow line; the router's warning
GRT-1279 says that the congestion report of that route holds only the one
marker of the routes before it, as in runs signoff-final-03 and
signoff-final-04.
