signoff-base-04: the base revision re-closed on the RTL with the slot fixes, SIGNOFF PASS
========================================================================================

The RTL changed after signoff-base-03 for design-review findings D5, D6 and D7
(slot control, with the tests that failed before each fix), so the base
revision was rebuilt. This is the first half of one ``make signoff`` from a
clean checkout of commit 50c1c56 with an empty build folder: synthesis, the
flow to GDS in the fixed outline, the whole sign-off at the release bars, the
own checks and the targets table. The final revision followed in the same
command (run signoff-final-01).

``signoff run signoff/ondes_rsd.toml --release -j 8 --out build/signoff/base``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  coverage     3 of 3 items passed, 609 s
   PASS  lvs          10 of 10 items passed, 742 s
   PASS  mutants      2 of 2 items passed, 890 s
   PASS  drc          3 of 3 items passed, 970 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ondes_rsd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those recorded by run record-base-02 on the same layout
(the DEF of the clean build and of the working build have the same SHA-256),
which the record check confirms. The kit's extra DRC rules, which a release
of this size leaves out, were run on that layout separately (see below).

=====================================  ================  ================
Figure                                 signoff-base-03   signoff-base-04
=====================================  ================  ================
synthesized cells (logic cells)        42,616 (40,677)   43,908 (42,185)
standard-cell area (µm²)               929,343           953,144
utilization (%)                        43.6              44.7
setup, func slow (ns)                  +0.463            +0.392
hold, func fast (ns)                   +0.114            +0.101
setup, shift slow (ns)                 +5.869            +5.804
clock skew / latency, clk (ns)         0.225 / 2.078     0.242 / 2.166
port registers from mean arrival (ns)  not in the record 0.080
static drop, worst rail (%)            0.20              0.23
workload power (mW)                    66.2              67.96
coverage, lines / branches (%)         99.6 / 99.7       99.6 / 99.8
mutants caught, all / control          27 of 30 / 18     29 of 30 / 18
=====================================  ================  ================

The worst setup path is now inside the syndrome unit
(``u_syndrome.pass1_sym[115]`` to ``u_syndrome.synd[52]``), and the worst hold
path at the fast corner runs from one track's hold register into the scan
input of its neighbour's pointer (+0.101 ns). The three surviving mutants
(the class bit of ``rsd_syndrome`` and the forced hand-over write and unreset
read enable of ``rsd_slot``) are answered by proofs (verification plan,
section Surviving mutants).

Own checks on the same database, from the same command:

.. code-block:: text

   SCAN PASS        8 chains, 7 of 1,059 to 1,060 flops and 1 of 93, 0 bits wrong
   FOURSTATE PASS   0 unknown or non-zero control outputs, 21 words
   utilization: PASS   44.71% (target 44 +/- 2)
   clock report: PASS  bank clocks 0.206 ns or more ahead of their capture flops

Global route ended with 4 gcell edges one track over (flow log), of which its
last congestion report shows the horizontal edge beside the TopMetal1 strap
pair at x 1,350 µm in the east strip (capacity 19, usage 20) and edges at
capacity at the corner above the top bank of column A (x 266 µm, y 1,361 to
1,375 µm). Detailed routing left no marker and the routing check passes. The
cause, the strap pairs' rail stacks where the wiring turns, is given in run
grt-base-10.

Not run in this command: the kit's extra DRC rules (see the release note
above). They were run as ``signoff run signoff/ondes_rsd.toml --only drc`` on
the same layout in the working build (same DEF, sha256 ``8a2f6741``), and
passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2445 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)
           note: density was not checked

Density is left out by the sign-off's deck in both kinds of run.
