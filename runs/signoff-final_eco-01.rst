signoff-final_eco-01: the D8 fix as a functional ECO on the final revision, SIGNOFF PASS
========================================================================================

The final revision of release 1.1 is the final revision of release 1.0 with
the D8 patch of slot control (``eco/apply_final_eco.sh``), brought into the
routed 1.0 layout of the final revision without a new floorplan, placement or
clock tree. This is the third layout of the ``make signoff`` of run
signoff-base-05, from a clean checkout of commit a440772, after the base
and final revisions were rebuilt as at release 1.0 (the final DEF's sha256
begins 0a6ea659, as at 1.0). Its configuration,
``signoff/ondes_rsd_final_eco.toml``, has the same locked limits, the fixed
RTL as the design, the resynthesized netlist as ``files.synth``, and a
``[frozen]`` table whose start is the final revision's 1.0 routed DEF,
keeping ports, pins, pin order, outline, placement and clock tree, with the
186 gates that the patch removes listed under ``except``.

How the patch was made
----------------------

The fixed RTL is synthesized by the same script. The D8 fix changes the next
state of 19 registers of slot control: ``flush_tracks``, ``flush_stop``,
``head_valid``, ``head_base`` and ``head_gen`` (``eco/final_eco_registers.txt``).
``scripts/eco_cones.py`` takes their fan-in cones from the new netlist, back
to register outputs and ports: 509 gates reading 399 register outputs, among
them the 32 new ANDs of ``in_valid`` and ``in_dss`` in the tracks.
``flow/eco_patch.tcl`` then works on a copy of the final revision's routed
database of 1.0 (``5_route.odb``, before metal fill):

1. the cones go in under names ``eco_d8_*``, and the 19 registers take their
   data from them;
2. the 186 gates that only the old cones read are removed, and five register
   outputs that would now drive more than eight readers feed the new ones
   through a buffer;
3. each new gate starts at the mean place of the cells that it connects to,
   and is legalized with every other cell locked (the largest move was 82 µm);
4. the patch alone is repaired on placement estimates, since the synthesized
   gates were sized without wires and the cones span the west strip and slot
   control: from -4.19 ns to +0.64 ns, with 39 buffers inserted, 117 of the
   synthesis buffers removed and 156 new gates resized, every cell and net
   outside the patch held dont-touch and locked;
5. only the 955 nets whose pins changed lose their wires and are routed
   again.

The existing ECO stage (``flow/eco.tcl``) then repairs on extracted
parasitics, confined to the patch's 1,443 cells and nets and with every
placed cell locked, routes and fills. It found no setup or hold miss in the
patch and changed nothing, and the capture check after it found no endpoint
under its margin.

Sign-off
--------

``signoff run signoff/ondes_rsd_final_eco.toml --release -j 8 --out build/signoff/final_eco``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 297 s
           note: placement: frozen.except allows 186 changes
   PASS  slack        57 of 57 items passed, 356 s
   PASS  equiv        6 of 6 items passed, 379 s
   PASS  rtl          7 of 7 items passed, 664 s
   PASS  lvs          10 of 10 items passed, 717 s
   PASS  mutants      2 of 2 items passed, 879 s
   PASS  drc          3 of 3 items passed, 929 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ondes_rsd-final_eco: 31 passed; not applicable: rebuilt, levels, faults

Equivalence proves the patched layout's netlist equal to the resynthesized
one, register by register, with scan held off. The check against the RTL
proves all but 93 of 25,989 compare points, which rest on 20,000 random
cycles (lanes of the Chien search, as in the 1.0 revisions).

Against the final revision of release 1.0
-----------------------------------------

The frozen check counts 488 cells added (the patch's gates and buffers), 186
removed, 0 resized and 0 moved, and 1,374 nets rerouted: the 955 that the
patch touched and the neighbours that the detailed router moved while it
repaired its markers.

=========================================  ========================  ==========================
Figure                                     signoff-final-02 (1.0)    signoff-final_eco-01 (1.1)
=========================================  ========================  ==========================
setup, func slow / typical / fast (ns)     +0.336 / +1.801 / +2.038  +0.336 / +1.801 / +2.038
hold, func slow / typical / fast (ns)      +0.348 / +0.220 / +0.119  +0.327 / +0.208 / +0.119
setup, shift slow / typical / fast (ns)    +5.928 / +6.582 / +6.921  +5.928 / +6.582 / +6.921
hold, shift slow / typical / fast (ns)     +0.348 / +0.220 / +0.119  +0.327 / +0.208 / +0.119
setup, capture slow / typical / fast (ns)  +5.928 / +6.582 / +6.921  +5.928 / +6.582 / +6.921
hold and removal, capture s / t / f (ns)   +0.237 / +0.123 / +0.062  +0.237 / +0.123 / +0.062
standard-cell area (µm²)                   978,305                   980,741
wire length (µm)                           3,890,924                 3,953,805
vias                                       412,741                   417,812
workload power (mW)                        67.90                     68.01
clock latency, clk slow (ns)               2.181                     2.185
clock skew, clk slow (ns)                  0.247                     0.250
port registers from mean arrival (ns)      0.114                     0.127
clock slew, typical (ps)                   61                        61
synthesized cells                          44,906                    45,146
timed endpoints                            53,834                    53,834
exceptions                                 17                        17
logic cells                                43,110                    43,339
static drop, worst rail (%)                0.18 (VSS)                0.18 (VSS)
utilization (%), ranking share (%)         45.9, 1.95                46.0, 1.98
=========================================  ========================  ==========================

The worst setup path is the same syndrome path as in 1.0
(``u_syndrome.pass1_sym[22]`` to ``u_syndrome.synd[45]``), and no path of the
patch is the worst in any mode at any corner. Hold at the slow and typical
corners drops by 0.02 ns on the scan path from a bank's read address into
slot control (``gen_bank[0].u_bank.rd_addr_q[6]`` to ``u_slot.rd_addr[5]``),
whose wires the router moved, and the fast corner, which decides hold, is
unchanged. The worst removal in capture is the same +0.062 ns at the core
reset synchronizer. The wire length grows by 1.6%, mostly the 32 new nets
from the tracks to slot control.

.. image:: signoff-final_eco-01.png

The picture marks the 488 added cells (``make eco-picture VARIANT=final_eco
RUN=signoff-final_eco-01``): the cones at slot control in the north-west, and
the tracks' ANDs along the west strip.

Own checks on the same database, from the same command:

.. code-block:: text

   floorplan check (final, pins,scan,layers): passed
   SCAN PASS        8 chains, 7 of 1,080 to 1,081 flops and 1 of 93, 0 bits wrong
   FOURSTATE PASS
   utilization: PASS   46.00% (target 48, at most 50)
   clock report: PASS
   ranking share: PASS 1.98% of the base logic (planned about 8%)

The floorplan check reads the routed DEF here, since this layout has no
placement stage of its own. It checks pins, scan and layers; the banks'
halos are placement objects, and the frozen check holds every bank and cell
of the start in place.

Development
-----------

Four working builds came before this one (runs eco-final_eco-01 to 04 in
``runs.csv``). The first left the repair to the existing ECO stage alone,
unconfined. It met timing, but resized 485 cells of the 1.0 layout and moved
13, and padded hold on paths that the patch had not touched, so the frozen
placement failed on 13 cells. Confining that repair to the patch left four
register outputs with nine readers (electrical fanout) and setup at -0.47 ns
in the stage's own view, since the repair could then only resize the new
gates. Buffering those outputs for their new readers, and repairing the patch
on placement estimates before routing, met both. The last working build moved
one tie cell of the 1.0 layout by 0.96 µm, because the repair legalizes
around the gates that it sizes; the start cells now stay locked through both
repairs.

The kit's extra DRC rules, which a release of this size leaves out, were run
afterwards on the same GDS, in the clean checkout of commit a440772, by the
drc check alone outside the release bars (``signoff run
signoff/ondes_rsd_final_eco.toml --only drc -j 4``): 862 KLayout rules, main
and extra, in 2,195 s, no marker.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2195 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)
           note: density was not checked
