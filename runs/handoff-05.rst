handoff-05: the make signoff of the wide-strip fast revision, failed at the pin check
======================================================================================

One ``make signoff`` from a clean checkout of commit c7f102b, with an empty
build folder, as one command, held to 9 of the machine's 15 cores at its
pinned 8 threads. That commit carried the fast revision's wide-strip flow
(bank columns 86.4 µm east, a blockage beside the top bank's corner, a setup
repair after the ECO; run grt-fast-04) and its recorded figures (run
signoff-fast-03). Its closing lines:

.. code-block:: text

   compare_pins: final_eco and fast: FAIL, 1 differences
   base      SIGNOFF PASS ondes_rsd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   final     SIGNOFF PASS ondes_rsd-final: 31 passed; not applicable: rebuilt, levels, faults
   final_eco SIGNOFF PASS ondes_rsd-final_eco: 31 passed; not applicable: rebuilt, levels, faults
   fast      SIGNOFF PASS ondes_rsd-fast: 31 passed; not applicable: rebuilt, levels, faults
   make signoff: 156 minutes, FAIL

All four layouts passed the whole sign-off at the release bars, with their
own checks (runs signoff-base-07, signoff-final-04, signoff-final_eco-03 and
signoff-fast-04). Base, final 1.0 and final 1.1 came out to the DEFs of run
handoff-03 (sha256 ``5f575e06``, ``0a6ea659``, ``8858ffcf``), the fast
revision to ``c68e6032``, the layout of run signoff-fast-03. The lock check
compared the locked copy in all four. The views of all four read alone in
fresh sessions gave sign-off's slack to 0.0 ps in all three modes at both
corners (fast: setup +0.2626 ns in func at the slow corner, hold +0.0889 ns in
capture at the fast one), and 672 of 672 sample-port slacks were the same
under the delivered SDC and the project's.

The command failed on the pins. The pin order of all four is identical (625
pins), and final and final 1.1 match the base layout's abstract, but the
fast revision's abstract differs from final 1.1's in the shapes of ``VSS``:

.. code-block:: text

   FAIL: VSS differs in shapes:
     final_eco ... ('TopMetal1', 287.98, 11.12, 291.98, 1965.82) ... ('TopMetal1', 1170.98, 10.71, 1174.98, 1965.82) ...
     fast      ... ('TopMetal1', 287.98, 10.71, 291.98, 1965.82) ... ('TopMetal1', 1170.98, 11.12, 1174.98, 1965.82) ...
   compare_pins: final_eco and fast: FAIL, 1 differences

Each VSS strap ends at 10.71 µm where it crosses the bottom row's VSS rail,
and at 11.12 µm where a bank of the bottom pair lies under it. In final 1.1 column A (273.7 to 693.7
µm) covers the strap at 287.98 µm and the strap at 1,170.98 µm stands over
rows east of column B; with both columns 86.4 µm further east the two
straps changed sides. The other 16 VSS straps and all VDD straps are the
same. The sign-off's frozen check (ports, pins, pin order, outline) passed
on the same layout, so it does not hold the supply straps' ends; the
project's pin check does, since the chip is to take either layout in the
same place.

The fast revision went back to the flow of run signoff-fast-02 (commit
45231c9), whose pins are identical to final 1.1's (run handoff-04); the
build inputs are again those of commit 996c607, which builds as commit
a6f26d9 did. No ``make signoff`` of that state was run in this session.

Not checked here: the views of the fast revision were written and compared
but are not a release, and the timing models were not read beyond the pin
check.
