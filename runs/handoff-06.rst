handoff-06: the make signoff of the fast revision with final 1.1's supply pins, failed at the record
====================================================================================================

One ``make signoff`` from a clean checkout of commit 8527437, with an empty
build folder, as one command, held to 9 of the machine's 15 cores at its
pinned 8 threads. That commit carries the wide-strip flow of the fast
revision (bank columns 86.4 µm east, the blockage beside the top bank's
corner, the setup repair after the ECO; run grt-fast-04) and the supply-pin
step that gives its TopMetal1 straps final 1.1's ends (run grt-fast-05), but
still the fast revision's recorded figures of the layout of run
signoff-fast-02. Its closing lines:

.. code-block:: text

   compare_pins: final_eco and fast: PASS
   base      SIGNOFF PASS ondes_rsd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   final     SIGNOFF PASS ondes_rsd-final: 31 passed; not applicable: rebuilt, levels, faults
   final_eco SIGNOFF PASS ondes_rsd-final_eco: 31 passed; not applicable: rebuilt, levels, faults
   fast      SIGNOFF FAIL ondes_rsd-fast (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   make signoff: 137 minutes, FAIL

The fast revision's sign-off failed one item of the record check:

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail setup_slack_ns: 0.41546, recorded as 0.090983 (within 0.133)

The rows of ``runs/signoff.csv`` were those of the fast layout before (run
signoff-fast-02). The new layout's setup slack is 0.325 ns better, past the
record's tolerance, so the release run fails until a run of its own writes
the new layout's figures (``--record``, run signoff-fast-05). This order,
the record first and then the release, is the one of runs signoff-fast-03
and handoff-05; this command ran first instead, and is to be repeated once the new
rows are committed. All of the fast revision's other 30 checks passed at the release
bars, among them frozen (ports, pins, pin order, outline against final
1.1's DEF 8858ffcf), slack, drc and lvs:

.. code-block:: text

   figures: bench_cycles_per_codeword=16 bench_latency_cycles=41 bench_recovery_cycles=2259
            synth_cells=45194 cell_area_um2=1.0025e+06 wire_length_um=3.8449e+06
            power_mw=76.663 period_ns=6.667 setup_slack_ns=0.41546 hold_slack_ns=0.060538
            max_delays_ns=6.667 die_aspect=1.2496

Base, final 1.0 and final 1.1 came out to the DEFs of run handoff-03
(sha256 ``5f575e06``, ``0a6ea659``, ``8858ffcf``) and passed their whole
sign-off at the release bars and their own checks, with the lock check
comparing the locked copy in all four. The fast revision came out to DEF
``6873857e`` and global-routed DEF ``2184e806``, those of build d12 (run
grt-fast-05), and its own checks passed (utilization, clock report, ranking
share among them).

The hand-off views of all four were written and checked:

- The views read alone in fresh sessions gave sign-off's slack to 0.0 ps in
  all three modes at both corners. Fast: setup +0.4155 ns in func at the
  slow corner, hold +0.0605 ns in capture at the fast one. Each corner's
  timing model is written in a session that loads that corner alone.
- 672 of 672 sample-port slacks were the same under the delivered SDC and
  the project's.
- The pins passed: the pin order of all four is identical (625 pins), final
  and final 1.1 match the base layout's abstract, and the fast revision's
  abstract matches final 1.1's, supply straps included (``compare_pins:
  final_eco and fast: PASS``), where run handoff-05 had failed.

Not checked here: the kit's extra DRC rules, which the release bars leave
out (run signoff-fast-05 runs them on this layout). The command's FAIL is
its verdict; no release is claimed from this run.

Later: the command was repeated from commit 12c0f84, with the new rows, as
run handoff-07, and passed (all four SIGNOFF PASS at the same DEFs).
