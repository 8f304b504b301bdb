synth-repair-02: size of the start, end and jump rules of release 1.6
=====================================================================

The mend of commit de111fc gives every track a state against the head, an end
latch and the first slot that a start jumped from. The base revision was at
45.63% utilization in its last layout (record-repaired-01), against the 46%
that its own check allows (44 +/- 2), so the mend had about 7,500 µm² to
spend, and the final revision about 18,000 µm² below its 48%. We synthesized
the base revision four times while the mend was written, with ``make synth
VARIANT=base THREADS=4``, against the RTL of commit d665453 built the same
way in its own build folder.

.. list-table::
   :header-rows: 1

   * - build
     - area with banks
     - one track
     - flops
   * - before (d665453)
     - 1,667,780 µm²
     - 5,134 µm², 70 flops
     - 7,585
   * - first mend: base kept, rotation from the pointer less the base,
       first undelivered slot in 8 flops with a load multiplexer
     - 1,688,113 µm² (+20,333)
     - 5,752 µm², 77 flops
     - 7,803
   * - base register dropped, base_ahead from slot control's compares of
       the hand-over pointer with the head's bases, rotation register back,
       head generation and first-base flops dropped
     - 1,682,615 µm² (+14,835)
     - 5,376 µm², 71 flops
     - 7,635
   * - first undelivered slot on a clock gate enabled by the start, with a
       flag for "every queued slot" instead of the load multiplexer
     - 1,672,498 µm² (+4,717)
     - 5,148 µm², plus its gate
     - 7,668
   * - one set of compares in slot control, frozen while a flush drains
       (commit de111fc)
     - 1,669,039 µm² (+1,259)
     -
     -

The first build would have put the base revision near 46.6% and the final
revision above 48%. The track's base register was used only for base_ahead
and, in that build, the rotation. A track's base is the head base, head_next,
or one or two data sets behind the head, which its new state already tells
(a track three or more behind uses the base two behind, which keeps it absent
longer, never shorter), so slot control compares the hand-over pointer with those four
once and each track picks one bit. That frees the base's eight flops for the
first undelivered slot. The per-track copy of the head generation was equal
on every track and is replaced by head_step, and the first-base event by the
arrival copies, which no flush freezes before a base is held.

Placed and routed at 8 threads, the base revision reads 45.92% (own check,
DEF of signoff-base-13), 0.29 points above record-repaired-01.

Not run: a synthesis of the final revision alone; its utilization comes from
its layout (signoff-final-10).
