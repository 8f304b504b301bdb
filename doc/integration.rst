Ondes-RSD integration notes
===========================

Ondes-RSD is one hard block of the read path, placed once in the chip. The
read-channel detectors of the 32 tracks sit to its west and abut it, the
data-set buffer sits to its east, and the AHB-Lite fabric bridge and the scan
controller are to its north. Each neighbour faces the edge that carries its
pins, and the south edge has none. The block is placed unrotated (R0), because every other
orientation turns the pin edges away from their neighbours.

::

                      AHB-Lite bridge, scan controller
                 +----------------------------------------+
                 |   north: h*, irq, clk, rst_n, scan_*   |
   track         |                                        |   data-set
   detectors     |                                        |   buffer
   trk_* ------> | west                              east | ------> out_*
                 |                                        |
                 |              (south: no pins)          |
                 +----------------------------------------+

Ports and registers are described in the interface document, and the reasons
behind the floorplan in the specification, section Floorplan.

Views
-----

``make handoff`` writes the hand-off views of a layout (``VARIANT=base``,
``final`` for the final revision, which goes to the chip, ``fast`` for its
150 MHz speed grade, or ``compact`` for the final revision in a smaller
outline) from its routed database into ``build/handoff/VARIANT/``, and ``make
handoff-all`` writes all four. The views of one layout can be used
without the rest of the project, with the PDK's technology, cell and SRAM
views beside them.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``ondes_rsd.gds`` (the 16 banks merged in)
   * - abstract
     - ``ondes_rsd.lef``
   * - netlist
     - ``ondes_rsd.v`` (with scan, clock tree and antenna cells, without fill)
   * - parasitics
     - ``ondes_rsd_slow.spef``, ``ondes_rsd_fast.spef``
   * - timing models
     - ``ondes_rsd_slow.lib``, ``ondes_rsd_fast.lib``
   * - constraints
     - ``ondes_rsd_MODE_CORNER.sdc`` for modes ``func``, ``shift`` and
       ``capture`` at corners ``slow`` and ``fast``
   * - pin order
     - ``pin_order.txt`` (edge, index, port, layer, position)

The parasitics are extracted once with the platform's rules, as sign-off
extracts them. The rules are nominal, so each corner's file carries the
capacitance spread of the kit in its unit line (``*C_UNIT 1.12 PF`` at the
slow corner, ``0.88`` at the fast one). Each timing model is written in a
session with its corner alone, from the functional SDC of that corner but
without a driving cell on ``clk`` and ``hclk``, so the arcs hold the clock
tree's insertion delay and no driver of ours.

The delivered SDC files are written by the timer itself (``write_sdc``) once
the project's constraints are read on the routed layout. The project's SDC
counts each port budget from the clock arrival at the register nearest the
mean arrival, which the sign-off command's procedure ``at_mean_arrival``
finds, and the written files keep that as ``-reference_pin`` on each budget.
Each file therefore holds for its own corner and layout, and is read with the
netlist, that corner's SPEF and propagated clocks. Its head names the
database it was written from. ``make handoff-check`` loads each revision's
views into a fresh timing session and compares the result with sign-off and
with the project's SDC through 14 sample ports, in every mode at both
corners. It compares the final revision's pin order and abstract pins with
the base revision's, the fast revision's with the final revision's, and the
pin order of ``compact`` with the final revision's.

Outline
-------

The outline is a rectangle of 1,582.08 x 1,976.94 µm, the same in both
revisions. The figures below are the flow's floorplan settings. The routed
layouts of runs signoff-base-04 and signoff-final-01 have the same die and
core area, and the final revision's frozen check found no change to the
outline.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 1,582.08 x 1,976.94 µm, 3,127,677 µm², origin at the south-west corner
   * - core
     - 1,561.92 x 1,954.26 µm (3,254 sites by 517 rows) from (10.08, 11.34) µm
   * - core inset
     - 10.08 µm east and west, 11.34 µm north and south
   * - aspect, height over width
     - 1.250 (die), 1.251 (core)
   * - banks
     - 16 ``RM_IHPSG13_2P_256x16_c2_bm_bist`` of 419.95 x 136.97 µm, fixed in
       two columns

The core was sized so that the base revision's final standard-cell area is 44%
of the core less the banks. The specification, section Floorplan, derives it.
The ring between core and die edge holds the pins and the ends of the supply
straps and belongs to the block.

Pins
----

Every signal pin is a 1.2 x 0.3 µm rectangle that touches the die edge, so its
centre lies 0.6 µm inside it. The south edge has no pin.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - span (µm)
     - spacing
   * - west
     - ``trk_*``
     - 416
     - Metal3
     - y 4.62 to 1,972.32
     - 13 pins in every 61.78 µm track slot
   * - east
     - ``out_*``
     - 100
     - Metal3
     - y 667.38 to 916.86
     - 2.52 µm
   * - north
     - AHB-Lite, ``irq``, clocks, resets, scan
     - 109
     - Metal2
     - x 120.00 to 534.72
     - 3.84 µm

The west edge is cut into 32 equal slots, one a track, with track 0 at the
north end. The die height of 1,976.94 µm gives 61.78 µm a slot, and its 13
pins sit 61.78 / 14 = 4.41 µm apart, rounded to the 0.42 µm grid. Within a
slot the order from the north is the 8 symbol bits from bit 7 down, then
``trk_valid``, ``trk_dropout``, the two ``trk_qual`` bits from the high one,
and ``trk_dss``. Track 0 therefore starts with ``trk_sym[7]`` at y 1,972.32 µm,
and track 31 ends with ``trk_dss[31]`` at y 4.62 µm.

The east pins are centred on 0.4 of the die height (790.78 µm), beside the
output stage. From the north they are ``out_valid``, ``out_first``,
``out_last``, ``out_ncorr``, ``out_nerase``, ``out_uncorr``, ``out_ranked``,
``out_tag`` and ``out_data``, each bus from bit 0 up.

The north pins run from the west in this order: ``hclk``, ``hresetn``,
``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``haddr``, ``hwdata``, ``hready``,
``hreadyout``, ``hresp``, ``hrdata``, ``irq``, ``clk``, ``rst_n``,
``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``, each bus from bit 0
up.

``doc/pin_order.txt`` lists every signal pin with its edge, index along the
edge, port, layer and centre (x and y in µm from the die origin). The file is
generated. The floorplan step's pin script places the pins from the port list
of the netlist and writes the file into the layout results of the revision,
and ``make handoff`` copies it with the views. The committed
copy is that of the fixed outline. The file written by the base revision's
build in run signoff-base-04 has the same 625 pin lines. The final revision is
held to the same pins by its sign-off configuration (section Revisions).

Power
-----

The supply pins are ``VDD`` and ``VSS``, each 18 straps on TopMetal1 that run
north and south over the whole core height, from about y 10.7 to 1,966.2 µm.
The flow's grid script sets them, and the routed DEF lists them as the shapes
of the two supply pins.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - strap width
     - 4 µm
   * - ``VSS`` strap centres
     - x = 25.08 + 88.3·k µm, k = 0 to 17
   * - ``VDD`` strap centres
     - x = 33.08 + 88.3·k µm, k = 0 to 17 (8 µm east of each ``VSS`` strap)
   * - pair pitch
     - 88.3 µm
   * - gap between the nets of a pair
     - 4 µm

The chip grid on TopMetal2 runs east and west over the block and must land on
straps of both nets through TopVia2. Each ``VDD`` and ``VSS`` stripe of the chip
must cross all 18 pairs, because the straps are tied together crosswise only
by 1 µm Metal5 stripes, and the drop figures below assume that every strap is
fed. The block draws nothing on TopMetal2.

Sign-off measured a worst static drop of 0.23% of a rail (``VSS``) at the
workload's 67.96 mW with the block fed all along its TopMetal1 pins (run
signoff-base-04). The final revision draws 67.90 mW with a worst drop of 0.18%
(run signoff-final-01).
The chip's own drop adds to it, and so does the length of strap between two
chip stripes. A strap carries about 8.3 µA per µm of its length at the grid's
333 mW estimate (specification, section Power grid) and has 5.25 mΩ per µm
(0.021 Ω/sq, 4 µm), so chip stripes P apart add j·r·P²/8 on the strap:

.. list-table::
   :header-rows: 1

   * - chip stripes of one net
     - strap drop at 333 mW
   * - at the north and south ends only (P = 1,955 µm)
     - 20.8 mV (1.7%)
   * - every 500 µm
     - 1.4 mV (0.11%)
   * - every 200 µm
     - 0.2 mV (0.02%)

The workload draws a fifth of the estimate, so these drops shrink by the same
factor. Even with stripes at the two ends alone the block stays under its 3%
limit (specification, section Power grid), but the chip must count whatever
share of its own budget it leaves to the block.

Routing and keep-outs
---------------------

Inside the block, signals are routed on Metal2 to Metal5. Metal1 carries the
cells and the supply rails, Metal5 also carries grid stripes over the logic and
over the banks, and TopMetal1 carries only the supply straps. The abstract is
written with every occupied layer blocked over the whole outline, so the chip
must route nothing across the block on Metal1 to TopMetal1. TopMetal2 over the
block is left to the chip grid.

No chip cell goes inside the outline. The detectors may abut the west edge,
and the chip reaches the east and north pins from outside the die, on the
pins' own layers or through vias outside the outline.

Clocks and resets
-----------------

Both clocks have their own trees inside the block. The figures below are the
clock arrival at the block's registers relative to the clock pin, measured by
``make check-clocks`` on each revision's routed database with its routed SPEF,
in the same command as runs signoff-base-04 and signoff-final-01. The check's
arrivals come out lower than sign-off's own clock figures (below).

.. list-table::
   :header-rows: 1

   * - port
     - revision
     - clock
     - registers
     - arrival, slow (ns)
     - arrival, fast (ns)
     - port registers from the mean (ns)
   * - ``clk``
     - ``base``
     - core, 7.518 ns (133 MHz), 0.23 ns setup uncertainty
     - 7,419
     - 1.914 to 2.137, mean 2.022
     - 0.836 to 0.941, mean 0.885
     - 530 registers, at most 0.094 (slow) and 0.031 (fast)
   * - ``hclk``
     - ``base``
     - fabric, 10 ns (100 MHz), 0.3 ns setup uncertainty
     - 93
     - 0.379 to 0.381, mean 0.380
     - 0.163 to 0.165, mean 0.164
     - 82 registers, at most 0.001 (slow) and 0.002 (fast)
   * - ``clk``
     - ``final``
     - as above
     - 7,565
     - 1.903 to 2.168, mean 2.029
     - 0.832 to 0.937, mean 0.886
     - 528 registers, at most 0.126 (slow) and 0.053 (fast)
   * - ``hclk``
     - ``final``
     - as above
     - 93
     - 0.440 to 0.449, mean 0.444
     - 0.186 to 0.192, mean 0.190
     - 82 registers, at most 0.005 (slow) and 0.004 (fast)

The two clocks are asynchronous to each other. Hold uncertainty is 50 ps on
both. Every port register lies within 0.5 ns of its clock's mean arrival, as
sign-off requires. Sign-off's own timing puts the mean ``clk`` arrival at
2.166 ns at the slow corner with 0.242 ns of skew, and the ``clk`` port
registers within 0.080 ns of the mean (run signoff-base-04). For the final
revision it measures 2.181 ns, 0.247 ns and 0.113 ns (run signoff-final-01).

The port budgets of the next section count from the clock as it arrives at the
block's registers (the register nearest the mean arrival), not from the clock
pin. The chip's clock tree must therefore treat the ``clk`` pin as a sink with
about 2.17 ns of insertion delay at the slow corner (0.94 ns fast) and balance
the detectors' and the data-set buffer's flops to it, and likewise ``hclk``
with 0.39 ns (0.17 ns fast). These are sign-off's mean arrivals in run
signoff-base-04. The final revision's are within 0.02 ns of them on ``clk``,
and 0.45 ns (0.19 ns fast) on ``hclk`` (run signoff-final-01). The timing
views are written from the routed database with its clock trees, so they time
the ports from the clock pins with these delays inside.

.. list-table::
   :header-rows: 1

   * - port
     - reset
     - rule
   * - ``rst_n``
     - core, active low
     - asserted asynchronously and released through the block's own
       synchronizer, with at most 7.5 ns from the pin to the synchronizer
   * - ``hresetn``
     - fabric, active low
     - asserted asynchronously and released through the block's own
       synchronizers, with at most 7.5 ns from the pin to them, and timed as
       an AHB-Lite input as well

Either reset may be applied alone, at any time. The interface document,
section Resets, gives what each one does and when the first AHB transfer is
answered normally. ``test_mode`` at 1 makes both resets bypass their
synchronizers. In capture mode the tester pulses them, and their release must
then meet recovery and removal at the flops of both clocks (section Test).

Port budgets
------------

The budgets are the delays that the chip may spend outside the block, as input
or output delay from the clock edge at the block's registers. They are the
specification's limits, and the block's constraints apply them exactly.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional mode (max / min)
     - shift and capture modes (max / min)
   * - ``trk_*``
     - ``clk``
     - 2.7 / 0 ns input delay (the detectors abut)
     - 8.0 / 0 ns
   * - ``out_*``
     - ``clk``
     - 3.0 / 0 ns output delay
     - 8.0 / 0 ns
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``hresetn``
     - ``hclk``
     - 5.0 / 0 ns input delay
     - 8.0 / 0 ns
   * - ``hreadyout``, ``hrdata``, ``hresp``, ``irq``
     - ``hclk``
     - 5.0 / 0 ns output delay
     - 8.0 / 0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 3.007 / 0 ns (40% of 7.518 ns)
     - 8.0 / 0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 4.0 / 0 ns (40% of 10 ns)
     - 8.0 / 0 ns
   * - ``scan_en``, ``test_mode``
     - both
     - 3.007 / 0 ns on ``clk`` and 4.0 / 0 ns on ``hclk``
     - 8.0 / 0 ns on each

In shift and capture modes both clocks run at 20 ns, so 40% is 8.0 ns on every
port. In capture mode ``rst_n`` and ``hresetn`` have that budget on both
clocks, since each of them reaches flops of both. A
minimum of 0 ns leaves no hold margin outside the block. An input must stay
stable until the clock edge at the block's registers, and a receiver of an
output must need no hold time beyond that edge.

Every input enters a flop and every output leaves a flop, with at most a
buffer between the flop and the pin. With these budgets the base revision
closed with +0.392 ns of setup slack in functional mode at the slow corner,
+5.804 ns in shift mode, and +0.101 ns of hold slack at the fast corner (run
signoff-base-04). The final revision closed with +0.336 ns, +5.928 ns and
+0.119 ns (run signoff-final-01).

Test
----

Full scan has 8 chains, chain i from ``scan_in[i]`` to ``scan_out[i]``. Chains
0 to 6 are on ``clk`` and chain 7 on ``hclk``, so no chain crosses clocks.
``make check-scan`` on each revision's routed database, in the same command as
runs signoff-base-04 and signoff-final-01, traced the chains below and shifted
a pattern through each of them in simulation. Every chain compared 1,124 bits
(base) and 1,145 bits (final), and none was wrong.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each, ``base``
     - flops in each, ``final``
   * - 0 to 6
     - ``clk``
     - 1,059 to 1,060
     - 1,080 to 1,081
   * - 7
     - ``hclk``
     - 93
     - 93
   * - all
     -
     - 7,512
     - 7,658

A full load therefore takes 1,060 shift cycles on the base revision and 1,081
on the final one. Shift runs at 50 MHz on both clocks with ``scan_en`` and
``test_mode`` at 1 and both resets held at 1 (released). Capture runs with
``scan_en`` at 0 and ``test_mode`` at 1. Both clocks come from the tester at
50 MHz with their rising edges at one point of its cycle, and each capture
cycle pulses only one of them, so no path between the clocks is captured. The
tester may pulse either reset in capture, as a reset test.
In functional use ``scan_en``, ``test_mode`` and ``scan_in`` must
be tied to 0, and ``scan_out`` may be left open.

The 16 banks are not scanned and have no BIST access from the chip. Inside
``rsd_bank`` every ``A_BIST_*`` and ``B_BIST_*`` input of the SRAM is tied
low, and ``A_DLY`` and ``B_DLY`` are tied to 1, so the block has no memory
test pin.

Revisions
---------

Both revisions have the same outline, pins, pin positions, pin order and
supply straps, so the chip can take either one without a change to its
floorplan, grid or wiring. Their layouts, netlists and timing views differ.

.. list-table::
   :header-rows: 1

   * - item
     - ``base``
     - ``final``
   * - RTL
     - as committed
     - the ranking patch applied to ``rsd_eraloc`` and the revision register
       patch to ``rsd_regs``
   * - ``REVISION`` at 0x038
     - 0 (no register)
     - 0x0000_0728
   * - spare and decoupling cells
     - none
     - 48 spare clusters and decoupling cells, added after the timing ECO
   * - erasures beyond 10
     - codeword uncorrectable
     - the ``ERASE_LIMIT`` flagged positions of the worst class kept as
       erasures, ``out_ranked`` set
   * - ``out_ranked``
     - a flop that always holds 0
     - driven, 1 on word 6 of a ranked codeword
   * - logic cells (synthesized cells)
     - 42,185 (43,908)
     - 43,110 (44,906)
   * - standard-cell area, utilization
     - 953,144 µm², 44.7%
     - 978,305 µm², 45.9%
   * - setup / hold slack, functional mode
     - +0.392 / +0.101 ns
     - +0.336 / +0.119 ns
   * - workload power, worst static drop
     - 67.96 mW, 0.23%
     - 67.90 mW, 0.18%
   * - sign-off
     - SIGNOFF PASS (run signoff-base-04)
     - SIGNOFF PASS (run signoff-final-01)

The final revision's sign-off configuration starts from the base revision's
routed DEF and keeps its die, core, ports, pin placement and pin order, so a
whole sign-off of the final revision also checks that nothing of the outline or
pins moved. Run signoff-final-01 found no change in ports, pins, pin order or
outline. The figures in the table come from runs signoff-base-04 and
signoff-final-01, both from one ``make signoff`` on a clean checkout. The
ranking grows ``rsd_eraloc`` from 1,199 to 2,082 cells, 1.95% of the base
revision's logic as ``make check-ranking`` counts it in the same command.

Speed grade
-----------

The fast revision is the final revision's function closed with ``clk`` at
6.667 ns (150 MHz), without the revision register and the spare cells. It has
the same outline, pins, pin positions, pin order and supply straps, so the
chip can take either layout in the same place, and its sign-off checks that
against the final revision's layout. Its views come from ``make handoff
VARIANT=fast``. For the chip, four things differ:

- The core clock runs at up to 150 MHz, with the same uncertainties. The
  delivered SDC of the fast views sets that period, the port budgets in
  nanoseconds are those of the other revisions, and the scan ports in
  functional mode get 40% of 6.667 ns. The crossings between ``clk`` and
  ``hclk`` are bounded by 6.667 ns. The project's SDC files take the period
  from ``CLK_PERIOD_NS``, which the Makefile sets for this revision alone.
- The latency is 41 cycles, one more than the other revisions, and fixed in
  the same way. The rate stays one codeword every 16 cycles, about 506 MB/s of
  user data at 150 MHz.
- The clock tree, the placement, with the bank columns 86.4 µm further east,
  and with them the clock arrival at the port registers are the fast
  revision's own (run signoff-fast-05). Its supply pins are the final
  revision's, strap for strap and end for end, which ``make handoff-check``
  compares.
- ``REVISION`` reads 0, so software tells the fast revision from the final
  one by the chip's part number.

Spare cells and revision register
---------------------------------

The final revision, which goes to the chip, has 48 clusters of spare cells and
decoupling cells in its free rows, added after its timing ECO (specification,
section Spare and decoupling cells). The netlist view holds the spares and
their ties, and the GDS the decoupling cells. A later fix in the metal layers
alone uses those spares, so it keeps the base layers of the final layout.

The final revision's read-only register ``REVISION`` at 0x038 gives the
latency in cycles, the function and the metal revision (interface, section
Registers, which also gives each layout's value). Software can tell the
function from it, and a data-set buffer schedule that needs the latency can
read it.

Revision compact
----------------

``compact`` is the final revision's RTL in a smaller outline (specification,
section Compact derivative): the same ports, port budgets, clocks, modes, scan
chains and register map, and ``REVISION`` reads what the final revision
reads. The chip tells the two layouts apart by its part number. Its views
come from its own routed database, and its outline and pin positions are its
own.

.. list-table::
   :header-rows: 1

   * - item
     - ``compact``
     - released outline
   * - die
     - 1,484.16 x 1,784.16 µm, 2,647,979 µm²
     - 1,582.08 x 1,976.94 µm, 3,127,677 µm²
   * - core
     - 1,464.00 x 1,761.48 µm from (10.08, 11.34) µm
     - 1,561.92 x 1,954.26 µm from (10.08, 11.34) µm
   * - west pins, ``trk_*``
     - y 3.78 to 1,780.38, 13 pins in every 55.76 µm track slot
     - y 4.62 to 1,972.32, 61.78 µm slots
   * - east pins, ``out_*``
     - y 590.10 to 839.58, 2.52 µm apart, centred at 0.4 of the height
     - y 667.38 to 916.86
   * - north pins
     - x 120.00 to 534.72, 3.84 µm apart
     - the same
   * - supply straps
     - 17 TopMetal1 pairs at 88.3 µm from x 25.08 µm
     - 18 pairs

The order of the pins along each edge is the released one, and sign-off holds
it to the final revision's (``pin_order``). The positions follow the smaller
die, so the chip places the read-channel detectors against the 55.76 µm track
slots and the data-set buffer against the east pins of
``doc/pin_order_compact.txt``, which lists every pin with its edge, index, layer and centre. The 2.7 ns input
budget of the track ports still assumes abutting detectors. ``make handoff
VARIANT=compact`` writes the views, and ``make handoff-check`` compares its
pin order with the final revision's by edge, index and layer alone.

Make targets
------------

Every target runs from the top of a checkout. A target that builds or reads a
layout takes ``VARIANT`` (``base`` by default), and the checks run on that
layout's database.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make ci``
     - The test command. It runs signoff's lock, design, bench, mutant and
       coverage checks on the base revision beside the flow through global
       placement with its checks (unconstrained endpoints, constraints that
       match nothing, illegal macros, unconnected supplies), the equivalence
       of the placed netlist against the RTL, signoff's early run on the
       placed design, and the floorplan check with its failing case. Then it
       runs the register file's unit test with its mutants, the bridge unit
       test with the bridge before its repair as the failing case, the
       four-state run with its two failing copies, and signoff's
       design and bench checks on the final and the fast revision side by
       side.
   * - ``make signoff``
     - Rebuilds every layout, signs each one off, runs the own checks on each,
       writes and checks the hand-off views of every layout, and fails if
       anything fails (order below).
   * - ``make handoff VARIANT=base|final|fast|compact``
     - Writes one layout's views (GDS, LEF, Liberty and SPEF for the slow and
       fast corners, netlist, SDC of each mode, pin order).
   * - ``make handoff-all``, ``make handoff-check``
     - Write the views of every layout, and check them (section Views).
   * - ``make bench``, ``make bench-final``
     - Run the testbench on the base and on the final revision.
   * - ``make bench-long``
     - Runs the testbench runs outside the sign-off list (``laps``,
       ``laps_aligned`` and ``hold_three``); it fails while ``laps`` and
       ``hold_three`` do.
   * - ``make checks``
     - Runs the own checks (``check-scan``, ``check-fourstate``,
       ``check-utilization``, ``check-clocks``, ``check-ranking`` for
       ``final``, ``fast`` and ``compact``, and ``check-capture`` for
       ``fast`` and ``compact``), each also a target of its own.
   * - ``make checks-test``
     - Shows each own check failing on its bad input.
   * - ``signoff/pending``
     - Besides sign-off rows (``NAME:CHECK``), holds the project's own open
       items under plain keys. ``make check-floorplan`` reads the key
       ``utilization-place-<layout>`` and ``make check-utilization`` the key
       ``utilization-<layout>``: a missed
       utilization target listed there is reported as OPEN with the row's
       reason and does not fail; every other failure of these checks still
       fails, and so does a listed key whose target is met, so that the row
       is dropped once the item is closed (``make check-floorplan-test``,
       ``make check-utilization-test``).
   * - ``make mutants-tb``
     - Checks the mutants that the sign-off's draw leaves, by testbench runs
       and proofs.
   * - ``make final-rtl``, ``make fast-rtl``
     - Write the RTL of the final revision (``build/final/rtl``, which
       ``compact`` shares) and of the fast revision (``build/fast/rtl``) from
       ``rtl/`` and the patches in ``eco/``.
   * - ``make spare VARIANT=final|compact RTL_DIR=build/final/rtl``
     - Runs the layout through the timing ECO and adds the spare and
       decoupling cells to it, the stage before GDS.
   * - ``make supply-pins VARIANT=final``
     - Writes the final revision's supply pins from its routed layout, as a
       list for the fast revision's grid step.
   * - ``make speed-report SPEED_RUN=folder``
     - Reports the timing of a sign-off run's layout by unit, with the bank
       read paths.
   * - ``make fast-rtl``, then ``make grt VARIANT=fast RTL_DIR=build/fast/rtl
       PORT_BUFFERS_AT_PINS=1``
     - Repeats the port-buffer experiment of run grt-fast-03. The port buffers
       at the pins are off in every released layout.
   * - ``make spare-picture VARIANT=final|compact RUN=name``
     - Draws the layout with the spares marked.
   * - ``make spare-reach VARIANT=final|compact``
     - Measures how far each placed cell lies from its nearest spare cluster.
   * - ``make check-regs``, ``make check-regs-test``
     - Run the unit test of the final revision's register file, and show it
       failing on each of its six mutants.
   * - ``make final-rtl``, then ``make grt VARIANT=compact
       RTL_DIR=build/final/rtl``
     - Builds revision ``compact`` to its global route, for judging a
       floorplan. ``make gds`` with the same settings goes on through the
       timing ECO and the spare stage to GDS.

``make signoff`` works in this order:

#. It rebuilds the base revision to GDS and signs it off.
#. It applies the ranking patch and the revision register patch (``eco/``) to
   a copy of the RTL, rebuilds the final revision in the base revision's
   outline and pins, adds its spare and decoupling cells after its timing
   ECO, and signs it off against the base layout.
#. It applies the ranking patch and the pipeline patch to another copy of the
   RTL, builds the fast revision at 6.667 ns (``VARIANT=fast``) and signs it
   off against the final layout.
#. It lays out the final revision's RTL again in the compact outline
   (``VARIANT=compact``) with its own spares and decoupling cells, and signs
   that off against the final revision's pin order.
#. It runs the own checks on each layout, then writes and checks the hand-off
   views.

The functional ECO of final 1.1 (``final_eco``), its tapeout database
(``final_spare``) and the metal-only fix on it (``final_metal``) are no longer
built, and their scripts, patches and sign-off configurations run at commit
``a735532``.

Repository
----------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``rtl/``
     - the RTL, one module per file
   * - ``tb/``, ``model/``, ``tests/``
     - testbench, reference model, unit tests, proofs and test inputs
   * - ``constraints/``
     - SDC for modes ``func``, ``shift`` and ``capture``, and the core period
       of the speed grade
   * - ``flow/``
     - floorplan, pins, banks, grid, scan, clock tree, routing, ECO and
       hand-off scripts
   * - ``tools/``
     - everything that names a tool
   * - ``scripts/``
     - the project's own checks
   * - ``eco/``
     - the ranking patch, the revision register patch and the fast revision's
       pipeline patch with the scripts that apply them, and the files of the
       ECOs that build at commit ``a735532`` (section Make targets)
   * - ``signoff/``
     - sign-off configuration of each revision, locked limits and open items
   * - ``doc/``
     - specification, interface, integration notes, verification plan, design
       review, release notes
   * - ``runs/``
     - table of runs, a record of each run that decided something, sign-off
       figures
