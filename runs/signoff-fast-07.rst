signoff-fast-07: the fast revision in the release run of release 1.3
====================================================================

The fourth layout of the ``make signoff`` of run handoff-08 (commit bb4e551,
a clean checkout). It came out to DEF sha256 6873857e, as in runs signoff-
fast-05 and handoff-07, and its record check passed against the rows of run
signoff-fast-05.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  frozen       4 of 4 items passed, 170 s
   PASS  lvs          10 of 10 items passed, 588 s
   PASS  drc          3 of 3 items passed, 675 s
   PASS  mutants      2 of 2 items passed, 718 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_cycles_per_codeword=16 bench_latency_cycles=41 synth_cells=45194
            cell_area_um2=1.0025e+06 wire_length_um=3.8449e+06 power_mw=76.663
            period_ns=6.667 setup_slack_ns=0.41546 hold_slack_ns=0.060538
   SIGNOFF PASS ondes_rsd-fast: 31 passed; not applicable: rebuilt, levels, faults

The own checks pass. Not run here: the kit's extra DRC rules, which the
release bars leave out.
