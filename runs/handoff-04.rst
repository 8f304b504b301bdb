handoff-04: the release 1.2 make signoff, and the hand-off views of its four layouts
====================================================================================

One ``make signoff`` from a clean checkout of commit a6f26d9, with an empty
build folder, as one command. It was held to 9 of the machine's 15 cores at
its pinned 8 threads, beside the working builds of run grt-fast-03 on the
other 6. Its closing lines:

.. code-block:: text

   base      SIGNOFF PASS ondes_rsd-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   final     SIGNOFF PASS ondes_rsd-final: 31 passed; not applicable: rebuilt, levels, faults
   final_eco SIGNOFF PASS ondes_rsd-final_eco: 31 passed; not applicable: rebuilt, levels, faults
   fast      SIGNOFF PASS ondes_rsd-fast: 31 passed; not applicable: rebuilt, levels, faults
   make signoff: 174 minutes, PASS

It exited 0 after 10,459 s. The four layouts came out to the DEFs of runs
handoff-03 and signoff-fast-01 (sha256 base ``5f575e06``, final
``0a6ea659``, final of release 1.1 ``8858ffcf``, fast ``97055190``); their
records are runs signoff-base-06, signoff-final-03, signoff-final_eco-02 and
signoff-fast-02. The base revision's lock check was not applicable in that
checkout (run signoff-base-06). A first run of the same command, from commit
ee6a9a4 with the same build inputs, was cut off by a machine shutdown while
it wrote the hand-off views; it has no time and no hand-off check, so it is
not counted.

Views against sign-off
----------------------

``make handoff-all`` and ``make handoff-check`` then wrote and checked the
views of all four layouts as in run handoff-03. Each layout's views were
read into a fresh OpenROAD session for each mode and corner, without the
sign-off command's files: the technology, cell and SRAM LEFs with the
block's abstract, the cells' Liberty, the netlist, the corner's SPEF and the
delivered SDC. Their worst paths against sign-off's on the same DEF:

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
   fast       func     slow    +0.0910       +0.0910 (sign-off)  +0.0       +0.3120      +0.3120 (sign-off)  +0.0
   fast       func     fast    +1.1704       +1.1704 (sign-off)  +0.0       +0.1005      +0.1005 (sign-off)  +0.0
   fast       shift    slow    +5.2602       +5.2602 (sign-off)  +0.0       +0.3120      +0.3120 (sign-off)  +0.0
   fast       shift    fast    +6.1389       +6.1389 (sign-off)  +0.0       +0.1005      +0.1005 (sign-off)  +0.0
   fast       capture  slow    +5.2602       +5.2602 (sign-off)  +0.0       +0.2904      +0.2904 (sign-off)  +0.0
   fast       capture  fast    +6.1389       +6.1389 (sign-off)  +0.0       +0.0739      +0.0739 (sign-off)  +0.0


Through the 14 sample ports of each session, the delivered SDC alone and the
project's SDC give the same slack, 672 of 672 (``trk``, ``out``, AHB and scan
ports, both edges, three modes, both corners, four layouts). The fast
revision's delivered SDC carries its own period: its ``trk_sym[0]`` keeps
+2.582 ns of setup at the slow corner and ``out_data[0]`` +2.312 ns, against
+3.283 and +3.163 ns in the base layout at 7.518 ns.

Pins
----

.. code-block:: text

   final against base:        pin order identical, 625 pins; abstract identical outline
                              1582.08 x 1976.94 um, 627 pins, 661 shapes; compare_pins PASS
   final_eco against base:    the same, compare_pins PASS
   fast against final_eco:    the same, compare_pins PASS
   each layout's slow and fast Liberty has the abstract's 625 signal pins

The fast revision's pins are therefore identical to those of the final
revision of release 1.1, and through it to the base layout's.

Timing models
-------------

Each corner's model is written in a timing session of its own, with only
that corner's Liberty and SPEF loaded, so that the fast model does not take
the slow corner's delays. In the fast revision's models the clock-to-output
arc of ``out_valid`` (rising, smallest load and slew) is 2.866 ns in the
slow model and 1.216 ns in the fast one.

Not checked here: the timing models were compared with the abstract's pins
and read for that one arc, not timed in a chip-level session; the GDS in the
views is the flow's, which the sign-off's DRC and LVS read, and the copy
itself was not read again. The typical corner has no views.
