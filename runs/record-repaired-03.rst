record-repaired-03: the four layouts of the skipped-slot and codeword-count mend
==============================================================================

The four layouts were laid out again from the RTL of commit 980646c, each at
its pinned 8 threads, in the same outlines, pins, patches and flow settings as
release 1.6:

::

   make gds VARIANT=base
   make gds VARIANT=final RTL_DIR=build/final/rtl
   make gds VARIANT=fast RTL_DIR=build/fast/rtl
   make gds VARIANT=compact RTL_DIR=build/final/rtl

Each layout took 10 to 11 minutes from synthesis to GDS, final and fast side by
side. Detailed
routing ended with no marker in all four. Each layout's recorded figures were
then renewed in a folder of its own, at 4 jobs, in two steps:

::

   signoff run <config> --record --only size,routing,power,slack,sdc,exceptions -j 4 --out build/signoff/record-<layout>
   signoff run <config> --record --only placement,constrained -j 3 --out build/signoff/record2-<layout>

The first step alone left the cell area (check ``placement``) and the timed
endpoints (check ``constrained``) at the figures of release 1.6, and the whole
sign-off of the base layout that followed it failed ``record`` on those two
alone:

.. code-block:: text

   FAIL  record       18 of 20 items passed, 0 s
           fail cell_area_um2: 1.0283e+06, recorded as 9.7292e+05 (within 1.95e+04)
           fail timed_endpoints: 56252, recorded as 53620 (within 1.07e+03)
   SIGNOFF FAIL ondes_rsd-base (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every other check of that run passed, with mutants 28 of 30 and 19 of 20 in
control logic (run signoff-base-15).

A script that was to start the next sign-off once the final layout's had
ended matched a line of the make recipe instead, and started the base
layout's second sign-off beside it. It was stopped after about 30 seconds,
and nothing of it is used, but its start emptied the first base sign-off's
folder and log. The lines quoted above, and its figures in runs/runs.csv,
were read before that.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
     - fast
     - compact
   * - routed DEF (sha256)
     - ``25cfbdec``
     - ``2ee1eaf1``
     - ``4e54ae14``
     - ``3e6e7829``
   * - setup, worst (func, slow corner)
     - +0.173 ns
     - +0.403 ns
     - +0.356 ns
     - +0.289 ns
   * - hold, worst (capture, fast corner)
     - +0.042 ns
     - +0.051 ns
     - +0.060 ns
     - +0.100 ns
   * - synthesized cells
     - 46,736
     - 47,991
     - 48,174
     - 47,991
   * - cell area (sign-off placement)
     - 1,028,340 µm²
     - 1,054,890 µm²
     - see its run
     - see its run
   * - utilization (own check)
     - 48.23%, against 44 ± 2
     - 49.48%, against 48 at most
     - 50.15%, against 50 at most
     - 63.37%, against 60 ± 2
   * - power on the workload
     - 69.64 mW
     - 69.37 mW
     - 78.19 mW
     - 68.27 mW
   * - wire length
     - 4.22 m
     - 4.30 m
     - 4.20 m
     - 3.90 m
   * - global route, gcell edges over capacity
     - 2, one track each
     - 3, one track each
     - none
     - 1, one track

Release 1.6 read 45.92%, 47.37%, 47.52% and 60.11% (record-repaired-02).
Each track gains a 12-bit codeword count and the 8-bit end of its skipped
slots, and loses its 5-bit rotation register and its end latch, so it has 86
flops against 72 and 6,567 µm² against 5,132 in synthesis, and synthesis of the base revision grows from 1,669,039 to
1,708,777 µm² with banks (+39,738, 2.4%). Clock gates, buffers and hold
repair add the rest. No layout meets its utilization target now, and the
placements of base, fast and compact read 45.6%, 46.9% and 59.5% against
the 41.5 ± 2, 44.5 ± 2 and 56 ± 2 that ``make check-floorplan`` holds them to
(final's 46.3% passes against 44.5 ± 2). The outlines are locked, so the
layouts stay in them. Every other own check passes on each layout (``make
-k own-checks``: scan, four-state, clock reports and, outside base, the
ranking share), and so does every other target (``make targets``).

Whole sign-offs
---------------

After the records, each layout's whole sign-off ran with ``make
signoff-revision``, one at a time: final at 8 jobs beside the last record
runs, the others at 14 jobs alone.

.. list-table::
   :header-rows: 1

   * - run
     - layout, commit
     - verdict
     - time
     - mutants, all and control
   * - signoff-final-12
     - final, ``65e0f3e``
     - SIGNOFF PASS, 31 passed
     - 60 min
     - 29 of 30, 19 of 20
   * - signoff-compact-06
     - ``compact``, ``9a5816c``
     - SIGNOFF PASS, 31 passed
     - 25 min
     - 29 of 30, 19 of 20
   * - signoff-fast-12
     - fast, ``9a5816c``
     - SIGNOFF PASS, 31 passed
     - 22 min
     - 29 of 30, 19 of 20
   * - signoff-base-16
     - base, ``9a5816c``
     - SIGNOFF PASS, 30 passed
     - 27 min
     - 28 of 30, 19 of 20

.. code-block:: text

   SIGNOFF PASS ondes_rsd-final: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ondes_rsd-compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ondes_rsd-fast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ondes_rsd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The survivors are ``fresh_jump`` of track 13 stuck at 1 (24, and 25 in fast)
and 94 in control logic, ``handover`` stuck at 1 in the write of the release
queue's entries, the statement of mutant 92 in the draws of release 1.6,
and in base 4, a bit of the syndrome unit's erasure class. Each layout's own checks and targets, run again with
``make -k``, fail on utilization alone:

.. code-block:: text

   Utilization    at most 48% (about 48%)    49.48%    missed    6_final.def of final
   Utilization    60 +/- 2%                  63.37%    missed    6_final.def of compact
   Utilization    at most 50% (about 48%)    50.15%    missed    6_final.def of fast
   Utilization    44 +/- 2%                  48.23%    missed    6_final.def of base

``make handoff-all`` and ``make handoff-check`` (run handoff-13) found the
views of all four, read alone in a fresh session, equal to the sign-off
slack in every mode at both corners, the delivered SDC equal to the
project's at 672 of 672 sample ports, the pins of base, final and fast
identical, and ``compact``'s pin order equal to final's.

Not run: a release run from a clean checkout, and a run of ``.ci/run`` on
these commits.
