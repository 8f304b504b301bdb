signoff-compact-01: revision compact, whole sign-off with the record
====================================================================

The first whole sign-off of revision ``compact`` (specification, section
Compact derivative), build c2 of run grt-compact-02, from commit 247eefc in
the working build folder, at 8 threads on 8 cores. The stages ran again from
synthesis, because that commit changed comments in the synthesis and flow
scripts, and gave the same routed DEF as before (sha256 ``026718fb``). A
release run cannot write the record, so this run is the whole sign-off
without the release bars and with ``--record``, which wrote ``compact``'s
rows of ``runs/signoff.csv``. Without the release bars the drc check runs the
kit's extra rules too. The frozen start is final 1.1's routed DEF (sha256
``8858ffcf``), rebuilt on this machine from the same commit.

::

   make signoff-revision VARIANT=compact RTL_DIR=build/final_metal/rtl SIGNOFF_FLAGS=--record

It took 34 minutes (17:12 to 17:46 UTC), 28 of them in the drc check, and
exited 0:

.. code-block:: text

   PASS  frozen       2 of 2 items passed        (ports: 0 changes, pin_order: 0 changes)
   PASS  goals        die_area_um2 2.648e+06 (at most 2.65e+06); die_aspect 1.2021 (1.2 to 1.3)
   PASS  slack        57 of 57 items passed
   PASS  ir           drop/VDD 0.22017 %, 2.64 mV at clkbuf_leaf_26_clk (1235.76, 468.212)
                      drop/VSS 0.19133 %, 2.3 mV at _59169_ (67.455, 1235.8)
   PASS  mutants      30 of 30 caught; control 18 of 20 caught (survivors 92 and 110 in rsd_slot)
   PASS  drc          3 of 3 items passed, 1670 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ondes_rsd-compact: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks and the targets passed in the same command:

.. list-table::
   :header-rows: 1

   * - figure
     - ``compact``
     - ``final_metal`` (run signoff-final_metal-02)
   * - die
     - 1,484.16 x 1,784.16 µm, 2,647,979 µm², aspect 1.202
     - 1,582.08 x 1,976.94 µm, 3,127,677 µm², aspect 1.250
   * - setup, worst in func at the slow corner
     - +0.182 ns
     - +0.337 ns
   * - hold, worst in capture at the fast corner
     - +0.052 ns
     - +0.061 ns
   * - power, workload, typical corner
     - 67.99 mW
     - 68.08 mW
   * - static drop VDD, VSS
     - 0.22%, 0.19%
     - 0.22%, 0.18%
   * - ``clk`` latency and skew, slow corner
     - 2.092 ns, 0.220 ns
     - 2.185 ns, 0.250 ns
   * - port registers from the mean arrival
     - 0.103 ns
     - 0.127 ns
   * - utilization, spares counted
     - 60.07% (996,204 µm²)
     - 46.56%
   * - capture flops from their read pins
     - 19.0 µm at most (``make check-capture``)
     - up to 984 µm
   * - spares, ties, decoupling cells
     - 672, 192, 40,597 (472,194 µm²)
     - 672, 192, 79,061 (947,050 µm²)
   * - wire length
     - 3.65 m
     - 3.97 m
   * - detailed route violations, DRC with extra rules
     - 0, clean
     - 0, clean

The mutant draw's two survivors in control logic are the statements of
``rsd_slot`` that the draws of final 1.1 and the fast revision left too.
``make mutants-proved SLOT_RTL_DIR=build/final_metal/rtl`` proves both
properties on this RTL and both fail on their bad inputs (verification
plan, section Mutants).

The worst setup paths are the syndrome unit's accumulation, from a pass-1
symbol register to a syndrome register (``u_syndrome.pass1_sym[111]`` to
``u_syndrome.synd[43]``, +0.182 ns; the next four are the same kind, +0.249
to +0.395 ns). The syndrome unit is split over the east strip, the channels
and the north band (specification, section Compact derivative), so its
accumulation paths are the longest wires that the smaller outline adds. The
worst VDD node is a clock leaf
buffer in the east strip beside column B; with the decoupling cells deleted
the same database reads 2.17 mV instead of 2.64 mV (run drop-final_spare-01).
The picture is ``runs/signoff-compact-01.png``.
