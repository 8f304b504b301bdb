record-repaired-01: the four layouts of the repaired RTL at 8 threads, record runs
==================================================================================

The build folder was lost with its machine, so the four layouts of release
1.5 were laid out again from commit 92cdec7 (the scan port buffers kept from
timing repair changes the placement stage of every layout), each at its
pinned 8 threads, two at a time on 7 cores each:

::

   make gds VARIANT=base THREADS=8
   make final-rtl fast-rtl
   make gds VARIANT=final RTL_DIR=build/final/rtl THREADS=8
   make gds VARIANT=fast RTL_DIR=build/fast/rtl THREADS=8
   make gds VARIANT=compact RTL_DIR=build/final/rtl THREADS=8

Each took about 6 minutes. Detailed routing ended with no marker in all
four. The spare stage of final and compact placed 48 clusters of 864 cells
(672 spares and 192 ties); it added 78,152 decoupling cells (934,688 µm²) to
final and 40,157 (464,886 µm²) to compact.

The main figures moved from the rows of ``runs/signoff.csv`` (written by
the layouts of release 1.4 and by the repaired layouts that were lost), so
each layout's recorded checks ran with ``--record`` in a folder of its own,
four runs side by side at 4 or 3 jobs (about 20 minutes):

::

   signoff run signoff/ondes_rsd_<layout>.toml --record \
       --only bench,size,placement,routing,slack,power,constrained,exceptions,goals,record \
       -j 4 --out build/signoff/record-<layout>

All passed and rewrote their rows of ``runs/signoff.csv``. The
utilization is ``make check-utilization`` on the same DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
     - fast
     - compact
   * - routed DEF (sha256)
     - ``f02e9847``
     - ``abe61bdd``
     - ``1f74f117``
     - ``c1f7ab56``
   * - setup, worst (func, slow corner)
     - +0.161 ns
     - +0.294 ns
     - +0.291 ns
     - +0.172 ns
   * - hold, worst (capture, fast corner)
     - +0.060 ns
     - +0.068 ns
     - +0.050 ns
     - +0.064 ns
   * - latency (bench)
     - 40
     - 40
     - 41
     - 40
   * - logic cells, synthesized cells
     - 43,031, 44,712
     - 43,933, 45,959
     - 44,533, 46,175
     - 43,933, 45,959
   * - utilization (cells and spares over the core less the banks)
     - 45.63%
     - 47.08%
     - 48.16%
     - 60.51%
   * - power on the workload
     - 68.14 mW
     - 69.26 mW
     - 76.30 mW
     - 68.58 mW
   * - wire length
     - 3.89 m
     - 4.00 m
     - 4.08 m
     - 3.74 m
   * - gcell edges over adjusted capacity after global route (free tracks left)
     - 1
     - 12
     - 0
     - 1

Base closes with less setup slack than its 4-thread layout of run
signoff-base-11 (+0.355 ns): the placement and repair differ with the thread
count. Fast at 48.16% is within the 2% that its check allows over 48%, since
it carries no spares; the final layout holds 48% with its spares.
