handoff-10: first release run of release 1.5, FAIL on the final revision's floorplan check
==========================================================================================

One ``make signoff`` from a clean checkout of commit fa8194d, with an empty
build folder, held to 14 of the machine's 15 cores at its pinned 8 threads.
It built the four layouts of release 1.5 from their RTL, signed each off at
the release bars, ran the own checks and the targets on each, and wrote and
checked the hand-off views. It took 83 minutes and exited 2. Its closing
lines:

.. code-block:: text

   compare_pins: base and final: PASS
   compare_pins: final and fast: PASS
   compare_pins: final and compact: PASS
   base        SIGNOFF PASS ondes_rsd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   final       SIGNOFF PASS ondes_rsd-final: 31 passed; not applicable: rebuilt, levels, faults
   fast        SIGNOFF PASS ondes_rsd-fast: 31 passed; not applicable: rebuilt, levels, faults
   compact     SIGNOFF PASS ondes_rsd-compact: 31 passed; not applicable: rebuilt, levels, faults
   make signoff: 83 minutes, FAIL

All four layouts came out to the DEFs of run record-repaired-01 (base
``f02e9847``, final ``abe61bdd``, fast ``1f74f117``, compact ``c1f7ab56``),
and the hand-off views gave the sign-off slack in every mode at both corners
to 0.0 ps. The one failure was an own check of the final revision:

.. code-block:: text

   utilization 43.9% (placed standard cells 935058 um2, core 3052398 um2, banks 920329 um2), target 41.5% +/- 2
   FAIL utilization: 43.9% is outside 41.5% +/- 2
   own checks failed: check-floorplan

The placement check held the final revision to the base revision's
placement target. The final revision is held to 48% at most with its spares,
as the fast revision is, and it ended at 47.08%. Commit 53e3d73 gives it the
fast revision's placement target (44.5% +/- 2), on which the same placement
passes, and the release run was made again from that commit (handoff-11).

The mutant draws of this run left 4 and 26 (base) or 26 (final, fast,
compact) over all modules, and the two statements of slot control that
``make -f tools/sim.mk mutants-proved`` proves equivalent (92 and 108 in
base, 92 and 110 in the others). The other figures are those of handoff-11.
