record-repaired-02: the four layouts of the mended start rules, record runs
===========================================================================

The four layouts were laid out again from the RTL of commit de111fc (the
start, end and jump rules of release 1.6), each at its pinned 8 threads, with
the whole sign-off of each at the release bars:

::

   make signoff-revision VARIANT=base
   make signoff-revision VARIANT=fast RTL_DIR=build/fast/rtl
   make signoff-revision VARIANT=final RTL_DIR=build/final/rtl
   make signoff-revision VARIANT=compact RTL_DIR=build/final/rtl

Each layout took about 6 minutes and each sign-off about 20. Detailed routing
ended with no marker in all four. Every check passed in every layout but
``record``, whose figures had moved, and the fast revision's ``frozen``,
because its run came before the final layout that it is held to existed.
Every own check and target passed; ``make check-capture`` fails on base and
final as before (design review U3).

.. code-block:: text

   FAIL  record       18 of 20 items passed, 0 s
           fail excepted_endpoints: 5891, recorded as 6317 (within 0.02)
           fail wire_length_um: 3.989e+06, recorded as 3.8944e+06 (within 7.79e+04)
   SIGNOFF FAIL ondes_rsd-base (not signed off): 29 passed; failed: record

The mend removes the per-track base register and adds the first undelivered
slot, so about 420 of the excepted endpoints went with the old registers.
Each layout's recorded checks then ran with ``--record`` in a folder of its
own, at 4 jobs:

::

   signoff run signoff/ondes_rsd_<layout>.toml --record \
       --only size,routing,power,slack,sdc,exceptions -j 4 --out build/signoff/record-<layout>

All six checks passed in each and rewrote their rows of
``runs/signoff.csv``. The base revision's run also had ``goals`` in its
list, which failed for want of the bench's figures and recorded nothing.
The figures below are the sign-off runs' (signoff-base-13, signoff-final-10,
signoff-fast-10 and signoff-compact-04; the record runs are record-base-13,
record-final-10, record-fast-11 and record-compact-05).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
     - fast
     - compact
   * - routed DEF (sha256)
     - ``1b540546``
     - ``72a8623a``
     - ``75360a4e``
     - ``05b4bbd2``
   * - setup, worst (func, slow corner)
     - +0.118 ns
     - +0.155 ns
     - +0.278 ns
     - +0.343 ns
   * - hold, worst (capture, fast corner)
     - +0.062 ns
     - +0.037 ns
     - +0.091 ns
     - +0.092 ns
   * - latency (bench)
     - 40
     - 40
     - 41
     - 40
   * - logic cells, synthesized cells
     - 43,091, 44,605
     - 43,910, 45,557
     - 44,463, 45,816
     - 43,910, 45,557
   * - utilization (own check)
     - 45.92%
     - 47.37%
     - 47.52%
     - 60.11%
   * - power on the workload
     - 67.72 mW
     - 67.50 mW
     - 75.97 mW
     - 66.56 mW
   * - wire length
     - 3.99 m
     - 4.05 m
     - 3.97 m
     - 3.65 m
   * - global route, gcell edges over capacity
     - 3, one track each
     - 9, one track each
     - none
     - 1, one track
   * - capture flops from their read pins
     - up to 200.9 µm
     - up to 191.6 µm
     - 19.0 µm
     - 19.0 µm
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The spare stage placed 48 clusters of 864 cells (11,931.5 µm²) in final and
compact, and 77,541 decoupling cells (926,297 µm²) in final and 40,728
(471,349 µm²) in compact.

A new survivor of the control draw in every revision is 102: the condition
of ``flushed_head <= head_start`` stuck at 1, so slot control's copy of the
head from before a flush follows the head. It changes the hand-over of a
track that jumped at a start and is still held absent for its skipped slots
when an idle flush begins. The bench had no such case when these runs were
made.
