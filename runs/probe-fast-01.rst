probe-fast-01: the 1.1 RTL laid out with the clock at 6.667 ns
==============================================================

The final revision's RTL of release 1.1, unchanged, synthesized and laid out
as the fast revision (``make gds VARIANT=fast`` with that RTL, the flow as
for the final revision: no capture-flop placement, stock global route), then
timed by sign-off:

::

   signoff run signoff/ondes_rsd_fast.toml --only slack,clocks,electrical,frozen \
       -j 8 --out build/signoff/probe-fast-01
   make speed-report VARIANT=fast SPEED_RUN=build/signoff/probe-fast-01

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 120 s
   PASS  electrical   28 of 28 items passed, 219 s
   PASS  slack        57 of 57 items passed, 220 s
   PASS  clocks       24 of 24 items passed, 496 s
   figures: period_ns=6.667 setup_slack_ns=0.043472 hold_slack_ns=0.052674

The repair at 6.667 ns sizes the drivers that missed in run
grade-final_eco-01. Setup at the slow corner is +0.043 ns, and every
endpoint under 0.6 ns but nine is the syndrome update:

.. code-block:: text

   start -> end          endpoints under 0.6 ns   worst ns
   u_syndrome -> u_syndrome                  52      0.043
   u_slot -> gen_track                        3      0.423
   u_slot -> gen_bank                         6      0.436
   gen_bank -> gen_bank                       6      0.459
   u_bm -> u_chien                            1      0.514
   gen_track -> gen_track                     1      0.555

The bank reads of column A keep 0.46 to 0.74 ns, with capture flops up to
1,299 µm from their pins; column B keeps 1.03 to 1.27 ns. Hold is +0.053 ns
at worst over the modes and corners.

The global route before detailed routing ended with 5 gcell edges one track
over: four above the north-west corner of the top bank of column A, where the
slot control's copies of the track pointers turn east, and one in the
syndrome unit in the east strip.

This probe is the source of the plan's split between RTL and layout
(specification, section Speed grade). No other check was run on this
layout.
