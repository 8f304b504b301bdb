bench-reset-idle-01: a core reset in the cycle that ends an idle flush
======================================================================

A copy of slot control whose idle event flag (``ev_idle``) keeps its value
through a core reset passed every run of CI at commit 64d7ec0. The flag is
high for one cycle when an idle flush ends, so the fault shows only when the
core reset falls in that cycle, or at power-up, where the flag starts
unknown. In both cases the register file counts one idle flush at the first
edge after the reset, and ``IDLE_COUNT`` reads 1 (unknown at power-up) and
``IRQ_STATUS`` bit 3 is set, against the interface document's reset values
(section Resets). No run reset the core at that cycle, and the four-state
run read only ``ID``, while ``irq`` stays 0 with ``IRQ_ENABLE`` at 0.

We added two cases from the interface document, without changing the RTL:
the last part of ``reset_core`` (commit 1c7c0c8) and the register reads of
the four-state run (commit 41e65b6). The verification plan describes both in
sections Core reset at an event and Four-state run. The mutated copy is
mutant ``idle`` of ``tests/mutants/make_copy.sh``, the line
``ev_idle <= 1'b0;`` of the core reset removed.

What was run
------------

All on the RTL of ``rtl/`` (unchanged since commit 980646c) and the final
revision made from it with the two eco patches, on 2026-12-25.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
   * - ``reset_core`` alone, Verilator, bench of 1c7c0c8
     - base, final
     - BENCH PASS, 4.4 s and 4.1 s (63 µs simulated)
   * - the same
     - mutant ``idle``, base and final
     - BENCH FAIL, 3 errors, at offset 40 alone
   * - ``reset_core`` of the bench before 1c7c0c8
     - mutant ``idle``, base
     - BENCH PASS
   * - the twelve runs of the sign-off list, Verilator
     - base
     - all BENCH PASS in 52 s, ``reset_core`` 4.3 s
   * - ``make check-fourstate``
     - base, final
     - FOURSTATE PASS, 52 registers read twice, under a second
   * - ``make check-fourstate-test``
     - both bad copies, base and final
     - both fail, under a second
   * - ``make -f tools/sim.mk mutants-caught`` (run mutants-tb-04)
     - RTL and mutants 1, 5, 16, 3f, ``idle``, ``idlef``
     - exit 0 after 5805 s on 3 cores beside the other runs: BENCH PASS on the
       RTL and BENCH FAIL on every mutant
   * - CI from a fresh clone of d4e2e3f (run ci-20)
     - base, final, fast
     - exit 0 after 1289 s
   * - ``signoff run ... --only gatesim`` with ``-j 3`` or ``-j 4``, on the
       synthesized and routed netlists (gatesim-base-01, gatesim-final-01,
       gatesim-fast-01, gatesim-compact-01)
     - base, final, fast, ``compact``
     - PASS, 24 of 24 items in each (every run from three random starts and
       from all ones), 995 s, 1456 s, 1367 s and 1437 s
   * - ``signoff run ... --only mutants,coverage`` (mutcov-final-01,
       mutcov-fast-01, mutcov-compact-01)
     - final, fast, ``compact``
     - PASS in each: lines 99.6%, branches 99.8%, mutants 29 of 30 and 19
       of 20 in control (survivors ``fresh_jump``, 24 or 25 in fast, and
       94), as in the sign-offs

The first pass of the new part finds ``irq`` high 45 edges after the last
symbol, and the sweep resets the core at edges 30 to 45. On the mutant:

.. code-block:: text

   idle flush seen at irq 45 edges after the last symbol
   ERROR t=47208000 cycle=6279: IRQ_STATUS after a core reset 40 edges after the last symbol (024) reads 00000008, expected 00000000
   ERROR t=47928000 cycle=6375: IDLE_COUNT after a core reset 40 edges after the last symbol (05c) reads 00000001, expected 00000000
   ERROR t=48068000 cycle=6394: irq high with every status bit enabled after a core reset 40 edges after the last symbol
   core reset swept from 30 to 45 edges after the last symbol, irq at each reset 0000000000000011
   BENCH FAIL

The gate simulation of each layout reports every run passing on both
netlists, for example in base:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 995 s
   synth/test=reset_core: passes from seed1, seed2, seed3, ones
   final/test=reset_core: passes from seed1, seed2, seed3, ones

In the four-state run the same copy fails at the first register reads:

.. code-block:: text

   1108000: register IRQ_STATUS reads unknown: 0000000X
   1908000: register IDLE_COUNT reads unknown: xxxxxxxx
   check-fourstate-test: both RTL copies without a reset fail

CI run ci-20 ran the four-state run and its failing copies, and signoff's
bench, coverage and mutants checks on the base revision and its bench on
final and fast, all with the new part. The bench checks passed 16 of 16
items in each revision, coverage read 99.6% of lines and 99.8% of
branches, and the mutant draw caught 28 of 30 and 19 of 20 in control, with
survivors 4, 24 (``fresh_jump``) and 94, as in signoff-base-16. The
floorplan check reported the base placement's 45.6% as OPEN, as in ci-19.

The layouts were rebuilt in an empty build folder on this machine for the
gate simulation, from the same inputs, and their routed DEFs match those of
record-repaired-03: base ``25cfbdec``, final ``2ee1eaf1``, fast ``4e54ae14``
and ``compact`` ``3e6e7829``. Each build to GDS took 8 to 9 minutes at 8 threads.

Not run
-------

Only the end of an idle flush is swept. A core reset in the cycle of
another event (a codeword out, a dropped symbol, a skew release, an erased
symbol) has no sweep. The whole sign-off of each layout was not run again,
so its other checks stand on runs signoff-base-16, signoff-final-12,
signoff-fast-12 and signoff-compact-06, which ran the bench before the new
part. The proofs of ``make -f tools/sim.mk mutants-tb`` were not run again,
as the RTL that they read is unchanged. The four-state run was not run on
the fast revision.
