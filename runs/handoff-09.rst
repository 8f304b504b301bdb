handoff-09: the release run of release 1.4, one make signoff, all seven layouts PASS
===================================================================================

One ``make signoff`` from a clean checkout of commit 3fbc784, the commit that
the README names as release 1.4, with an empty build folder, as one
command, held to 14 of the machine's 15 cores at its pinned 8 threads, with
nothing else running but document edits. It built and signed off the six
layouts of release 1.3 and then ``compact``, after its record run
(signoff-compact-01) had written its rows of ``runs/signoff.csv`` in that
commit. Its closing lines:

.. code-block:: text

   compare_pins: final_eco and compact: PASS
   base        SIGNOFF PASS ondes_rsd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   final       SIGNOFF PASS ondes_rsd-final: 31 passed; not applicable: rebuilt, levels, faults
   final_eco   SIGNOFF PASS ondes_rsd-final_eco: 31 passed; not applicable: rebuilt, levels, faults
   fast        SIGNOFF PASS ondes_rsd-fast: 31 passed; not applicable: rebuilt, levels, faults
   final_spare SIGNOFF PASS ondes_rsd-final_spare: 31 passed; not applicable: rebuilt, levels, faults
   final_metal SIGNOFF PASS ondes_rsd-final_metal: 31 passed; not applicable: rebuilt, levels, faults
   compact     SIGNOFF PASS ondes_rsd-compact: 31 passed; not applicable: rebuilt, levels, faults
   make signoff: 146 minutes, PASS

The command exited 0 after 8,770 s (18:06:25 to 20:32:35 UTC). Each layout's
record is its own run: signoff-base-10, signoff-final-07,
signoff-final_eco-06, signoff-fast-08, signoff-final_spare-03,
signoff-final_metal-03 and signoff-compact-02. Every layout came out to the
DEF of the runs before (sha256):

.. list-table::
   :header-rows: 1

   * - layout
     - routed DEF
     - as in
   * - base
     - ``5f575e06``
     - handoff-08
   * - final 1.0
     - ``0a6ea659``
     - handoff-08
   * - final 1.1
     - ``8858ffcf``
     - handoff-08
   * - fast
     - ``6873857e``
     - handoff-08
   * - ``final_spare``
     - ``97d44740``
     - handoff-08
   * - ``final_metal``
     - ``72cd87eb``
     - handoff-08
   * - ``compact``
     - ``026718fb``
     - signoff-compact-01

``compact`` passed at the release bars in the modes ``func``, ``shift`` and
``capture`` at 7.518 ns, with its frozen ports and pin order, its goals (the
die of 2,647,979 µm² against 2,650,000) and its record (20 of 20 items
within 2% of signoff-compact-01). A release run of over 10,000 cells leaves
the kit's extra DRC rules out; ``compact`` passed them in its record run.
The own checks passed on every layout, among them ``make check-capture`` on
``compact`` (19.0 µm) and its utilization of 60.07%.

The hand-off views of all seven were written and checked:

.. code-block:: text

   revision     mode     corner  setup, views  setup, reference    diff (ps)  hold, views  hold, reference     diff (ps)
   compact      func     slow    +0.1818       +0.1818 (sign-off)  +0.0       +0.3714      +0.3714 (sign-off)  +0.0
   compact      capture  fast    +7.0410       +7.0410 (sign-off)  +0.0       +0.0520      +0.0520 (sign-off)  +0.0

   Slack (ns) through sample ports: project's SDC with at_mean_arrival, and the delivered SDC alone: 1176 of 1176 the same
   handoff_report: PASS
   compare_pins: final_eco and compact: PASS

``compact``'s pins were compared with final 1.1's by edge, index and layer
alone, since its outline and positions are its own; the other layouts' pins
are identical to their references as before.

Not run in this command: the mutant proofs (``make mutants-tb``), which ran
on ``compact``'s RTL after signoff-compact-01, and CI, which passed from a
fresh clone of commit 70bc567.
