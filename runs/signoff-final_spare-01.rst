signoff-final_spare-01: final 1.1's tapeout database with spare and decoupling cells, whole sign-off with the record
====================================================================================================================

The first layout of revision ``final_spare`` (specification, section Spare
and decoupling cells): final 1.1's routed database (DEF sha256 8858ffcf) with
48 spare clusters and decoupling cells added by ``flow/spare_cells.tcl``, in
the working build folder, from the stages of commit dd485d7 and the
configuration of commit d34f34e. Its DEF is sha256 97d44740. A release run
cannot write the record, so this run is the whole sign-off without the
release bars and with ``--record``, which wrote ``final_spare``'s rows of
``runs/signoff.csv``. Without the release bars the drc check runs the kit's
extra rules too.

::

   make gds VARIANT=final_spare THREADS=8
   make signoff-revision VARIANT=final_spare RTL_DIR=build/final_eco/rtl SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10

The stage, from its report and log:

.. code-block:: text

   grid 7 x 8, pitch 223.1 x 244.3 um, 20 points on banks, 8 channels
   clusters 48, fill cells removed 100699
   spare cells 864, area 11931.5 um2
   decap cells 79061, area 947049.7 um2
   fill cells 26286, area 70224.5 um2
   antenna violations 0
   max displacement           40.0 u
   [INFO DRT-0199]   Number of violations = 350.     (first pass over the new cells' shapes)
   [INFO DRT-0199]   Number of violations = 0.

The sign-off:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 193 s
           note: clock_tree: frozen.except allows 96 changes
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  constrained  26 of 26 items passed, 488 s
   PASS  lvs          10 of 10 items passed, 604 s
   PASS  ir           2 of 2 items passed, 642 s
   PASS  routing      6 of 6 items passed, 765 s
   PASS  drc          3 of 3 items passed, 1596 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_codeword=16 bench_latency_cycles=40 synth_cells=45146
            cell_area_um2=9.9267e+05 wire_length_um=3.9629e+06 power_mw=68.081
            period_ns=7.518 setup_slack_ns=0.33717 hold_slack_ns=0.061541
   SIGNOFF PASS ondes_rsd-final_spare: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found final 1.1's ports, pins, pin order, outline,
placement and clock tree kept, with only the 96 spare flops excepted (their
clock pins are on a tie-low). Equivalence proved all 7,658 registers and
135 outputs equal to final 1.1's synthesized netlist with the spares in
place, and the constrained check found no register clock pin without a
clock, so the tied spare flops need no entry. LVS compared 163,818
instances. The drc check ran the main deck's parts and the kit's extra decks;
none left a marker. The own checks in the same command passed: floorplan
(pins, scan, layers), scan shift on 8 chains of 93 to 1,081 flops,
four-state after reset, utilization 46.56% against the ceiling of 48%, the
clock report, and the ranking share of 1.98%.

Against final 1.1
-----------------

Final 1.1 is run signoff-final_eco-04, the same sign-off at the release bars
on DEF 8858ffcf. Slacks in ns.

.. list-table::
   :header-rows: 1

   * - figure
     - final 1.1
     - ``final_spare``
   * - setup, func, slow / typ / fast
     - +0.336 / +1.801 / +2.038
     - +0.337 / +1.801 / +2.038
   * - hold, func, slow / typ / fast
     - +0.327 / +0.208 / +0.119
     - +0.327 / +0.208 / +0.119
   * - setup, shift, slow / typ / fast
     - +5.928 / +6.582 / +6.921
     - +5.928 / +6.582 / +6.921
   * - hold, shift, slow / typ / fast
     - +0.327 / +0.208 / +0.119
     - +0.327 / +0.208 / +0.119
   * - setup, capture, slow / typ / fast
     - +5.928 / +6.582 / +6.921
     - +5.928 / +6.582 / +6.921
   * - hold and removal, capture, slow / typ / fast
     - +0.237 / +0.123 / +0.062
     - +0.237 / +0.123 / +0.062
   * - workload power (clock tree, leakage)
     - 68.01 mW (13.61, 0.014)
     - 68.08 mW (13.62, 0.072)
   * - static drop, VDD / VSS
     - 0.171% / 0.184%
     - 0.219% / 0.181%
   * - logic cells, spare cells, decoupling cells, fill cells
     - 43,339, none, none, 100,699
     - 43,339, 864 (672 spares and 192 ties), 79,061, 26,286
   * - placed cells without fill and decoupling
     - 57,591
     - 58,455
   * - standard-cell area, utilization
     - 980,741 µm², 46.00%
     - 992,673 µm², 46.56%
   * - decoupling and fill area
     - fill 1,029,206 µm²
     - decoupling 947,050 µm², fill 70,225 µm²
   * - wire length, vias
     - 3,953,805 µm, 417,812
     - 3,962,948 µm, 421,124
   * - nets rerouted against the start
     - 1,374 (the functional ECO of 1.1 against 1.0)
     - 434 (192 new tie nets, and the wires that the router moved away from the new cells' shapes)
   * - ``clk`` latency and skew, slow; port registers from the mean
     - 2.185 ns, 0.250 ns; 0.127 ns
     - 2.185 ns, 0.250 ns; 0.127 ns

Worst paths, unchanged from final 1.1: setup at the slow corner
``u_syndrome.pass1_sym[22]`` to ``u_syndrome.synd[45]`` (+0.337 ns), hold at
the fast corner in capture mode ``rst_n`` to ``u_core_reset.stage1`` removal
(+0.062 ns), and in func ``gen_bank[2].u_bank_write.wr_word[1]`` to the bank's
``A_DIN[1]`` (+0.119 ns).

The drop read on VDD rose from 0.171% to 0.219%, and its worst node moved
from (266, 272) to (245, 772) µm, in the west strip beside bank column A.
The decoupling cells draw 0.06 mW more leakage, which cannot account for it,
but their supply pins take the grid model from 327,849 to 735,381 branches on
VDD. We did not find which of the two moved the worst node; both rails stay
under a tenth of the specification's 3%.

In the picture (``runs/signoff-final_spare-01.png``) every spare cell is
marked: 36 clusters on the grid and 12 in the six bank channels that no grid
point reaches.

.. image:: signoff-final_spare-01.png
   :width: 450

Not checked here: the spares' function (their outputs are open, and gate
simulation and equivalence see no path through them), and the decoupling
cells' capacitance, which the kit does not give (specification, section Spare
and decoupling cells, for the estimate). The power figure has no glitch power,
as in every run. Density was not checked by the drc check.
