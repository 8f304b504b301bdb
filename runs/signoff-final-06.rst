signoff-final-06: the final revision of release 1.0 in the release run of release 1.3
=====================================================================================

The second layout of the ``make signoff`` of run handoff-08 (commit bb4e551,
a clean checkout). It came out to DEF sha256 0a6ea659, as in runs
handoff-03, handoff-06 and handoff-07, and the frozen check held it to the
base layout.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  frozen       4 of 4 items passed, 259 s
   PASS  lvs          10 of 10 items passed, 702 s
   PASS  drc          3 of 3 items passed, 705 s
   PASS  mutants      2 of 2 items passed, 744 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_cycles_per_codeword=16 bench_latency_cycles=40 synth_cells=44906
            cell_area_um2=9.783e+05 wire_length_um=3.8909e+06 power_mw=67.899
            period_ns=7.518 setup_slack_ns=0.33601 hold_slack_ns=0.061895
   SIGNOFF PASS ondes_rsd-final: 31 passed; not applicable: rebuilt, levels, faults

The own checks pass. Not run here: the kit's extra DRC rules, which the
release bars leave out.
