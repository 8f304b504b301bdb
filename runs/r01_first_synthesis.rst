R01: first synthesis and the Chien width
========================================

The first synthesis of the whole RTL ran at 7.518 ns on the slow corner
(1.08 V, 125 C), with registers kept by name, the instantiated clock gates
kept, and the tech LEF for wire estimates. Cells are logic cells of the
synthesized netlist (buffers and ties aside), counted per unit by the
hierarchical build of ``make synth``.

.. list-table:: Cells per unit (``make synth``, hierarchy kept)
   :header-rows: 1

   * - unit
     - plan
     - ``CHIEN_W`` = 8
     - ``CHIEN_W`` = 6
   * - ``rsd_track`` x32
     - 5,000
     - 7,951
     - 7,816
   * - ``rsd_bank_write`` x16
     - 1,200
     - 2,488
     - 2,408
   * - ``rsd_bank`` x16
     - 1,500
     - 448
     - 448
   * - ``rsd_slot``
     - 2,000
     - 3,977
     - 4,267
   * - ``rsd_syndrome``
     - 4,500
     - 5,186
     - 5,188
   * - ``rsd_eraloc``
     - 1,500
     - 1,209
     - 1,196
   * - ``rsd_bm``
     - 4,500
     - 7,503
     - 7,584
   * - ``rsd_chien``
     - 5,500
     - 8,287
     - 7,367
   * - ``rsd_out``
     - 1,000
     - 792
     - 791
   * - ``rsd_ahb``, ``rsd_regs``, synchronizers
     - 2,500
     - 5,710
     - 5,760
   * - top level
     -
     - 42
     - 50
   * - total
     - 29,000
     - 43,593
     - 42,875

The flat netlist at ``CHIEN_W`` = 6 has 41,670 cells, 7,262 of them
registers, and 707,000 µm² of standard cells (1,627,311 µm² with the 16
banks). Synthesis estimates the clock as met with 0.12 ns to spare after
layout. Its worst path by ideal wires (-1.12 ns, before any repair) runs from
the bridge's held register address into the 32-bit counters of
``rsd_regs``.

Choice of ``CHIEN_W``
---------------------

Every width is 9,900 to 12,600 cells above the plan's 31,000, because the
Berlekamp-Massey array (41 general multipliers), the per-track pointer and
state logic, the slot control's pointer copies and the saturating counters
came out larger than estimated. Each Chien position costs about 360 cells in
the whole design (460 in ``rsd_chien`` alone). Widths 4 and 5 would come
nearest 31,000, but at 4 the solver interval equals the input's peak rate and a
backlog never drains, and at 5 it drains four times slower. Both break the
recovery that design-review finding R2 asks for. We therefore set
``CHIEN_W`` = 6, the smallest width with the 12-cycle interval. It saves 718
cells against 8, and the latency grows from 37 to 40 cycles, still 8 under the
limit.

Not done here: no area reduction of the other units was tried in this run.
The size check allows 1.5 times the locked ceiling, so the count passes, but
the outline grows with it (specification, section Floorplan).
