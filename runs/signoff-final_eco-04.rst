signoff-final_eco-04: the final revision of release 1.1, in the release run of release 1.2
==========================================================================================

The third layout of the ``make signoff`` of run handoff-07 (commit
12c0f84). The functional ECO of release 1.1 on the final revision's layout
gave DEF sha256 8858ffcf, as in runs handoff-03 and handoff-06, and the
frozen table found the placement, clock tree, pins and outline of the 1.0
layout kept.

.. code-block:: text

   SIGNOFF PASS ondes_rsd-final_eco: 31 passed; not applicable: rebuilt, levels, faults
   figures: bench_cycles_per_codeword=16 bench_latency_cycles=40 bench_recovery_cycles=2275
            synth_cells=45146 cell_area_um2=9.8074e+05 wire_length_um=3.9538e+06
            power_mw=68.015 period_ns=7.518 setup_slack_ns=0.33566 hold_slack_ns=0.061512

The own checks pass, with utilization 46.00%, port registers within 0.127
ns of the mean and a ranking share of 1.98%. The kit's extra DRC rules ran
on this DEF in run signoff-final_eco-01's addendum (no marker); they were
not run here. Its views and final 1.1's supply pins, which the fast
revision's pin check compares against, are in run handoff-07.
