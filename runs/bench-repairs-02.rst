bench-repairs-02: the slot cases of the start, end and jump rules
=================================================================

Four more faults of slot control and the track front end lost or misfiled
codewords with the rules of release 1.5: a base compared with the head base
modulo 256, a track silent through a data set that then missed a start flag,
an absent track at DS_LEN 300 that rolled over early, and a start that left a
track absent in the queued slots that it had delivered. Each got a case in
``tb/repair_runs.svh`` (commit fafad40), written from the specification and
the failing input, and each was run alone (``+case=NAME``) on the RTL before
the mend and in the whole run ``slots`` after it, in Verilator.

What was run
------------

Before: ``rtl/`` of commit d665453 and the final revision made from it with
that commit's ``eco/apply_final.sh``, with the bench of commit fafad40, each
case alone with ``+error_lines=100000``. After: ``rtl/`` of commit de111fc
and its final revision, the whole run ``slots`` with the same bench.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - base before
     - final before
     - after (base, final)
   * - ``head_wrap``
     - DS_LEN 128, track 26 absent from codeword 33 of data set 0 and silent
       through data set 1
     - 260 errors: track 26 erased in all 128 codewords of data sets 2 and
       3, ``DROP_COUNT`` 512, ``TRACK_ABSENT`` 0400_0000 at the end
     - 260 errors, the same
     - 0, 0
   * - ``silent_unflagged``
     - DS_LEN 6 and 23, track 8 silent through data set 1, first symbol of
       data set 2 without the flag
     - 56 errors: 6 and 23 codewords with positions of another track changed
     - 56 errors, the same
     - 0, 0
   * - ``lost_stretch``
     - DS_LEN 300, track 19 loses codewords 32 to 172 of data set 0
     - 7,468 errors: 944 codewords out for 900 sent, 294 decoded, 589
       uncorrectable, 61 wrong without a flag
     - 7,469 errors: 944 out, 294 decoded, 570 uncorrectable, 80 wrong without a flag
     - 0, 0
   * - ``jump_backlog``
     - DS_LEN 32, a read of 20 with track 26 stopping after codeword 9, every
       start while slots 14 to 19 wait
     - 48 errors: codewords 14 to 19 with ``out_nerase`` 64, uncorrectable
     - 48 errors: codewords 14 to 19 with ``out_nerase`` 64, the zero word with ``out_ranked``
     - 0, 0

After the mend all 512, 145, 900 and 40 codewords of the four cases come out
once under their own tags. In ``jump_backlog`` the base revision marks the 12
unsent codewords 20 to 31 uncorrectable and the final revision gives them the
zero word with ``out_ranked``, as the case expects.

The twelve runs of the sign-off list pass on the mended RTL in both
revisions.

A miss that this work found
---------------------------

The long run ``laps`` (``make bench-long``) fails, with the same 12 error
lines from data set 8 on, on the RTL of commit d665453 with its own bench as
on the mended RTL. Its tracks lag by up to 40 cycles at DS_LEN 1, 2.5
codewords against the bound of DS_LEN − 1/2. It stays in as a listed miss
(verification plan, section Runs).
