signoff-base-11: the repaired base revision, whole sign-off
===========================================================

The base revision after the repair of slot control, the track front end and
the bridge (commits 011662b and 7e6eedd), laid out anew from synthesis with
the same floorplan scripts, at 4 threads (``make gds VARIANT=base
THREADS=4``, 4 minutes 18 seconds). The global route ended with 1 gcell edge
one track over its adjusted capacity (GRT-9010, free tracks left; the last
layout had 3), and detailed routing left no marker. The routed DEF is sha256
``9c3c6218``.

The main figures moved, so they were written to ``runs/signoff.csv`` first by
a run of the checks that give them, with ``--record`` (6 minutes), and the
whole sign-off at the release bars followed, at commit 49efffd:

::

   signoff run signoff/ondes_rsd.toml --record --only bench,size,placement,routing,slack,power,constrained,exceptions,goals,record --out build/signoff/record-base
   make signoff-revision VARIANT=base SIGNOFF_JOBS=8

It took 16 minutes on 8 cores and exited 0:

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 391 s
   PASS  bench        16 of 16 items passed, 610 s
   PASS  coverage     3 of 3 items passed, 621 s
   PASS  slack        57 of 57 items passed, 628 s
   PASS  ir           2 of 2 items passed, 858 s
   PASS  mutants      2 of 2 items passed, 915 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ondes_rsd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks (floorplan at placement 42.9%, scan shift through 8 chains,
four-state after reset, utilization, clocks) and the targets passed in the
same command.

.. list-table::
   :header-rows: 1

   * - figure
     - before the repair (signoff-base-10)
     - this run
   * - setup, worst in func at the slow corner
     - +0.392 ns
     - +0.355 ns
   * - hold, worst in capture at the fast corner
     - +0.027 ns
     - +0.070 ns
   * - logic cells, synthesized cells
     - 42,185, 43,908
     - 43,031, 44,712
   * - utilization (cells over the core less the banks)
     - 44.71%
     - 45.49%
   * - power on the workload, static drop
     - 67.81 mW, 0.23%
     - 68.28 mW, 0.21%
   * - ``clk`` latency and skew, port registers from the mean
     - 2.166 ns, 0.242 ns, 0.114 ns
     - 1.963 ns, 0.178 ns, 0.088 ns
   * - wire length
     - 3.81 m
     - 3.90 m
   * - coverage, lines and branches
     - 99.6%, 99.8%
     - 99.6%, 99.8%
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 27 of 30, 17 of 20

Mutants
-------

The draw follows the RTL, so it changed with the repair. The survivors are
0 (``rollover`` of track 15 stuck at 0), 4 (a bit of the syndrome unit's
erasure class, as before), 26 (``fresh_jump`` of track 13 stuck at 1), 92
and 108 (slot control's hand-over entry write and ``rd_en``'s reset, proved
equivalent before) and 106 (``~flush_tracks`` inverted in ``head_moves``).
The repair cases dropped the start flag of track 11 alone and ran no data set
of 256 codewords or more, which is why 0 and 106 survived. Commit 5582bf3
adds the two tests (every track misses one start flag once; a data set of
300 codewords): on copies with each mutant written in by hand, survivor 0
fails ``missed_start`` and survivor 106 fails ``long_data_set``, and both
pass on the repaired RTL. The mutant check of the next whole sign-off is the
one that counts. Survivor 26 passed every run: it can only mark a track
without a base absent in slots queued before its start, and such a track has
no queued slot in which it counts as present. That is an argument, not a
proof, and 26 stays listed as a survivor.
