handoff-11: the release run of release 1.5, one make signoff, all four layouts PASS
===================================================================================

One ``make signoff`` from a clean checkout of commit 53e3d73, with an empty
build folder, as one command, held to 14 of the machine's 15 cores at its
pinned 8 threads, with nothing else running but document edits. It built
the four layouts of release 1.5 from their RTL, signed each off at the
release bars, ran the own checks and the targets on each, and wrote and
checked the hand-off views. It ran from 11:42:02 to 13:21:30 UTC and exited
0. Its closing lines:

.. code-block:: text

   compare_pins: base and final: PASS
   compare_pins: final and fast: PASS
   compare_pins: final and compact: PASS
   base        SIGNOFF PASS ondes_rsd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   final       SIGNOFF PASS ondes_rsd-final: 31 passed; not applicable: rebuilt, levels, faults
   fast        SIGNOFF PASS ondes_rsd-fast: 31 passed; not applicable: rebuilt, levels, faults
   compact     SIGNOFF PASS ondes_rsd-compact: 31 passed; not applicable: rebuilt, levels, faults
   make signoff: 99 minutes, PASS

Each layout's record is its own run: signoff-base-12, signoff-final-09,
signoff-fast-09 and signoff-compact-03. Every layout came out to the DEF of
runs record-repaired-01 and handoff-10 (sha256 base ``f02e9847``, final
``abe61bdd``, fast ``1f74f117``, compact ``c1f7ab56``), and every figure of
the four reports equals handoff-10's except the simulation times and
``compact``'s control mutants: 19 of 20 here, 18 of 20 in handoff-10 on the
same RTL and netlist (its mutant 110, ``rd_en`` never reset, was caught
here). The own checks passed on each layout, the final revision's floorplan
check at 43.9% against 44.5% +/- 2. The hand-off views gave the sign-off
slack in every mode at both corners to 0.0 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
     - fast
     - compact
   * - setup, hold (ns)
     - +0.161, +0.060
     - +0.294, +0.068
     - +0.291, +0.050
     - +0.172, +0.064
   * - ``clk`` latency, skew, port registers (ns)
     - 2.275, 0.193, 0.092
     - 1.861, 0.225, 0.098
     - 2.021, 0.226, 0.098
     - 1.868, 0.231, 0.149
   * - static drop, power
     - 0.21%, 68.14 mW
     - 0.23%, 69.26 mW
     - 0.28%, 76.30 mW
     - 0.23%, 68.58 mW
   * - utilization (own check)
     - 45.63%
     - 47.08%
     - 48.16%
     - 60.51%
   * - coverage, lines and branches
     - 99.6%, 99.8%
     - 99.6%, 99.8%
     - 99.6%, 99.8%
     - 99.6%, 99.8%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - DRC (590 rules), LVS
     - clean
     - clean
     - clean
     - clean
