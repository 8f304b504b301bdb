signoff-fast-02: the fast revision in the release 1.2 make signoff
==================================================================

The fourth layout of the ``make signoff`` of run signoff-base-06 (commit
a6f26d9). The fast revision was built from its sources with ``clk`` at
6.667 ns and came out as in run signoff-fast-01, to DEF sha256 97055190, so
the figures, paths, bank reads and the layout picture of that record hold
for this layout as well.

.. code-block:: text

   SIGNOFF PASS ondes_rsd-fast: 31 passed; not applicable: rebuilt, levels, faults
   figures: bench_cycles_per_codeword=16 bench_latency_cycles=41 bench_recovery_cycles=2259
            synth_cells=45194 cell_area_um2=9.9345e+05 wire_length_um=3.8908e+06
            power_mw=75.696 period_ns=6.667 setup_slack_ns=0.090983 hold_slack_ns=0.073932
            max_delays_ns=6.667 die_aspect=1.2496

The own checks pass: floorplan with the fast revision's placed target of
44.5%, scan shift, four-state, utilization 46.60%, the clock report and the
ranking share of 1.98%. The last global route before detailed routing ended
with 4 gcell edges one track over, as in run signoff-fast-01. The kit's extra
DRC rules were run on the GDS of run signoff-fast-01, from the same DEF.
