signoff-final_metal-01: the revision register as a metal-only fix of final_spare, whole sign-off with the record
=================================================================================================================

The first layout of revision ``final_metal`` (specification, section
Metal-only fix): the revision register at 0x038, mapped by
``flow/metal_eco.tcl`` from the change list ``eco/final_metal_changes.txt``
onto 16 spares of ``final_spare``'s routed layout (DEF 97d44740, run
signoff-final_spare-01), from the stages of commit dd485d7 with the change
list of review finding M2. Its DEF is sha256 72cd87eb, the same with the stage
run at 4 and at 8 threads. The patched RTL (``eco/final_metal_revision.patch``
on final 1.1's) was synthesized again for the equivalence proof. As for
``final_spare``, this run is the whole sign-off without the release bars and
with ``--record``, with the kit's extra DRC rules.

::

   make gds VARIANT=final_metal RTL_DIR=build/final_metal/rtl THREADS=8
   make signoff-revision VARIANT=final_metal RTL_DIR=build/final_metal/rtl SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12
   make metal-paths VARIANT=final_metal SPEED_RUN=build/signoff/final_metal

The stage:

.. code-block:: text

   metal eco: 58 changes on 16 spares, list accepted
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   changes 58, spares used 16, nets with changed pins 40
   spares left: sg13g2_a21oi_1 46 sg13g2_a22oi_1 46 sg13g2_and2_1 46 sg13g2_buf_2 48
     sg13g2_dfrbp_1 96 sg13g2_inv_1 95 sg13g2_mux2_1 46 sg13g2_nand2_1 46 sg13g2_nor2_1 46
     sg13g2_o21ai_1 47 sg13g2_or2_1 46 sg13g2_xnor2_1 48

The 16 spares used are in clusters 31 (``nor2``, ``o21ai``, ``and2``,
``nand2``, ``a21oi``, ``or2``, ``mux2``, ``a22oi``, ``inv``) and 32 (``nor2``,
``and2``, ``nand2``, ``a21oi``, ``a22oi``, ``or2``, ``mux2``). The 40 nets
whose pins changed are the 16 new ``metal_*`` nets, the ten ``reg_addr`` bits
and ``reg_req``, the five old D nets of the read-data flops, and eight tie
nets of the two clusters. 656 spare gates and flops are left.

The sign-off:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           base_layers | 0 changes    (ports, pins, pin_order, outline, clock_tree: 0 changes)
   PASS  equiv        6 of 6 items passed
           registers | 7658 of 7658 registers' next states proved equal to the synthesised netlist
   PASS  drc          3 of 3 items passed, 1499 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_codeword=16 bench_latency_cycles=40 synth_cells=44934
            power_mw=68.082 period_ns=7.518 setup_slack_ns=0.33717 hold_slack_ns=0.061494
   SIGNOFF PASS ondes_rsd-final_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found every cell of ``final_spare``, fill and decoupling
cells included, in its place with its master (``base_layers``), and ports,
pins, pin order, outline and clock tree unchanged; its ``nets_rerouted`` is
42, the 40 above and two neighbours whose wires the detailed router moved.
Equivalence proved the netlist equal to the patched RTL synthesized again,
and the rtl check against the patched RTL passed. The bench ran with
``+revision=final_metal``, whose register run reads 0x0001_0328 at 0x038. The
own checks passed, with ``make metal-eco-test`` (seven bad change lists,
each stopped before a change) among them.

The new register's paths
------------------------

From ``make metal-paths``: the flow's timer on this run's database and
sign-off's parasitics, functional mode, worst path through each new net.
Setup at the slow corner, hold at the fast one, in ns.

.. list-table::
   :header-rows: 1

   * - net
     - setup
     - hold
   * - decode nets (``metal_addr_*``, ``metal_miss_*``)
     - +3.957 to +4.686
     - +0.557 to +0.774
   * - ``metal_revision_hit``
     - +3.957
     - +0.557
   * - ``metal_rdata_3`` (``or2``)
     - +1.528
     - +0.414
   * - ``metal_rdata_5`` (``mux2``)
     - +1.565
     - +0.399
   * - ``metal_rdata_8`` (``or2``)
     - +2.141
     - +0.472
   * - ``metal_rdata_9`` (``mux2``)
     - +1.929
     - +0.487
   * - ``metal_rdata_16`` (``a22oi`` and ``inv``)
     - +2.432
     - +0.432

The worst, +1.528 ns into ``reg_rdata[3]``, is the old read mux of bit 3
(from ``reg_addr[5]`` through 13 cells) with the spare ``or2`` behind it; the
decode itself keeps 3.96 ns. The tightest hold is each read-data flop's own
Q through its enable mux and the new gate. No slew, capacitance or fan-out
limit is broken (sign-off electrical).

.. code-block:: text

   Startpoint: u_ahb.reg_addr[5]$_DFFE_PP_
   Endpoint: u_regs.reg_rdata[3]$_DFFE_PP_
       ...
     1    0.021    0.138    0.372    7.274 v _39624_/X (sg13g2_a21o_1)
     1    0.022    0.149    0.303    7.578 v spare_31_or2_1_0/X (sg13g2_or2_1)
                   0.149    0.002    7.580 v u_regs.reg_rdata[3]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                     9.108   data required time
                                     1.528   slack (MET)

Against final_spare and final 1.1
---------------------------------

Slacks in ns; ``final_spare`` is run signoff-final_spare-01 and final 1.1 run
signoff-final_eco-04.

.. list-table::
   :header-rows: 1

   * - figure
     - final 1.1
     - ``final_spare``
     - ``final_metal``
   * - setup, func, slow / typ / fast
     - +0.336 / +1.801 / +2.038
     - +0.337 / +1.801 / +2.038
     - +0.337 / +1.801 / +2.038
   * - hold, func, slow / typ / fast
     - +0.327 / +0.208 / +0.119
     - +0.327 / +0.208 / +0.119
     - +0.327 / +0.208 / +0.119
   * - setup, shift and capture, slow / typ / fast
     - +5.928 / +6.582 / +6.921
     - +5.928 / +6.582 / +6.921
     - +5.927 / +6.581 / +6.920
   * - hold, shift, slow / typ / fast
     - +0.327 / +0.208 / +0.119
     - +0.327 / +0.208 / +0.119
     - +0.327 / +0.208 / +0.119
   * - hold and removal, capture, slow / typ / fast
     - +0.237 / +0.123 / +0.062
     - +0.237 / +0.123 / +0.062
     - +0.237 / +0.123 / +0.061
   * - workload power, static drop (VDD)
     - 68.01 mW, 0.171%
     - 68.08 mW, 0.219%
     - 68.08 mW, 0.219%
   * - cells added, removed, moved, resized against the start
     - (1.1 against 1.0: 488, 186, 0, 0)
     - 864, 0, 0, 0
     - 0, 0, 0, 0
   * - spares used, left
     - none
     - 0 of 672
     - 16, 656
   * - standard-cell area, utilization
     - 980,741 µm², 46.00%
     - 992,673 µm², 46.56%
     - 992,673 µm², 46.56%
   * - wire length, vias
     - 3,953,805 µm, 417,812
     - 3,962,948 µm, 421,124
     - 3,965,759 µm, 421,231
   * - nets rerouted against the start
     - 1,374
     - 434
     - 42

Sign-off's ``logic_cells`` for this run, 42,918, counts the patched RTL as
synthesized again (``files.synth``); the layout's cells are ``final_spare``'s.

In the pictures every spare is marked, and the 16 that the fix uses are
outlined in the second colour in the close-up of clusters 30 to 32 beside the
register file (``runs/signoff-final_metal-01-area.png``, 330 to 830 µm east,
1,780 to 1,965 µm north).

.. image:: signoff-final_metal-01-area.png
   :width: 600

Not checked here: the register after a reset of one domain alone, and its
latency field against the latency measured (the verification plan, section
Revision register, lists both); the metal fix's paths in the scan modes by
``make metal-paths``, which sign-off's shift and capture slack cover. Density
was not checked by the drc check.
