handoff-08: the release run of release 1.3, one make signoff, all six layouts PASS
==================================================================================

One ``make signoff`` from a clean checkout of commit bb4e551, with an empty
build folder, as one command, held to 14 of the machine's 15 cores at its
pinned 8 threads, with nothing else running. It built and signed off the
four layouts of release 1.2 and then the two new ones, ``final_spare`` and
``final_metal``, after their record runs (signoff-final_spare-01 and
signoff-final_metal-01) had written their rows of ``runs/signoff.csv`` in
that commit. Its closing lines:

.. code-block:: text

   compare_pins: final_eco and final_spare: PASS
   compare_pins: final_eco and final_metal: PASS
   base        SIGNOFF PASS ondes_rsd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   final       SIGNOFF PASS ondes_rsd-final: 31 passed; not applicable: rebuilt, levels, faults
   final_eco   SIGNOFF PASS ondes_rsd-final_eco: 31 passed; not applicable: rebuilt, levels, faults
   fast        SIGNOFF PASS ondes_rsd-fast: 31 passed; not applicable: rebuilt, levels, faults
   final_spare SIGNOFF PASS ondes_rsd-final_spare: 31 passed; not applicable: rebuilt, levels, faults
   final_metal SIGNOFF PASS ondes_rsd-final_metal: 31 passed; not applicable: rebuilt, levels, faults
   make signoff: 121 minutes, PASS

The command exited 0 after 7,264 s (05:25:32 to 07:26:36 UTC). Each
layout's record is its own run: signoff-base-09, signoff-final-06,
signoff-final_eco-05, signoff-fast-07, signoff-final_spare-02 and
signoff-final_metal-02. Every layout came out to the DEF of the runs before
(sha256):

.. list-table::
   :header-rows: 1

   * - layout
     - routed DEF
     - as in
   * - base
     - ``5f575e06``
     - handoff-03, handoff-06, handoff-07
   * - final 1.0
     - ``0a6ea659``
     - handoff-03, handoff-06, handoff-07
   * - final 1.1
     - ``8858ffcf``
     - handoff-03, handoff-06, handoff-07
   * - fast
     - ``6873857e``
     - signoff-fast-05, handoff-07
   * - ``final_spare``
     - ``97d44740``
     - signoff-final_spare-01
   * - ``final_metal``
     - ``72cd87eb``
     - signoff-final_metal-01

The record checks of ``final_spare`` and ``final_metal`` passed against the
rows of their record runs (20 of 20 items each), and the lock check compared
the locked limits in all six. The own checks passed on all six, among them
``make metal-eco-test`` on ``final_metal`` (seven bad change lists, each
stopped before a change) and utilization 46.56% on both new layouts.

The hand-off views of all six were written and checked (``make
handoff-all`` and ``make handoff-check`` inside the command):

.. code-block:: text

   revision     mode     corner  setup, views  setup, reference    diff (ps)  hold, views  hold, reference     diff (ps)
   final_spare  func     slow    +0.3372       +0.3372 (sign-off)  +0.0       +0.3267      +0.3267 (sign-off)  +0.0
   final_spare  capture  fast    +6.9209       +6.9209 (sign-off)  +0.0       +0.0615      +0.0615 (sign-off)  +0.0
   final_metal  func     slow    +0.3372       +0.3372 (sign-off)  +0.0       +0.3267      +0.3267 (sign-off)  +0.0
   final_metal  shift    slow    +5.9269       +5.9269 (sign-off)  +0.0       +0.3267      +0.3267 (sign-off)  +0.0
   final_metal  capture  fast    +6.9204       +6.9204 (sign-off)  +0.0       +0.0615      +0.0615 (sign-off)  +0.0

   Slack (ns) through sample ports: project's SDC with at_mean_arrival, and the delivered SDC alone: 1008 of 1008 the same
   handoff_report: PASS
   compare_pins: base and final: PASS
   compare_pins: base and final_eco: PASS
   compare_pins: final_eco and fast: PASS
   compare_pins: final_eco and final_spare: PASS
   compare_pins: final_eco and final_metal: PASS

- The views of all six layouts, read alone in fresh timing sessions, gave
  sign-off's worst setup and hold slack to 0.0 ps in all three modes at both
  corners (a few rows above).
- 1,008 of 1,008 sample-port slacks were the same under the delivered SDC
  and the project's.
- The pin order of all six is identical (625 pins), and the abstracts of
  ``final_spare`` and ``final_metal`` match final 1.1's: the same outline
  (1,582.08 x 1,976.94 µm), 627 pins and 661 shapes, supply straps
  included.

This is the release run of release 1.3: every layout that the README lists
is rebuilt, signed off at the release bars (``signoff run --release``) in
the modes ``func``, ``shift`` and ``capture``, and given its own checks and
its views by the one command, which passed. The commits after bb4e551 change
documents, run records, a report target (``make spare-reach``), the tool
notes, and the own utilization check of the two new layouts, which was
tightened afterwards from 50% to the 48% that release 1.3 asks and run
again on the same DEFs (46.56%, PASS).

Not checked here: the kit's extra DRC rules, which the release bars leave
out; they ran on the same DEFs of ``final_spare`` and ``final_metal`` in
their record runs, and of final 1.1 and the fast revision before, with no
marker. The base revision's last global route still ends with 3 gcell edges
one track over (run signoff-base-09), as released.
