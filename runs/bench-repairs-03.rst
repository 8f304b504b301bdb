bench-repairs-03: a returning track's skipped slots and the end of a long data set
================================================================================

Two faults of slot control and the track front end remained in the RTL of
release 1.6. A returning track's hold followed its latest start, so when it
started the next data set while a long queue drained, the hold over slots that
it had never delivered ended early and old words with a matching lap were read
as its symbols. At DS_LEN above 256 a masked or absent track that missed its
start flag never found the end of its data set, because only a track that slot
control waited for looked for it, and its rotation ran on into other tracks'
words. Each got a case in ``tb/repair_runs.svh`` (commit e0abfd2, which also
brought ``absent_long``, the absent form of the second fault), written
from the specification and the failing input, and each was run alone
(``+case=NAME``) before the mend and in the whole run ``slots`` after it, in
Verilator.

What was run
------------

Before: ``rtl/`` of commit 455f530 (release 1.6) and the final revision made
from it with ``eco/apply_final.sh``, with the bench of commit e0abfd2, each
case alone with ``+error_lines=100000``. After: ``rtl/`` of commit 980646c
and its final revision, the twelve runs of the sign-off list with the same
bench.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - base before
     - final before
     - after (base, final)
   * - ``return_hold``
     - after a read that writes every bank word and a core reset, DS_LEN 8
       and then 24 at SKEW_LIMIT 56, track 18 silent from its sixth symbol
       to its flagged start of codeword 72
     - 193 errors: at DS_LEN 8 codewords 32 to 63 uncorrectable (112 of 144
       decoded), at 24 codewords 54 to 63 (134 of 144)
     - 193 errors, the same
     - 0, 0
   * - ``masked_long``
     - DS_LEN 300, track 5 masked, sending in step, its first symbol of data
       set 1 without the flag
     - 1,375 errors: every codeword of data set 1 with ``out_nerase`` 4,
       262 uncorrectable and 2 wrong without a flag (366 of 630 decoded)
     - 1,375 errors, the same
     - 0, 0
   * - ``absent_long``
     - DS_LEN 300, SKEW_LIMIT 48, track 13 absent by the skew release of slot
       6, back in step within data set 0 and still absent at its first
       symbol of data set 1, sent without the flag
     - 1,583 errors: all 300 codewords of data set 1 uncorrectable (330 of
       630 decoded)
     - not run
     - 0 in base; final in its sign-off's bench

.. code-block:: text

   return_hold at DS_LEN 8: 144 codewords sent, 144 out: 112 decoded, 32 uncorrectable, 0 wrong without a flag
   return_hold at DS_LEN 24: 144 codewords sent, 144 out: 134 decoded, 10 uncorrectable, 0 wrong without a flag
   masked_long: 630 codewords sent, 630 out: 366 decoded, 262 uncorrectable, 2 wrong without a flag

After the mend all 2 × 144 codewords of ``return_hold`` decode, with track 18
erased in codewords 2 to 71 and present from 72 on, and all 630 of
``masked_long`` decode with exactly track 5's two positions erased. The twelve
runs of the sign-off list pass in both revisions, with ``slots`` case 5 (a
pending track whose base lies below R) included.

``absent_long`` came after the runs of the twelve-run list above. It was run
alone on both RTLs in the base revision, and the whole run ``slots`` with it
ends at 959 µs of its 1 ms watchdog. The whole sign-offs of the four layouts
(record-repaired-03) run it in every revision.

Not run: ``absent_long`` on the final revision of release 1.6, the cases on
the fast revision alone (its sign-off runs the bench),
and a case in which a track jumps or returns again before the hand-over has
passed its skipped slots (verification plan, section Not covered).
