signoff-base-02: second whole sign-off run
==========================================

The layout of signoff-base-01 with its fixes: a buffer at every scan port,
both port resets held released by case analysis in the shift SDC, the ECO with
limit repair and timing on a SPEF file, rows cut back 3 um at the banks' pin
and back edges, and channels of 60.9 um with backs 5.9 um apart, within the
floorplan check's 60 +/- 1 and 5 +/- 1 um. The global route ended with one
gcell edge one track over, the detailed route with no marker. The ECO found 110
hold misses (worst +0.05 ns against the 0.1 ns margin) and added 1,570 hold
buffers. Standard-cell area 936,911 um2 (45.9%).

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 206 s
   PASS  slack        36 of 36 items passed, 211 s
   PASS  clocks       16 of 16 items passed, 402 s
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   FAIL  crossings    7 of 8 items passed, 110 s
     fail other/rst_n: rst_n, hresetn: matches no crossing that an earlier
          entry has not taken

=====================================  ===========  ===========
Timing, extracted (ns)                 setup        hold
=====================================  ===========  ===========
func, slow                             +0.453       +0.323
func, typical                          +1.748       +0.216
func, fast                             +2.000       +0.114
shift, slow                            +5.997       +0.323
shift, fast                            +6.944       +0.114
=====================================  ===========  ===========

================================  ==============  ==============
Figure                            signoff-base-01 signoff-base-02
================================  ==============  ==============
worst setup slack, func (ns)      +0.420          +0.453
worst hold slack, fast (ns)       +0.078          +0.114
recovery, shift (ns)              -3.875          met
capacitance misses                4               0
unbuffered ports                  2               0
static drop VDD / VSS (%)         passed          0.18 / 0.24
workload power (mW)               65.6            66.0
================================  ==============  ==============

The crossing entry for the shift mode named the two port resets, which now
cross nothing there because the shift SDC holds them at 1. The entry was
removed, and the reset entry keeps ``modes = ["func"]``.

All other checks passed: lock, design, size, placement, structure, grid,
antenna, bench, equiv, macros, parasitics, gatesim, corners, coverage, power,
constrained, exceptions, sdc, rtl, mutants, lvs and drc (the kit's deck with
its extra rules, 2,350 s, no marker; the four NW.b1 markers of signoff-base-01
are gone). The record check could not run, because runs/signoff.csv did not
exist yet:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
     error run: runs/signoff.csv has no row for ondes_rsd-base: run once with
           --record, and commit it
   SIGNOFF FAIL ondes_rsd-base (not signed off): 28 passed; failed: crossings,
   record; not applicable: frozen, rebuilt, levels, faults

On the same layout, with the crossing entry removed, a run of the checks that
give the recorded figures (``--only bench,size,structure,crossings,slack,
exceptions,constrained,sdc,clocks,electrical,placement,routing,power,ir,goals,
record --record --out build/signoff/record``) passed all 15 and wrote the 17
figures to runs/signoff.csv:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 50 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL ondes_rsd-base (not signed off): 15 passed

Not done: a whole run on this configuration after the two changes, which would
be the first that can end in SIGNOFF PASS. The global route keeps one gcell edge
one track over, which no sign-off check judges.
