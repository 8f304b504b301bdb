handoff-07: the release run of release 1.2, one make signoff, all four layouts PASS
==================================================================================

One ``make signoff`` from a clean checkout of commit 12c0f84, with an empty
build folder, as one command, on a machine of the same kind as that of run
handoff-06 but a new one (a new build folder too), held to 14 of its 15
cores at its pinned 8 threads, with nothing else running. Commit 12c0f84
builds what commit 9ea4c7c built: the commits after 9ea4c7c change only the
README and the tool notes, and 9ea4c7c itself changed the fast revision's
recorded rows of ``runs/signoff.csv``, the run records and the documents, against commit
8527437 of run handoff-06. Its closing lines:

.. code-block:: text

   compare_pins: final_eco and fast: PASS
   base      SIGNOFF PASS ondes_rsd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   final     SIGNOFF PASS ondes_rsd-final: 31 passed; not applicable: rebuilt, levels, faults
   final_eco SIGNOFF PASS ondes_rsd-final_eco: 31 passed; not applicable: rebuilt, levels, faults
   fast      SIGNOFF PASS ondes_rsd-fast: 31 passed; not applicable: rebuilt, levels, faults
   make signoff: 82 minutes, PASS

The command exited 0 after 4,962 s (01:55:41 to 03:18:23 UTC). Each
layout's record is its own run: signoff-base-08, signoff-final-05,
signoff-final_eco-04 and signoff-fast-06. All four layouts came out to the
DEFs of the runs before (sha256):

.. list-table::
   :header-rows: 1

   * - layout
     - routed DEF
     - as in
   * - base
     - ``5f575e06``
     - handoff-03, handoff-06
   * - final 1.0
     - ``0a6ea659``
     - handoff-03, handoff-06
   * - final 1.1
     - ``8858ffcf``
     - handoff-03, handoff-06
   * - fast
     - ``6873857e``
     - handoff-06, grt-fast-05, signoff-fast-05

So the four layouts rebuild to the same DEFs on a second machine. The
lock check compared the locked copy in all four sign-offs, and the fast
revision's record check passed against the rows of run signoff-fast-05
(20 of 20 items).

The hand-off views of all four were written and checked (``make
handoff-all`` and ``make handoff-check`` inside the command):

.. code-block:: text

   revision   mode     corner  setup, views  setup, reference    diff (ps)  hold, views  hold, reference     diff (ps)
   fast       func     slow    +0.4155       +0.4155 (sign-off)  +0.0       +0.3563      +0.3563 (sign-off)  +0.0
   fast       func     fast    +1.2202       +1.2202 (sign-off)  +0.0       +0.1244      +0.1244 (sign-off)  +0.0
   fast       shift    slow    +5.4053       +5.4053 (sign-off)  +0.0       +0.3563      +0.3563 (sign-off)  +0.0
   fast       shift    fast    +6.1869       +6.1869 (sign-off)  +0.0       +0.1244      +0.1244 (sign-off)  +0.0
   fast       capture  slow    +5.4053       +5.4053 (sign-off)  +0.0       +0.2300      +0.2300 (sign-off)  +0.0
   fast       capture  fast    +6.1868       +6.1868 (sign-off)  +0.0       +0.0605      +0.0605 (sign-off)  +0.0

   Slack (ns) through sample ports: project's SDC with at_mean_arrival, and the delivered SDC alone: 672 of 672 the same
   handoff_report: PASS
   compare_pins: base and final: PASS
   compare_pins: base and final_eco: PASS
   compare_pins: final_eco and fast: PASS

- The views of all four layouts, read alone in fresh timing sessions, gave
  sign-off's worst setup and hold slack to 0.0 ps in all three modes at both
  corners (the fast rows above; base, final and final 1.1 likewise). Each
  corner's timing model is written in a session that loads that corner's
  libraries alone, so the fast model carries the fast corner's delays.
- 672 of 672 sample-port slacks were the same under the delivered SDC and
  the project's.
- The pin order of all four is identical (625 pins), the abstracts have the
  same outline (1,582.08 x 1,976.94 µm), 627 pins and 661 shapes, and the
  fast revision's abstract matches final 1.1's, supply straps included.

This is the release run of release 1.2: every layout that the README lists
is rebuilt, signed off at the release bars (``signoff run --release``) in
the modes ``func``, ``shift`` and ``capture``, and given its own checks and
its views by the one command, which passed.

Not checked here: the kit's extra DRC rules, which the release bars leave
out; they ran on the same DEFs of final 1.1 (run signoff-final_eco-01's
addendum) and of the fast revision (run signoff-fast-05), with no marker.
The base revision's last global route still ends with 3 gcell edges one
track over (run signoff-base-08), as released.
