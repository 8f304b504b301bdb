handoff-12: the release run of release 1.6, one make signoff, all four layouts PASS
===================================================================================

One ``make signoff`` from a clean clone of commit 9a9865f, with an empty
build folder, as one command, held to 14 of the machine's 15 cores at its
pinned 8 threads, with nothing else running but document edits. It built
the four layouts of release 1.6 from their RTL, signed each off at the
release bars, ran the own checks and the targets on each, and wrote and
checked the hand-off views. It ran from 21:27:00 UTC on 2026-12-23 to
01:12:36 UTC on 2026-12-24 and exited 0. It took 225 minutes against the 99
of handoff-11: on this machine each layout's sign-off took 30 to 45
minutes, against about 20 in the runs of record-repaired-02. Its closing
lines:

.. code-block:: text

   compare_pins: base and final: PASS
   compare_pins: final and fast: PASS
   compare_pins: final and compact: PASS
   base        SIGNOFF PASS ondes_rsd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   final       SIGNOFF PASS ondes_rsd-final: 31 passed; not applicable: rebuilt, levels, faults
   fast        SIGNOFF PASS ondes_rsd-fast: 31 passed; not applicable: rebuilt, levels, faults
   compact     SIGNOFF PASS ondes_rsd-compact: 31 passed; not applicable: rebuilt, levels, faults
   make signoff: 225 minutes, PASS

Each layout's record is its own run: signoff-base-14, signoff-final-11,
signoff-fast-11 and signoff-compact-05. The ``lock`` check passed in each,
against the locked limits beside the checkout. Every layout came out to the
DEF of run record-repaired-02 (sha256 base ``1b540546``, final ``72a8623a``,
fast ``75360a4e``, compact ``05b4bbd2``), and every figure below equals
that run's except the control mutants: 19 of 20 here in every layout, 18
of 20 in record-repaired-02, whose bench did not yet have case
``flush_after_jump`` (commit e6f5278), so its survivor 102 is caught here.
The own checks passed on each layout, the final revision's floorplan check
at 44.1% against 44.5% +/- 2. The hand-off views gave the sign-off slack
in every mode at both corners to within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
     - fast
     - compact
   * - setup, hold (ns)
     - +0.118, +0.062
     - +0.155, +0.037
     - +0.278, +0.091
     - +0.343, +0.092
   * - ``clk`` latency, skew, port registers (ns)
     - 2.225, 0.236, 0.091
     - 2.077, 0.268, 0.118
     - 2.074, 0.244, 0.085
     - 1.851, 0.242, 0.096
   * - static drop, power
     - 0.22%, 67.72 mW
     - 0.26%, 67.50 mW
     - 0.21%, 75.97 mW
     - 0.22%, 66.56 mW
   * - utilization (own check)
     - 45.92%
     - 47.37%
     - 47.52%
     - 60.11%
   * - logic cells, wire length
     - 43,091, 3.99 m
     - 43,910, 4.05 m
     - 44,463, 3.97 m
     - 43,910, 3.65 m
   * - coverage, lines and branches
     - 99.6%, 99.8%
     - 99.6%, 99.8%
     - 99.6%, 99.8%
     - 99.6%, 99.8%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - DRC (590 rules), LVS
     - clean
     - clean
     - clean
     - clean

The survivors are 4 in the base revision's whole draw (a bit of the
syndrome unit's erasure class), ``fresh_jump`` of track 13 stuck at 1 (24
in base, final and compact, 25 in fast), and 92 in every control draw
(``handover`` stuck at 1 in the entry write of slot control). The verification
plan, section Surviving mutants, gives their proofs and argument.

The run did not run ``make check-capture``: the capture flops of base and
final lie up to 200.9 µm and 191.6 µm from their read pins on these DEFs
(run record-repaired-02, design review U3), and fast and compact place them
at 19.0 µm (their flow's capture stage, in this run's log).
