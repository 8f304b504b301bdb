bench-repairs-01: the repair cases of slot control and the track front end
=========================================================================

Five faults of slot control and the track front end lost codewords or passed
them wrong (specification, sections Data sets and slots and Release, as they
read after commit 011662b). Each got a case in ``tb/repair_runs.svh``, built
from its failing input, and each case was run on the RTL before the repair
and after it, in the simulator that sign-off uses.

What was run
------------

Before: copies of ``rtl/`` and of the final revision's RTL as committed at
a735532 (``eco/apply_final_metal.sh``), with the bench of commit da131c2.
After: ``rtl/`` of commit 011662b, the final revision with
``eco/final_revision.patch`` and the fast revision at 6.667 ns. Each case
checks every codeword against the model, counts the codewords that come out
against those sent, and reads the registers that the fault names.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - base before
     - final before
     - after (base, final, fast)
   * - ``flush_marks``
     - ``IDLE_LIMIT`` 1, ``DS_LEN`` 16; track 19 stops in codeword 1, track
       30 after codeword 4
     - 18 errors
     - 18 errors
     - 0
   * - ``masked_starts``
     - track 8 masked, three starts 8 cycles apart, then three data sets of
       53
     - 2,584 (265 codewords out for 159 sent)
     - 2,586
     - 0
   * - ``missed_start``
     - ``DS_LEN`` 78, track 11 without the flag on data set 1
     - 794
     - 782
     - 0
   * - ``silent_data_set``
     - ``DS_LEN`` 4, track 14 silent through data set 2
     - 34
     - 34
     - 0
   * - ``open_slots``
     - 64 codewords, a core reset, a read of 6 at ``DS_LEN`` 8
     - 2
     - 16
     - 0
   * - ``start_postpones_flush``
     - ``IDLE_LIMIT`` 1 to 3, every track starts at A + 16 × L + 1
     - 211
     - 0
     - 0

The final RTL before the repair also fails every REVISION read there, since
it reads 0x0001_0328 and the bench expects 0x0000_0728. Only the per-case
counts above are the faults.

Two cases of run ``slots`` expected the old behaviour and were changed with
the repair: case 1 (a start 17 edges after the last symbol) and case 2 (a
start before the skew release) now expect the stopping track absent in the
slot it jumped past, 10 erasures and corrected, where they expected 9 flags,
one error and an uncorrectable codeword.

The cases first ran as a thirteenth bench run, ``repairs``. Sign-off takes
twelve runs at most, so from commit 4e7e69c they run inside ``slots``, after
its cases 1 to 5 and a core reset. All twelve runs then passed on the
repaired base RTL in 10 seconds together, ``slots`` taking 4.5 of them.

Not checked
-----------

A track that misses a whole data set and then also misses the start flag of
the next one is not covered: it is not at the end of its data set by the
rule that the start uses, so it writes its next symbols at its old pointer
with its rotation running on. It takes two faults on one track. The model
(``model/rsd_model.py``) was not brought to the repaired rules, so these cases
rest on the bench's own expectations.
