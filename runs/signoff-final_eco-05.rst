signoff-final_eco-05: the final revision of release 1.1 in the release run of release 1.3
=========================================================================================

The third layout of the ``make signoff`` of run handoff-08 (commit bb4e551,
a clean checkout). The functional ECO of release 1.1 on the final revision's
layout gave DEF sha256 8858ffcf, as in runs handoff-03, handoff-06 and
handoff-07, and the frozen check found the placement, clock tree, pins and
outline of the 1.0 layout kept.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  lvs          10 of 10 items passed, 606 s
   PASS  drc          3 of 3 items passed, 689 s
   PASS  mutants      2 of 2 items passed, 701 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_cycles_per_codeword=16 bench_latency_cycles=40 synth_cells=45146
            cell_area_um2=9.8074e+05 wire_length_um=3.9538e+06 power_mw=68.015
            period_ns=7.518 setup_slack_ns=0.33566 hold_slack_ns=0.061512
   SIGNOFF PASS ondes_rsd-final_eco: 31 passed; not applicable: rebuilt, levels, faults

The own checks pass. Not run here: the kit's extra DRC rules, which the
release bars leave out.
