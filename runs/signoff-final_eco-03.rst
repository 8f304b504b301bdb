signoff-final_eco-03: the final revision of release 1.1, in the make signoff of c7f102b
========================================================================================

The third layout of the ``make signoff`` of run signoff-base-07 (commit
c7f102b). The functional ECO of release 1.1 on the final revision's layout
gave DEF sha256 8858ffcf, as in runs handoff-03 and signoff-final_eco-02,
and the frozen table found the placement, clock tree, pins and outline of
the 1.0 layout kept.

.. code-block:: text

   SIGNOFF PASS ondes_rsd-final_eco: 31 passed; not applicable: rebuilt, levels, faults
   figures: bench_cycles_per_codeword=16 bench_latency_cycles=40 bench_recovery_cycles=2275
            synth_cells=45146 cell_area_um2=9.8074e+05 wire_length_um=3.9538e+06
            power_mw=68.015 period_ns=7.518 setup_slack_ns=0.33566 hold_slack_ns=0.061512

The own checks pass, with utilization 46.00% and a ranking share of 1.98%.
The kit's extra DRC rules were run on this layout in run signoff-final_eco-01's
addendum (no marker); the GDS of this run comes from the same DEF.
