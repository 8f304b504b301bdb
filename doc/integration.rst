Ondes-RSD integration notes
===========================

Ondes-RSD is one hard block placed between the read-channel detectors (west)
and the data-set buffer (east). This page gives what chip integration needs to
place, power, clock and time it. Ports and registers are in the interface
document, and the reasons behind the floorplan are in the specification.

Views
-----

``make handoff`` builds the hand-off views of a revision (``VARIANT=base`` or
``VARIANT=final``) from the routed database into ``build/handoff/VARIANT/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``ondes_rsd.gds`` (the 16 banks merged in)
   * - abstract
     - ``ondes_rsd.lef``
   * - timing
     - ``ondes_rsd_slow.lib``, ``ondes_rsd_fast.lib`` (each written in a
       session with that corner alone)
   * - netlist
     - ``ondes_rsd.v`` (with scan and clock tree, without fill)
   * - parasitics
     - ``ondes_rsd.spef`` (the platform's extraction rules, shared by both
       timing views)
   * - constraints
     - ``ondes_rsd_func.sdc``, ``ondes_rsd_shift.sdc`` and the shared
       ``ondes_rsd_common.sdc``
   * - pin order
     - ``pin_order.txt`` (edge, index, port, layer, position)

Outline and pins
----------------

The block is a rectangle about 1.25 times as tall as wide. The outline and pin
positions are the same in both revisions, and the final revision is checked
against the base layout for it. Pins are on Metal2 to Metal5.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - order
   * - west
     - ``trk_*``
     - track 0 at the north end; each track's symbol, valid, dropout, quality
       and data-set start pins together
   * - east
     - ``out_*``
     - data bits in order, then tag and status
   * - north
     - AHB-Lite, ``irq``, ``scan_*``, ``test_mode``, ``clk``, ``rst_n``,
       ``hclk``, ``hresetn``
     - as in ``pin_order.txt``

The committed ``doc/pin_order.txt`` is the pin order of the fixed outline, with
the layer and centre of every pin. ``make handoff`` writes the same file from
the database it builds.

Power
-----

The block's supply pins are the TopMetal1 straps ``VDD`` and ``VSS`` over the
whole core. The chip grid on TopMetal2 connects to them. Signals never use
TopMetal1 or TopMetal2, and the block draws nothing above TopMetal1. The
static drop inside the block is held to 3% per rail at the workload's power
when it is fed over the TopMetal1 pins, and the chip's own drop adds to that,
so the chip grid must keep its share below the chip's total budget.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``clk``
     - core clock, 133 MHz, 0.23 ns setup uncertainty
   * - ``hclk``
     - AHB clock, 100 MHz, 0.3 ns setup uncertainty, asynchronous to ``clk``
   * - ``rst_n``
     - core reset, asynchronous assertion, released by the block's own
       synchronizer
   * - ``hresetn``
     - AHB reset, asynchronous assertion, released by the block's own
       synchronizer; timed as an AHB input as well

Both clocks have their own trees inside the block. The port budgets below
count from the mean clock arrival at the block's registers, so the chip must
deliver the clock to the ``clk`` and ``hclk`` pins with the insertion delay
that the block's timing views state.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``trk_*``
     - ``clk``
     - 2.7 ns input delay (the detectors abut)
   * - ``out_*``
     - ``clk``
     - 3.0 ns output delay
   * - AHB-Lite, ``irq``
     - ``hclk``
     - 5.0 ns input and output delay
   * - ``scan_*``, ``test_mode``
     - their chain's clock
     - 40% of the period in every mode

Every input enters a flop and every output leaves a flop, with at most a
buffer between the flop and the pin.

Test
----

Full scan has 8 chains: 0 to 6 on ``clk`` and 7 on ``hclk``, from
``scan_in[i]`` to ``scan_out[i]``. Shift runs at 50 MHz with ``scan_en`` and
``test_mode`` at 1. ``test_mode`` makes both resets bypass their
synchronizers. The SRAMs are not scanned and have their BIST ports tied off.
In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are tied to 0.
