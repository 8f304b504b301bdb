handoff-01: hand-off views of both revisions
=============================================

``make handoff-all`` wrote the views of both revisions into ``build/handoff/``
from their routed databases: the base revision (the layout of
signoff-base-03, DEF sha256 ``b1a9e097``) and the final revision (the layout
of route-final-01, DEF sha256 ``6eda4f15``). It took 7.5 minutes for both.
``make handoff-check`` then read each revision's views into a fresh OpenROAD
session for each mode and corner, without the sign-off command's files: the
technology, cell and SRAM LEFs with the block's abstract, the cells' Liberty,
the netlist, the corner's SPEF and the delivered SDC. The check took 3.5
minutes.

What changed in the views
-------------------------

The timing models of the earlier ``make handoff`` had ideal clocks. Its
session read the project's SDC without a built tree, so ``at_mean_arrival``
gave the bare clock and nothing propagated the clocks. The slow model's arc
from ``clk`` to ``out_data[0]`` was 0.822 ns, and it is 2.782 ns now with the
tree's insertion delay. A chip timed on the old model would have seen its hold
margins 2 ns too large. The models are now written from the delivered SDC of
their corner, which propagates the clocks and leaves the driving cell off
``clk`` and ``hclk``. With the router's present model writer the slow model
came out byte for byte the same with and without that driver, so this version
does not count it.

The delivered SDC used to be the project's own files, which source the
sign-off command's ``sdc.tcl``. ``flow/handoff_sdc.tcl`` now runs the project's
SDC on the routed layout as sign-off runs it, records every constraint and
writes it out again, with the clock arrival at each reference register added
into the port budgets as a plain number. The head of the base revision's
functional SDC at the slow corner reads::

   #   clk   u_regs.track[21].erased_count[4]$_DFF_PP0_/CLK   early 1.9740  late 2.1818
   #   hclk  u_ahb.held_wdata[22]$_DFFE_PP_/CLK               early 0.3900  late 0.4310

and its track inputs become ``set_input_delay -clock clk -max 4.8818`` and
``-min 1.9740``. The timer takes the late arrival of a reference pin for
``-max`` delays and the early one for ``-min`` delays, for outputs as well, so
an output's ``-max`` budget is 3.0 ns less the late arrival. In every mode and
corner of both revisions the reference registers are the ones that sign-off's
own timing sessions chose.

The parasitics were one SPEF of the router's extraction, at nominal
capacitance and with the database's via resistance, a tenth of the LEF's. They
are now extracted in OpenROAD from the DEF with the LEF's via resistance, and
each corner's file scales capacitance in its unit line (1.12 slow, 0.88 fast).
The files equal sign-off's parasitics byte for byte below the header. We tried
the router's extraction with the LEF's via resistance first: long nets came out
2 to 4% lighter, and the final revision's worst setup at the slow corner read
+0.300 ns where sign-off reads +0.196 ns.

The netlist no longer holds the fill cells, about 100,000 instances.

=========================================  ============================  ==========================
Figure                                     earlier ``make handoff``      handoff-01
=========================================  ============================  ==========================
SDC                                        sources ``/opt/signoff``      plain, per mode and corner
parasitics                                 one SPEF, nominal             slow and fast, as sign-off
``clk`` to ``out_data[0]``, slow model     0.822 ns (ideal clock)        2.782 ns
setup, final, func slow, from the views    +0.300 ns (router's RC)       +0.196 ns
fill cells in the netlist                  about 100,000                 none
=========================================  ============================  ==========================

Timing of the views
-------------------

The fresh sessions give sign-off's worst slack in every mode and corner of
both revisions, to 0.1 ps. The base revision's reference is
``signoff run signoff/ondes_rsd.toml --only slack -D variant=base --out
build/signoff/handoff_slack`` (36 of 36 items passed), and the final
revision's is the sign-off run in ``build/signoff/pre-final``, whose slack
check passed (that run failed on its power, drop and record settings).

========  =====  ======  ============  ===============  ===========  ==============
revision  mode   corner  setup, views  setup, sign-off  hold, views  hold, sign-off
========  =====  ======  ============  ===============  ===========  ==============
base      func   slow    +0.4628       +0.4628          +0.3175      +0.3175
base      func   fast    +2.0628       +2.0628          +0.1140      +0.1140
base      shift  slow    +5.8686       +5.8686          +0.3175      +0.3175
base      shift  fast    +6.9083       +6.9083          +0.1140      +0.1140
final     func   slow    +0.1964       +0.1964          +0.3696      +0.3696
final     func   fast    +2.0129       +2.0130          +0.1161      +0.1161
final     shift  slow    +5.7633       +5.7633          +0.3697      +0.3697
final     shift  fast    +6.8704       +6.8704          +0.1161      +0.1161
========  =====  ======  ============  ===============  ===========  ==============

Through 14 sample ports (track, output, AHB, reset and scan ports), the slack
of each port's worst setup and hold path is the same under the delivered SDC
alone as under the project's SDC with ``at_mean_arrival``: 224 of 224, within
the rounding of the fourth decimal. ``build/handoff/check.txt`` lists them.

Pins
----

``scripts/compare_pins.py`` compares the two revisions' pin orders line by
line and their abstracts' outline and pin shapes (direction, use, layer and
rectangle of every pin, antenna figures aside), checks that each pin of the
pin order lies on its pin in the abstract, and that each timing model has the
abstract's signal pins::

   pin order: identical, 625 pins
   abstract: identical outline 1582.08 x 1976.94 um, 627 pins, 661 shapes
   compare_pins: base and final: PASS

``make handoff-check-test`` moves ``trk_sym[0]`` by one track in a copy of the
final abstract and swaps ``out_data[0]`` and ``out_data[1]`` in a copy of its
pin order, and the comparison fails with six differences. A copy of the final
revision's functional SDC with the track input budget 0.1 ns later fails the
port comparison (``trk_sym[0] max: 3.1640 under the delivered SDC, 3.2640
under the project's``).

Not checked
-----------

No typical-corner views are written, though sign-off also times the typical
corner. The timing models were checked for their pins only, and have not been
timed at a chip level. Read into the session of the block's own netlist, a
model changed the port slack there, so the check keeps it out. The model
writer leaves out exceptions with ``-through`` or ``-to`` (the bounds and hold
exceptions between ``clk`` and ``hclk``), which makes the model tighter, not
looser. The GDS is the flow's merged GDS, copied, and was not read here. The
delivered SDC holds for its corner and layout only: ``make handoff-check``
fails when a DEF has changed since its views were written.
