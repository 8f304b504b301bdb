signoff-final-02: the final revision's release 1.0 layout in three modes, SIGNOFF PASS
======================================================================================

The second part of the ``make signoff`` of run signoff-base-05, from a clean
checkout of commit a440772. The final revision was rebuilt from its
sources as at release 1.0 and came out the same: the DEF's SHA-256 begins
0a6ea659, as in run signoff-final-01. The ECO stage's capture check after the
timing repair found no endpoint under its margin and changed nothing. This
layout is the start of the functional ECO of release 1.1 (run
signoff-final_eco-01), and it stays reproducible so that the start does.

``signoff run signoff/ondes_rsd_final.toml --release -j 8 --out build/signoff/final``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 228 s
   PASS  slack        57 of 57 items passed, 404 s
   PASS  lvs          10 of 10 items passed, 719 s
   PASS  drc          3 of 3 items passed, 824 s
   PASS  mutants      2 of 2 items passed, 1002 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ondes_rsd-final: 31 passed; not applicable: rebuilt, levels, faults

What the capture mode adds to the figures of the same layout at release 1.0
(run record-final-01):

.. code-block:: text

   figure                                     record-final-01            signoff-final-02
   setup, capture slow / typical / fast (ns)  not timed                  +5.928 / +6.582 / +6.921
   hold and removal, capture s / t / f (ns) not timed                  +0.237 / +0.123 / +0.062
   port registers from the mean arrival (ns)  0.113                      0.114
   timed endpoints                            34,964                     53,834
   exceptions                                 13                         17

   Every func and shift figure, area, wire length, power and the clock
   tree's figures are the same as in record-final-01.

The worst capture figure at the fast corner is removal at the core reset
synchronizer (``rst_n`` to ``u_core_reset.stage1``), +0.062 ns; the capture
check of the ECO stage has a margin of 0.05 ns on its own parasitics, where
this path reads more, so it left the layout alone.

The frozen check against the base layout of the same command passes: ports,
pins, pin order and outline are unchanged, although the base layout now has
two delay cells more. Own checks on the same database, from the same command:
scan shift, four-state, floorplan, utilization (45.9%), clock report and the
ranking share (1.95% of the base logic) pass.
