signoff-final_spare-02: final_spare, the tapeout database of final 1.1 in the release run of release 1.3
========================================================================================================

The fifth layout of the ``make signoff`` of run handoff-08 (commit bb4e551,
a clean checkout). The spare stage on final 1.1's routed database of this
build gave DEF sha256 97d44740, the DEF of the record run signoff-
final_spare-01, whose rows the record check compared. The frozen check held
it to final 1.1's DEF with the 96 spare flops excepted.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 296 s
   PASS  equiv        6 of 6 items passed, 300 s
   PASS  lvs          10 of 10 items passed, 664 s
   PASS  mutants      2 of 2 items passed, 968 s
   PASS  drc          3 of 3 items passed, 973 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_cycles_per_codeword=16 bench_latency_cycles=40 synth_cells=45146
            cell_area_um2=9.9267e+05 wire_length_um=3.9629e+06 power_mw=68.081
            period_ns=7.518 setup_slack_ns=0.33717 hold_slack_ns=0.061541
   SIGNOFF PASS ondes_rsd-final_spare: 31 passed; not applicable: rebuilt, levels, faults

The own checks pass, with utilization 46.56% and the ranking share 1.98%.
Its views equal sign-off to 0.0 ps and its pins are final 1.1's (run
handoff-08). Not run here: the kit's extra DRC rules, which the release bars
leave out; they ran on the same DEF in run signoff-final_spare-01.
