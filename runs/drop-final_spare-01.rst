drop-final_spare-01: why the static drop on VDD rose in final_spare
===================================================================

Run signoff-final_spare-01 measured 0.219% on VDD where final 1.1 had 0.171%,
with the worst node moved from the south-west of the west strip (266.3,
271.9 µm) to the west strip at (263.6, 771.5 µm). The spare stage adds cells
that draw almost nothing, and no supply shape, so the rise needed a cause
before the compact grid could be judged.

What was run
------------

On this machine ``make gds`` rebuilt final 1.1 and ``final_spare`` from
commit 3b1608b to the released DEFs (sha256 ``8858ffcf`` and ``97d44740``).
Sign-off's power and drop checks then ran on each, ``signoff run ...
--only power,ir``, each with its own ``--out``:

.. code-block:: text

   final_eco    drop/VDD  0.17108 % (at most 3), 2.05 mV at _37808_ (266.275, 271.855)      67.87 mW
   final_spare  drop/VDD  0.21925 % (at most 3), 2.63 mV at rebuffer11684 (263.63, 771.451)  67.93 mW

Then we read the two runs' node voltages (``ir/VDD.voltage.csv``) and
branch currents (``ir/VDD.current.csv``) along the worst node's rail, and
reran the drop tool on ``final_spare``'s sign-off database twice, with the
script that sign-off generated for it: once as it stands and once with the
79,061 decoupling cells deleted from the database before the analysis. Those
two runs were scratch runs outside the project and are not a check of it.

Findings
--------

The worst node is on the VDD rail at y 771.12 µm, shared by rows 200 and
201, which runs from the west core edge to the halo of column A (x 10.08 to
268.32 µm). Its last via stack to TopMetal1 is at x 209.68 µm, so its east
end is a 59 µm overhang fed through that stack. The rail's FOLLOWPIN wire
and its stacks are the same in both DEFs, and so is the stack's current (33
µA in final 1.1, 35 µA in ``final_spare``). Along the rail the two models
differ in one place:

.. list-table::
   :header-rows: 1

   * - node on the rail (x, µm)
     - final 1.1 drop
     - ``final_spare`` drop
   * - 207.4 (west of the stack)
     - 1.402 mV
     - 1.452 mV
   * - 212.4
     - 1.441 mV
     - 1.455 mV
   * - 213.6
     - 1.441 mV
     - 2.590 mV
   * - 266.4 (rail end)
     - 1.482 mV
     - 2.631 mV

A step of 1.14 mV over 1.2 µm of a 0.44 µm rail would take 38 Ω, where the
rail has 0.4 Ω there. In ``final_spare``'s model the 29 µA that feed the
rail's east end leave the rail at x 212.7 µm and pass through the Metal1
of the next cell's supply pin (nodes at (212.96, 770.45) and (212.97,
771.86) µm). The decoupling cells of rows 200 and 202 around it have supply
pins whose centres lie 0.6 µm off the rail, and the model takes them as its
nodes. Deleting the decoupling cells and nothing else:

.. code-block:: text

   final_spare as signed off     Worstcase IR drop: 2.63e-03 V
   final_spare, decaps deleted   Worstcase IR drop: 2.05e-03 V   (final 1.1: 2.05 mV)
   compact build c2              Worstcase IR drop: 2.64e-03 V
   compact, decaps deleted       Worstcase IR drop: 2.17e-03 V

Decoupling cells add metal in parallel and draw only leakage, so they cannot
raise a static drop in the layout. The rise is the drop model's handling of
their pin shapes, and it makes sign-off's figure about 0.05% of the rail
higher than the layout's, on the safe side. The grid needs no change for it,
in ``final_spare`` or in ``compact``, whose grid keeps the released widths
and pitches (specification, section Compact derivative). We keep sign-off's
figure as the measured one. The compact grid's first build (run
grt-compact-02) came before this finding, which changed nothing in it.
