signoff-base-06: the release 1.2 make signoff, and the base revision in it
===========================================================================

One ``make signoff`` from a clean checkout of commit a6f26d9, with an empty
build folder, rebuilt and signed off all four layouts at the release bars in
the modes ``func``, ``shift`` and ``capture``, ran the own checks on
each, and wrote and checked the hand-off views of all four. The command's
verdicts and time are in run handoff-04; the other layouts' records are runs
signoff-final-03, signoff-final_eco-02 and signoff-fast-02. Commit a6f26d9
builds from the same inputs as commit ee6a9a4 (later commits touched
documents and run records only). A first run of the command, from ee6a9a4,
gave the same four verdicts and the same four DEFs, but the machine was shut
down while it wrote the hand-off views, so it has no time and no hand-off
check; the command was run again whole.

The base revision's layout came out as at release 1.1 (DEF sha256
5f575e06, as in run handoff-03), although the SDC files now read the core
period and the crossing bound from the speed grade's file and the sign-off
modes moved out of the common settings: at 7.518 ns the constraints time
the same paths with the same numbers, and the flow gave the same layout.

.. code-block:: text

   SIGNOFF PASS ondes_rsd-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: bench_cycles_per_codeword=16 bench_latency_cycles=40 bench_recovery_cycles=2275
            synth_cells=43908 cell_area_um2=9.5317e+05 wire_length_um=3.8058e+06
            power_mw=67.96 period_ns=7.518 setup_slack_ns=0.39238 hold_slack_ns=0.026894
            max_delays_ns=7.5

In this run the lock check had nothing to compare, since the clean checkout
stood in a folder without the locked copy beside it, and sign-off reports
that as not applicable. The locked copy was put beside that folder after the
base revision's run, and the three later layouts' runs compared the lock and
passed it, as did ``signoff lock`` in the working checkout.

The own checks pass: floorplan (placed 42.3% against 41.5 +/- 2), scan
shift, four-state, utilization 44.71%, and the clock report. Mutants 29 of
30 and 18 of 20, coverage 99.6% of lines and 99.8% of branches, as before.

The last global route before detailed routing ended with 3 gcell edges one
track over (``flow/grt_post.tcl``, GRT-9010 in the global route's log).
The earlier records gave 4 for this layout, which was the count of the
router's first route of the stage, not of the last one. Not run here: the
kit's extra DRC rules, which a release of this size leaves out.
