signoff-final-01: the final revision in the base outline, SIGNOFF PASS
=====================================================================

The final revision is the base RTL with the ranking patch of ``eco/`` applied
to a copy (``make final-rtl``), laid out anew by the base flow in the fixed
outline. This is the second half of the ``make signoff`` of run
signoff-base-04, from a clean checkout of commit 50c1c56. Its configuration,
``signoff/ondes_rsd_final.toml``, has the same locked limits, the final
design description and a ``[frozen]`` table whose start is the base
revision's routed DEF from the same command, keeping ports, pins, pin order
and outline.

``signoff run signoff/ondes_rsd_final.toml --release -j 8 --out build/signoff/final``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS ondes_rsd-final: 31 passed; not applicable: rebuilt, levels, faults

The frozen check found 0 changes in each of ports, pins, pin order and
outline. A first whole run of this configuration on the RTL of 2a215f8
(working build, not recorded) had failed only power and drop, because both
revisions shared one workload name although the final revision's bench runs
carry ``+revision=final``, and record, because the final revision had no
recorded figures yet. Each revision now names its own workload run, and run
record-final-01 recorded the figures.

Final against base
------------------

=========================================  ==========================  ==========================
Figure                                     signoff-base-04             signoff-final-01
=========================================  ==========================  ==========================
logic cells (registers)                    42,185 (7,512)              43,110 (7,658)
standard-cell area (µm²)                   953,144                     978,305
utilization (%)                            44.7                        45.9 (ceiling 48 + 2)
ranking logic, of the base logic (%)       none                        1.95 (planned about 8)
wire length (mm), vias                     3,806, 400,127              3,891, 412,741
setup, func slow (ns)                      +0.392                      +0.336
setup, func typical / fast (ns)            +1.983 / +2.151             +1.938 / +2.126
setup, shift slow / typical / fast (ns)    +5.804 / +6.497 / +6.887    +5.928 / +6.582 / +6.921
hold, func slow / typical / fast (ns)      +0.330 / +0.212 / +0.101    +0.348 / +0.220 / +0.119
hold, shift fast (ns)                      +0.101                      +0.119
clock latency / skew, clk slow (ns)        2.166 / 0.242               2.181 / 0.247
port registers from the mean arrival (ns)  0.080                       0.113
clock slew, typical (ps)                   64                          61
static drop, worst rail (%)                0.23 (VSS)                  0.18 (VSS)
workload power (mW), of it clock           67.96, 14.0                 67.90, 13.6
=========================================  ==========================  ==========================

Worst paths. Setup at the slow corner is inside the syndrome unit in both
revisions (final: ``u_syndrome.pass1_sym[22]`` to ``u_syndrome.synd[45]``,
base: ``pass1_sym[115]`` to ``synd[52]``); the ranking logic in
``rsd_eraloc`` is not among the worst paths. Setup at the typical and fast
corners is the fabric reset ``hresetn`` into the bridge. Hold at the fast
corner is a bank write-data path in the final revision
(``gen_bank[2].u_bank_write.wr_word[1]`` to the bank's ``A_DIN[1]``) and a
track hold register into its neighbour's scan input in the base.

The ranking adds 925 logic cells and 25,161 µm² of standard-cell area, so the
final revision sits 2.2 points under the 48% that the hand-off sheet expected
for it. Power is the same within 0.1%, because the workload never ranks.

.. image:: signoff-final-01.png

Own checks on the same database, from the same command:

.. code-block:: text

   SCAN PASS        8 chains, 7 of 1,080 to 1,081 flops and 1 of 93, 0 bits wrong
   FOURSTATE PASS   0 unknown or non-zero control outputs, 21 words (final RTL)
   utilization: PASS   45.89% (target 48, at most 50)
   clock report: PASS  bank clocks 0.215 ns or more ahead of their capture flops
   ranking share: PASS 1.95% of the base logic (planned about 8%)

Global route ended with one gcell edge one track over (cause in run
grt-base-10); detailed routing left no marker.

Not run in this command: the kit's extra DRC rules, which a release of this
size leaves out. They were run as ``signoff run signoff/ondes_rsd_final.toml
--only drc`` on the same layout in the working build (same DEF, sha256
``0a6ea659``), and passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2436 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)
           note: density was not checked
