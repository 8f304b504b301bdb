signoff-base-07: the make signoff of the fast revision's new floorplan, and the base revision in it
====================================================================================================

One ``make signoff`` from a clean checkout of commit c7f102b, with an empty
build folder, rebuilt and signed off all four layouts at the release bars in
the modes ``func``, ``shift`` and ``capture``, ran the own checks on each,
and wrote and checked the hand-off views of all four. The command's verdicts
and time are in run handoff-05; the other layouts' records are runs
signoff-final-04, signoff-final_eco-03 and signoff-fast-04. Against the
commit of run signoff-base-06, the flow gained the fast revision's own
settings (bank columns 86.4 µm east, a blockage beside the top bank's
corner, and a setup repair after the ECO), which the other revisions do not
set, so their stage hashes changed while their settings did not. The
command failed at the hand-off's pin check on the fast revision (run
handoff-05); these three layouts and their views passed.

The base revision's layout came out as at release 1.1 (DEF sha256
5f575e06, as in runs handoff-03 and signoff-base-06).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_cycles_per_codeword=16 bench_latency_cycles=40 bench_recovery_cycles=2275
            synth_cells=43908 cell_area_um2=9.5317e+05 wire_length_um=3.8058e+06
            power_mw=67.96 period_ns=7.518 setup_slack_ns=0.39238 hold_slack_ns=0.026894
            max_delays_ns=7.5
   SIGNOFF PASS ondes_rsd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The locked copy stood beside this checkout, so the lock check compared it
and passed (it was not applicable in run signoff-base-06).

The own checks pass: floorplan (placed 42.3% against 41.5 +/- 2), scan
shift, four-state, utilization 44.71%, and the clock report. The last global
route before detailed routing ended with 3 gcell edges one track over, as in
run signoff-base-06; the base layout is kept as released. Not run here: the
kit's extra DRC rules, which a release of this size leaves out.
