handoff-03: hand-off views of the three signed-off layouts, in three modes
==========================================================================

The ``make signoff`` of runs signoff-base-05, signoff-final-02 and
signoff-final_eco-01 ended with ``make handoff-all`` and ``make
handoff-check`` on the layouts it had just signed off (DEF sha256: base
``5f575e06``, final ``0a6ea659``, final of release 1.1 ``8858ffcf``). Two
things changed since run handoff-02: each layout now has a delivered SDC for
the capture mode at both corners, and the SDC files are written by the
timer's own ``write_sdc`` once the project's constraints are read on the
routed layout, in place of the earlier writer that re-rendered the SDC
through wrapped query commands.

Each layout's views were read into a fresh OpenROAD session for each mode and
corner, without the sign-off command's files: the technology, cell and SRAM
LEFs with the block's abstract, the cells' Liberty, the netlist, the corner's
SPEF and the delivered SDC. Their worst paths against sign-off's on the same
DEF:

.. code-block:: text

   revision   mode     corner  setup, views  setup, reference    diff (ps)  hold, views  hold, reference     diff (ps)
   base       func     slow    +0.3924       +0.3924 (sign-off)  +0.0       +0.3297      +0.3297 (sign-off)  +0.0
   base       func     fast    +2.0630       +2.0630 (sign-off)  +0.0       +0.1007      +0.1007 (sign-off)  +0.0
   base       shift    slow    +5.8038       +5.8038 (sign-off)  +0.0       +0.3297      +0.3297 (sign-off)  +0.0
   base       shift    fast    +6.8866       +6.8866 (sign-off)  +0.0       +0.1007      +0.1007 (sign-off)  +0.0
   base       capture  slow    +5.8037       +5.8037 (sign-off)  +0.0       +0.2319      +0.2319 (sign-off)  +0.0
   base       capture  fast    +6.8866       +6.8866 (sign-off)  +0.0       +0.0269      +0.0269 (sign-off)  +0.0
   final      func     slow    +0.3360       +0.3360 (sign-off)  +0.0       +0.3475      +0.3475 (sign-off)  +0.0
   final      func     fast    +2.0384       +2.0384 (sign-off)  +0.0       +0.1190      +0.1190 (sign-off)  +0.0
   final      shift    slow    +5.9284       +5.9284 (sign-off)  +0.0       +0.3476      +0.3476 (sign-off)  +0.0
   final      shift    fast    +6.9209       +6.9209 (sign-off)  +0.0       +0.1190      +0.1190 (sign-off)  +0.0
   final      capture  slow    +5.9284       +5.9284 (sign-off)  +0.0       +0.2368      +0.2368 (sign-off)  +0.0
   final      capture  fast    +6.9209       +6.9209 (sign-off)  +0.0       +0.0619      +0.0619 (sign-off)  +0.0
   final_eco  func     slow    +0.3357       +0.3357 (sign-off)  +0.0       +0.3271      +0.3271 (sign-off)  +0.0
   final_eco  func     fast    +2.0384       +2.0384 (sign-off)  +0.0       +0.1190      +0.1190 (sign-off)  +0.0
   final_eco  shift    slow    +5.9284       +5.9284 (sign-off)  +0.0       +0.3272      +0.3272 (sign-off)  +0.0
   final_eco  shift    fast    +6.9209       +6.9209 (sign-off)  +0.0       +0.1190      +0.1190 (sign-off)  +0.0
   final_eco  capture  slow    +5.9284       +5.9284 (sign-off)  +0.0       +0.2368      +0.2368 (sign-off)  +0.0
   final_eco  capture  fast    +6.9209       +6.9209 (sign-off)  +0.0       +0.0615      +0.0615 (sign-off)  +0.0

Through the 14 sample ports of each session, the delivered SDC alone and the
project's SDC give the same slack, 504 of 504 (``trk``, ``out``, AHB and scan
ports, both edges, three modes, both corners, three layouts).

Pins, each layout against the base:

.. code-block:: text

   pin order: identical, 625 pins
   abstract: identical outline 1582.08 x 1976.94 um, 627 pins, 661 shapes
   compare_pins: base and final: PASS
   pin order: identical, 625 pins
   abstract: identical outline 1582.08 x 1976.94 um, 627 pins, 661 shapes
   compare_pins: base and final_eco: PASS
   each layout's slow and fast Liberty has the abstract's 625 signal pins

Why the writer changed. On the final revision's 1.0 layout, ``write_sdc``
gave exactly the project SDC's slack at the sample ports in all three modes
at both corners (168 of 168 figures, 0 ps apart), and the timing models
written from its functional SDC were byte-identical to those from the earlier
writer's file. The earlier writer dropped the capture SDC's
``unset_path_exceptions``, so its capture file kept the common 7.5 ns bound
between the clocks on the reset ports: 1.45 ns off on ``hresetn`` and a false
-4.006 ns recovery on ``rst_n``. The delivered files now keep the
``-reference_pin`` budgets that the project's SDC sets, so they hold for
their own layout and corner, read with the netlist, the SPEF and propagated
clocks; the check rejects any file that sources a script or names the
sign-off helper.

Not checked here: the timing models were compared with the abstract's pins
only, not timed in a chip-level session, and the GDS in the views is the
flow's, which the sign-off's DRC and LVS read; the copy itself was not read
again. The typical corner has no views.
