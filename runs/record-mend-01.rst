record-mend-01: the four layouts of the far-start and second-range mend
=======================================================================

The four layouts were laid out again from the RTL of commit ``a4f6090``, each
at its pinned 8 threads, in the same outlines, pins, patches and flow
settings as release 1.7, one after the other in one build folder:

::

   make gds VARIANT=base
   make gds VARIANT=final RTL_DIR=build/final/rtl
   make gds VARIANT=fast RTL_DIR=build/fast/rtl
   make gds VARIANT=compact RTL_DIR=build/final/rtl

Each took 10 to 20 minutes from synthesis to GDS, the later ones beside
bench builds and record runs. Detailed routing ended with no marker in all
four, and the flow's timing read no miss.

Records
-------

Each layout's recorded figures were renewed in a folder of its own at 3 to 4
jobs, base in two steps and the others in one:

::

   signoff run <config> --record --only size,routing,power,slack,sdc,exceptions[,placement,constrained] -j 4 --out build/signoff/record-<layout>

A whole sign-off with ``--release --record`` is refused (``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your
own``). The record run of ``compact`` failed ``slack``:

.. code-block:: text

   FAIL  slack        56 of 57 items passed, 2058 s
           fail setup/func/slow_1p08V_125C: -0.11965 ns (at least 0), u_slot.history[31]$_DFF_PP0_/Q to u_slot.desc_absent[3]$_DFFE_PP_/D; 6 of 18430 endpoints miss, by 0.4549 ns in all

The path runs from the hand-over history through the absent vector's
selection into ``desc_absent``, with a ``sdfrbpq_1`` driving 148 fF at a
0.77 ns slew and a ``buf_1`` driving 142 fF. The flow's own extraction read
the layout's worst end at +0.34 ns (stage ``eco``), a gap of at least
0.46 ns to sign-off's slow corner, where fast had shown 0.32 ns. Commit
``c5c1323`` gives ``compact`` fast's setup repair on the routed database
(``flow/eco_setup.tcl``) with a margin of 0.6 ns, that gap and 2% of the
period. It resized six cells and added 100 hold buffers, read +0.35 ns
before and +0.78 ns after on the flow's extraction, and the record run
that followed read +0.286 ns setup and +0.027 ns hold. Only the stages from
``eco`` on ran again.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
     - fast
     - compact
   * - routed DEF (sha256)
     - ``d45eeba4``
     - ``0af2f633``
     - ``6d1161b1``
     - ``063db18d``
   * - synthesized cells, area with banks
     - 52,006, 1,778,716 µm²
     - 52,787, 1,793,158 µm²
     - 52,575, 1,797,880 µm²
     - as final
   * - utilization, routed (own check)
     - 52.22%, against 44 ± 2
     - 53.88%, against 48 at most
     - 54.35%, against 50 at most
     - 68.61%, against 60 ± 2
   * - utilization, placed (own check)
     - 49.0%, against 41.5 ± 2
     - 50.0%, against 44.5 ± 2
     - 51.7%, against 44.5 ± 2
     - 64.2%, against 56 ± 2
   * - global route, gcell edges over capacity
     - 9 (10 tracks, at most 3 on one)
     - 2, one track each
     - 3, one track each
     - 1, two tracks
   * - capture flops from their read pins
     - up to 202.7 µm
     - up to 186.3 µm
     - 19.0 µm
     - 19.0 µm

Release 1.7 read 48.23%, 49.48%, 50.15% and 63.37%. Each track gains a
second range of skipped slots (8-bit start and end and a valid flag) and the
far flag, 18 flops, and slot control the 16-bit distance of the head base
below R, so synthesis of the base revision grows from 1,708,777 to 1,778,716
µm² with banks (+69,939, 4.1%). The final layout's placement now misses its
44.5 ± 2 as well, and is listed open in ``signoff/pending`` with the
others.

Whole sign-offs
---------------

Each layout's whole sign-off then ran with ``make signoff-revision``, one at
a time at the release bars. The first attempt of base was started with
``SIGNOFF_FLAGS="--release --record"`` and refused as above; the second
found that attempt's ``verdict.txt`` in its folder and stopped (``holds files
that signoff did not write``); the folder was emptied and the third ran.

.. list-table::
   :header-rows: 1

   * - run
     - layout, commit
     - verdict
     - time
     - mutants, all and control
   * - signoff-base-17
     - base, ``c5c1323``
     - SIGNOFF PASS, 30 passed
     - 45 min at 11 jobs, beside record runs and the ``compact`` ECO
     - 27 of 30, 18 of 20 (survivors 4, 27, 29, 94, 100)
   * - signoff-final-13
     - final, ``c5c1323``
     - SIGNOFF PASS, 31 passed
     - 51 min at 12 jobs, beside CI and the hand-off views
     - 28 of 30, 18 of 20 (survivors 27, 29, 94, 100)
   * - signoff-fast-13
     - fast, ``aa32304``
     - SIGNOFF PASS, 31 passed
     - 36 min at 14 jobs
     - 29 of 30, 19 of 20 (survivors 28, 94)
   * - signoff-compact-07
     - ``compact``, ``aa32304``
     - PASS
     - 40 min at 14 jobs, beside the final draw's mutants
     - 29 of 30 and 19 of 20 (survivors 27 and 94)

Survivors 27 and 28 are ``fresh_jump`` of track 13 stuck at 1, 4 a bit of the
syndrome unit's erasure class and 94 the statement of mutant 92 of earlier
draws. 29 and 100 are bit 4 of track 2's later range end stuck at 0 and the
clock-gate enable of track 30's later range end stuck at 1; the hold cases
of commit ``aa32304`` catch both, and the base and final draws run again
with that bench (``signoff run --only mutants``) caught 28 of 30 and 19 of
20, and 29 of 30 and 19 of 20 (runs mutants-base-hold-01 and
mutants-final-hold-01). Own checks and targets passed on every layout, with
utilization reported OPEN as listed in ``signoff/pending``.


The hand-off views of all four were written again (``make handoff-all``) and
checked (``make handoff-check``, run handoff-14) against the reports of
signoff-base-17 and signoff-final-13 and of the record runs of fast and
``compact`` on the same DEFs: every mode at both corners equal to 0.0 ps,
672 of 672 port slacks the same with the delivered SDC, the pins of base,
final and fast identical and ``compact``'s order equal to final's.

Verdict lines of the four runs:

.. code-block:: text

   SIGNOFF PASS ondes_rsd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ondes_rsd-final: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ondes_rsd-fast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ondes_rsd-compact: 31 passed; not applicable: rebuilt, levels, faults
   PASS  slack        57 of 57 items passed, 1558 s
   PASS  mutants      2 of 2 items passed, 1991 s
