signoff-base-05: the base revision in three modes, with the capture removal fixed, SIGNOFF PASS
===============================================================================================

The locked limits gained the scan capture mode, ``capture``: both clocks at
20 ns, every port at 40% of its clock, ``scan_en`` at 0 and ``test_mode`` at
1, and the port resets pulsed by the tester, so that their release is timed
through the synchronizer bypass as recovery and removal at every flop
(specification, section Clocks, resets and test). This is the first part of
one ``make signoff`` from a clean checkout of commit a440772 with an empty
build folder. The final revision as at release 1.0 and the final revision of
release 1.1 followed in the same command (runs signoff-final-02 and
signoff-final_eco-01).

Capture on the release 1.0 layout
---------------------------------

Timed first on the release 1.0 base layout (run cap-base-01: ``signoff run
signoff/ondes_rsd.toml --only slack,constrained,exceptions,sdc,clocks,electrical,crossings``),
capture missed removal at both flops of the core reset synchronizer:

.. code-block:: text

   removal/capture/typ_1p20V_25C   fail -0.029967 ns, rst_n to u_core_reset.stage2$_DFF_PN0_/RESET_B; 2 of 2771 endpoints miss
   removal/capture/fast_1p32V_m40C fail -0.055761 ns, rst_n to u_core_reset.stage2$_DFF_PN0_/RESET_B; 2 of 2771 endpoints miss

The path is ``rst_n``, its port buffer and one load buffer, straight to the
two flops' ``RESET_B``. At the fast corner the release reaches them at
0.961 ns, while their clock arrives 0.145 ns after the mean arrival that the
port budget counts from. The budget's minimum of 0 ns is the specification's
limit, so the constraint gives no more room, and the cause is in the layout:
the reset reaches the synchronizer faster than its clock. The final
revision's layout, with the synchronizer elsewhere, met the same check by
+0.062 ns (run cap-final-01). Functional and shift figures were as at 1.0.

The fix is in the ECO stage. After its functional-mode repair,
``flow/eco_capture.tcl`` times the routed layout in capture at the fast corner
and puts a delay cell (``sg13g2_dlygate4sd1_1``) in front of each removal or
hold endpoint under 0.05 ns, locking every other cell, and routes only the new
nets. In the base revision it found the two synchronizer flops (-0.03 ns on
the stage's own parasitics) and left +0.06 ns. In the final revision it found
none, so that layout is unchanged.

Sign-off
--------

``signoff run signoff/ondes_rsd.toml --release -j 8 --out build/signoff/base``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 164 s
   PASS  slack        57 of 57 items passed, 559 s
   PASS  lvs          10 of 10 items passed, 824 s
   PASS  clocks       24 of 24 items passed, 1025 s
   PASS  mutants      2 of 2 items passed, 1054 s
   PASS  drc          3 of 3 items passed, 1055 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ondes_rsd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

=========================================  ==========================  ==========================
Figure                                     record-base-02 (1.0)        signoff-base-05 (1.1)
=========================================  ==========================  ==========================
setup, func slow / typical / fast (ns)     +0.392 / +1.844 / +2.063    +0.392 / +1.844 / +2.063
hold, func slow / typical / fast (ns)      +0.330 / +0.212 / +0.101    +0.330 / +0.212 / +0.101
setup, shift slow / typical / fast (ns)    +5.804 / +6.496 / +6.887    +5.804 / +6.496 / +6.887
setup, capture slow / typical / fast (ns)  not timed                   +5.804 / +6.496 / +6.887
hold and removal, capture s / t / f (ns)   not timed                   +0.232 / +0.096 / +0.027
standard-cell area (µm²)                   953,144                     953,173
wire length (µm), vias                     3,805,787, 400,127          3,805,802, 400,133
workload power (mW)                        67.96                       67.96
clock latency / skew, clk slow (ns)        2.166 / 0.242               2.166 / 0.242
port registers from mean arrival (ns)      0.080                       0.114
timed endpoints, exceptions                34,371, 13                  52,940, 17
mutants, coverage                          29/30, 18/20; 99.6/99.8%    29/30, 18/20; 99.6/99.8%
=========================================  ==========================  ==========================

The two delay cells add 29 µm² and 15 µm of wire, and no other cell, net or
figure of the functional and shift modes moved. Hold is now decided by the
capture removal at the core reset synchronizer, +0.027 ns at the fast corner
(``rst_n`` to ``u_core_reset.stage1``). The capture mode adds four exceptions
and 18,569 timed endpoints, and the port registers' distance from the mean
arrival rises from 0.080 to 0.114 ns because the reset ports now have
budgets on both clocks. The DEF's SHA-256 begins 5f575e06, the same as the
working build that run record-base-03 recorded.

Own checks on the same database, from the same command: scan shift (8
chains, 0 bits wrong), four-state, floorplan, utilization (44.7%) and the
clock report pass.

Not checked here: the kit's extra DRC rules, which a release of this size
leaves out, were not run again on this layout; the two delay cells and their
nets are the only change from the layout of run signoff-base-04, on which
they passed.
