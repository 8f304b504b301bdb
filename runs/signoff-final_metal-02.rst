signoff-final_metal-02: final_metal, the metal-only fix on final_spare in the release run of release 1.3
========================================================================================================

The sixth layout of the ``make signoff`` of run handoff-08 (commit bb4e551,
a clean checkout). The metal stage on final_spare's routed database of this
build, with the patched RTL synthesized again in the same command, gave DEF
sha256 72cd87eb, the DEF of the record run signoff-final_metal-01, whose
rows the record check compared. The frozen check held its base layers,
ports, pins, pin order, outline and clock tree to final_spare's DEF.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  lvs          10 of 10 items passed, 732 s
   PASS  drc          3 of 3 items passed, 768 s
   PASS  mutants      2 of 2 items passed, 923 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_cycles_per_codeword=16 bench_latency_cycles=40 synth_cells=44934
            cell_area_um2=9.9267e+05 wire_length_um=3.9658e+06 power_mw=68.082
            period_ns=7.518 setup_slack_ns=0.33717 hold_slack_ns=0.061494
   SIGNOFF PASS ondes_rsd-final_metal: 31 passed; not applicable: rebuilt, levels, faults

The own checks pass, among them ``make metal-eco-test`` (seven bad change
lists, each stopped before a change). Its views equal sign-off to 0.0 ps and
its pins are final 1.1's (run handoff-08). Not run here: the kit's extra DRC
rules, which the release bars leave out; they ran on the same DEF in run
signoff-final_metal-01.
