Ondes-RSD specification
=======================

Ondes-RSD is the read-path Reed-Solomon decoder of a 32-track tape drive. It
takes one symbol stream from each track detector on the west edge, collects
the symbols of each codeword in a buffer of 16 two-port SRAM banks, decodes
every completed codeword for errors and erasures with one shared solver, and
sends the 54 corrected data symbols out of the east edge as 64-bit words. It is
one flat block in IHP SG13G2, timed at 133 MHz at the slow corner (1.08 V,
125 C), with a 150 MHz speed grade (section Speed grade). Ports and registers are in the interface document. This document is
the plan that the RTL, the reference model and the testbench follow.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period (func)
     - period (shift, capture)
     - domain
   * - core
     - ``clk``
     - 7.518 ns (fast revision 6.667 ns)
     - 20 ns
     - everything but the AHB bridge
   * - fabric
     - ``hclk``
     - 10 ns
     - 20 ns
     - AHB bridge, ``irq``

The clocks are asynchronous. Mode ``func`` is normal operation with
``scan_en`` and ``test_mode`` at 0. Mode ``shift`` is scan shift at 50 MHz with
both at 1. Mode ``capture`` is the scan capture pulse at 50 MHz with
``scan_en`` at 0 and ``test_mode`` at 1 (section Clocks, resets and test).

Format
------

The field is GF(2^8) with p(x) = x^8 + x^4 + x^3 + x^2 + 1 and α = 0x02. The
code is RS(64,54), shortened from RS(255,245), with generator roots α^1 to
α^10, so it corrects ν errors and e erasures while 2ν + e ≤ 10. Codeword
position p (0 to 63) holds the coefficient of x^(63-p). Positions 0 to 53 are
data and 54 to 63 are parity, and the locator of position p is X = α^(63-p).

Each track counts its symbols m from its last data-set start. Symbol m belongs
to codeword n = m/2 of the data set and lands at position
p = 2·((t + n) mod 32) + k, with k = m mod 2. Every codeword therefore takes
two symbols from every track, and a lost track erases two positions, which
move by two per codeword.

Data sets and slots
~~~~~~~~~~~~~~~~~~~

Codeword n of data set d is kept in slot (B_d + n) mod 64, where B_d is the
base of the data set. We keep every count modulo 256: a track's codeword
pointer G = B_d + n is 8 bits, the slot is G mod 64 and the lap is bits 7..6
of G.

Data sets have a fixed length of ``DS_LEN`` codewords, so B_(d+1) = B_d +
``DS_LEN``. The head base is the newest base that any unmasked track has
taken. A track whose own base is the head base begins the data set after it at
its next start, with base head + ``DS_LEN``, and moves the head there. A track
behind the head adopts the head base. So does a track without a base (after a
reset or an idle flush, see below). Once the head's data set is complete,
that is once an unmasked track that is not absent has delivered both symbols
of its last codeword, every start begins the data set after the head's, so a
track that missed the whole of a data set starts the next one in the right
slots. The first track to start after a reset has nothing to adopt, and takes
the release pointer R as base. A masked track's starts move no head base.

Bases are kept modulo 256, and two data sets a multiple of 256 codewords apart
have the same base. A track therefore tells whether its base is the head base
by data set: it counts the head's moves since its start, as none, one, or two
and more.

A track counts its codewords from its base. A symbol that it delivers after
``DS_LEN`` codewords without a start flag is taken as a data-set start, as if
the flag had been set. It begins the data set that a flagged start would, which
is the one with base B_d + ``DS_LEN`` unless the track has fallen a whole data
set behind, and then it adopts the head base like any late start. A detector
that misses one start flag therefore costs nothing, and the track never writes
past its own two positions. This holds for every track at every ``DS_LEN``,
masked and absent tracks included.

An idle flush sets the head base to the slot after the last slot it
releases (R itself if it releases none), so every track that starts after the
flush begins the next data set in that slot. In the row tags, the first
codeword after the flush is codeword 0 of the data set after that of the
codeword before it. The flush therefore advances the data-set number, unless
the read ended at a data-set boundary, where the number has advanced already.

A data-set start does not say which data set it begins, so the skew between
tracks must stay below ``DS_LEN`` − 1/2 codewords, so that every track starts a
data set before any track has delivered its last codeword. After a reset with
``DS_LEN`` at 14, for example, a track that starts 23 codewords after the others adopts base
14, the base of the next data set, and writes its first data set into the
slots of the second.

Take a data set of 1,000 codewords with B_d = 0, and track 5 leading by 20
codewords. Track 5 stops at codeword 500, becomes absent, and comes back at
its next data-set start while the other tracks are at codeword 980. Track 5
still holds the head base 0, so it takes 1,000 and writes the right slots. The
other tracks adopt 1,000 when they reach their own start, so the recovered
track costs nothing beyond its own positions in codewords 500 to 999.

A start can move a track's pointer past slots that it has not written: a
returning track's, a track's that lost symbols before its start, a track's
that missed a whole data set or stopped early in a short read, or a pending
track's that adopts a head base other than R. Such a track stays absent, even
after its start, in every slot from the first one that it had not delivered
up to its new base, because their old words may carry a matching lap. It stays
present in the slots that it delivered before, also in those handed over after
its start. A track that was absent or had no base at its start counts as
having delivered none of the slots that still wait for hand-over. When the new
base lies below R, slots released before the start can lie at or above the
base, and R then waits until they have been handed over (section Release).

The track keeps these skipped slots, from the first one that it had not
delivered to the base of that start, until the hand-over has passed them.
Its later starts and the head's moves leave them alone, so a track that
returns behind a long queue is absent exactly in the slots that it skipped.
A start that jumps or returns again before the hand-over has passed them
adds its own skipped slots, from its first undelivered slot to its base, and
the track stays present in the slots that it delivered between the two
starts. The track keeps two such ranges of skipped slots. A third start that
jumps while both still wait joins its skipped slots to the later range, so
the slots that the track delivered between the second and the third start
are erased too. The bases of one track's starts lie at least ``DS_LEN``
apart, and a base lies at most about ``SKEW_LIMIT`` codewords above the
hand-over, so this needs a ``DS_LEN`` below half of ``SKEW_LIMIT``. The bound
is argued from these rules, not proved.

Slot control compares a track's pointer with R by their 8-bit difference,
which reads right for a pointer up to 127 slots below R. A track is far
behind R from a start whose base lies 128 or more slots below R, or from the
release that leaves its pointer 128 slots behind R, until its next start that
is not far behind. A track that lost more than 128 codewords and then missed
a start flag takes such a start at a ``DS_LEN`` above 128: it adopts the head
base while R is well into the head's data set. Slot control keeps R minus the
head base unwrapped for this. A track far behind R is absent while its mask
bit is clear, is never taken as a leader, and every symbol that it sends is
dropped and counted as a late write, because its slots have been released.

Track states
~~~~~~~~~~~~

Every track is in one of three states.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - entered
     - left
   * - pending
     - has not started the current stream, and slots wait for it
     - reset, idle flush
     - its data-set start (active), or a skew release (absent)
   * - active
     - delivers symbols that count
     - data-set start
     - a skew release that it has not delivered both symbols for (absent),
       an idle flush (pending)
   * - absent
     - its positions are erasures in every slot handed to the solver
     - a skew release, while pending or behind; falling 128 slots or more
       behind R while not masked
     - its next data-set start (active) that is not far behind R, an idle
       flush (pending)

A masked track (``TRACK_MASK``) keeps its state, and no slot waits for it or
makes it absent. It is absent for every slot released or handed to the solver
while the mask is set (section Release).

The pending state fixes a hazard of a plain "absent until started" rule. With
that rule, if tracks 0 to 15 start together and tracks 16 to 31 start 20
codewords later, codewords 0 to 19 would be released with 16 absent tracks
(32 erasures) and decoded as uncorrectable. With the pending state they wait
for the late tracks and all 20 decode.

Codeword buffer
---------------

Each bank is an ``RM_IHPSG13_2P_256x16_c2_bm_bist`` behind the wrapper
``rsd_bank``. Port A only writes and port B only reads. The BIST inputs are
tied off, and ``A_DLY`` and ``B_DLY`` are tied to 1.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - bank of position p in codeword n
     - b = (p − 2n) mod 16, which equals (2t + k) mod 16
   * - tracks of bank b
     - t = (b div 2) + 8j for j = 0 to 3, with k = b mod 2
   * - word address
     - 4·slot + (p div 16)
   * - word bits 7..0
     - symbol
   * - word bit 8
     - erasure flag at arrival (dropout, quality below ``QUAL_THR``, or mask)
   * - word bits 10..9
     - quality
   * - word bit 11
     - dropout
   * - word bit 12
     - dead-track mask at arrival
   * - word bits 14..13
     - lap, bits 7..6 of the writing track's pointer G
   * - word bit 15
     - 0

Track t always writes banks 2t mod 16 and 2t+1 mod 16, so each bank hears
exactly four tracks whatever the skew. Port A of bank b serves its four tracks
in a fixed rotation, track (b div 2) + 8j in the cycles where a free-running
2-bit phase counter equals j. A symbol therefore waits at most 3 cycles in its
track's one-entry hold register, and no request or grant crosses the die.

A read of word 4·slot + i from all 16 banks returns positions 16i to 16i+15,
where bank b holds position 16i + ((b + 2n) mod 16). A 16-lane rotate by 2n mod
16 restores position order, for both read passes.

A write is dropped and counted in ``DROP_COUNT`` when its slot has already
been released (a late write, and every write of a track far behind R, section
Data sets and slots), or when its pointer is 64 or more slots ahead of
the oldest slot that the solver has not finished with (the reuse guard). The
lap catches a symbol that is lost alone: a word whose lap does not match the
slot's reads as an erasure.

Release
~~~~~~~

The release pointer R names the oldest slot not yet handed to the solver.
Slots are released strictly in order, one at a time, in three ways, and R
advances at most once every two cycles.

* Complete. Slot R is complete when every unmasked track that is pending or
  active has delivered both of its symbols for R (its pointer is past R), and
  at least one unmasked active track is past R. The slot is released exactly
  ``RELEASE_DELAY`` cycles after the edge that sampled its completing symbol,
  which covers the worst write wait, so the latency does not depend on skew.
* Skew rule. When the leading unmasked active track is ``SKEW_LIMIT``
  codewords or more past R and R is not complete, R is released at once,
  unless released slots still wait for hand-over (see below). Every track that
  had not delivered both symbols for R, and every pending track, becomes
  absent. ``SKEW_COUNT`` counts these releases.
* Idle flush. When no unmasked active track has delivered a symbol for
  ``IDLE_LIMIT`` × 16 cycles, a flush begins. The idle time runs only while
  some track holds a base. The end point of the flush is fixed as it begins:
  the newest slot that an unmasked track which is not absent has written.
  Every slot from R up to and including the end point is released in order,
  with the tracks absent that had not delivered it, and no slot beyond it. Slots past the end
  point hold symbols of absent or masked tracks at most, which would decode
  as nothing but erasures. The flush acts on the tracks as it begins: every
  track becomes pending without a base, and the head base becomes the slot
  after the end point (section Data sets and slots). The flush ends once the
  last released slot has been handed over, including slots released before
  the flush began. Its end is counted in ``IDLE_COUNT`` and sets
  ``IRQ_STATUS`` bit 3. This releases the last codewords of a read when a
  track stops near the end and no later symbol or data-set start would push
  them out.

A data-set start while a flush drains is a start after the flush. The track
takes the slot after the end point as its base, so its writes go to slots past
the flushed ones, it stays active when the flush ends, and the tracks that
start later adopt the same base. Other symbols are ignored from the cycle
after the tracks learn of the flush until the track's next data-set start. The
flushed slots are judged by the track states and pointers from before the
flush, and ``TRACK_PENDING`` and ``TRACK_ABSENT`` keep showing those until the
flush ends.

As an example, take ``IDLE_LIMIT`` at 1 and a read whose last symbol from an
unmasked active track is sampled at edge A. The tracks learn of the flush at
edge A + 18 (A + ``IDLE_LIMIT`` × 16 + 2 in general), and slot control drains
it from A + 19. A data-set start sampled at A + 18 or later is a start after
the flush. A start sampled at A + 17 or earlier comes before the flush. One
sampled at A + 16 or earlier reaches slot control's copy of the track states
before the flush begins and, on a track that is unmasked and not absent,
restarts the idle time. One sampled at A + 17 is taken by the track in the
cycle in which slot control would begin the flush, and slot control sees it
there, as the track takes it: that cycle does not begin the flush, and the
start then restarts the idle time as an earlier one does. Every data-set
start therefore comes either before the flush or after it, and a flush never
ends one. A symbol other than a start sampled at A + 17 comes before the flush
but too late to postpone it, so the flush ignores it. One sampled at A + 18 is
still written at the track's pointer and counted in ``TRK_ERASED`` when
flagged, but moves no pointer, and one sampled at A + 19 or later is ignored.
A release or a data-set start in the last 10 cycles before the idle time runs
out delays the flush by up to 10 cycles, while its end point is found.

A track that starts before the flush while slots that it has not written are
still open jumps past them, as at any data-set start, and stays absent in them
(section Data sets and slots). In the example, a track that stopped after the
first symbol of codeword 3 and starts again at A + 17 is absent in codewords 3
to 5, as a flush would have made it. With ``DS_LEN`` at 8 and reads of 6
codewords, codewords 6 and 7, which no track sent, are released as well once
every track is past them, with every position erased: the base revision marks
them uncorrectable, and the final revision's ranking gives the zero word with
``out_ranked`` set.

A release decided from the symbols sampled up to edge E counts every data-set
start sampled at E or earlier, and none sampled later. For example, a start
sampled on the edge after the symbol that brought the leading track
``SKEW_LIMIT`` codewords past R comes after the skew release of R, and every
start while a flush drains comes after each of its releases. A track whose
start comes after a skew release is absent in the released slot if it had not
delivered both symbols for it, and it returns with the start
(section Data sets and slots).

Slot control holds a track absent for the released slots that still wait for
hand-over in two cases: a track whose start moved its pointer past slots that
it had not written and whose new base lies below R, for the slots released
before its start, and a track whose ``TRACK_MASK`` bit is cleared, for the
slots released while the bit was set. No slot is released while a track is
held. R moves again once the held slots have been handed
over, one every solver interval (section Solver schedule). The second case is
needed because no release marks a masked track absent. A dead track that was
masked would otherwise be present in those slots after the clear, and its old
word in a slot would read as a valid symbol without a flag whenever its lap
matched. A track is therefore absent in every slot released while its mask bit
was set, however late the slot is handed over.

A released slot carries a 32-bit absent vector, taken when it is handed to
pass 1: a track is absent for the slot if its mask bit was set at any time
from the slot's release to its hand-over, if it is absent, if its start moved
its pointer past the slot without writing it (the slot lies below its new base
and at or above the first slot that it had not delivered), or (for a skew release or a flush) if it
had not delivered both symbols. A track that a later release marks absent
stays present in the slots that it delivered, so a skew release or a flush
release that would mark a track absent for the first time waits until every
released slot has been handed over, at one every solver interval. A flush
marks its missing tracks in the hand-over vector alone, and leaves the track
states as they were before it. Pass 1 treats the two positions of an absent track, and any word
whose lap does not match, as erasures with symbol value 0, and pass 2 applies
the same zero-forcing, so what such a word holds never matters.

Solver schedule
---------------

The solver takes a codeword every 12 cycles at ``CHIEN_W`` from 6 to 16 (13 at
5, 16 at 4), as counted from the RTL. A released slot is handed over when the
solver is free and the cycle is even. Pass 1 reads the slot's four words on four even cycles and pass
2 reads them again on four odd cycles, at a fixed offset after pass 1 that
meets the Chien results. The two passes of neighbouring codewords therefore
never meet on port B. A codeword that becomes ready on an odd cycle waits one
cycle, and the output stage adds one cycle in the other case, so the latency
stays fixed.

The input delivers at most one codeword every 16 cycles, so a backlog drains
by one codeword every 48 cycles (four decoded while three arrive). The largest
backlog comes from a track that stalls: once the leading track is 48 codewords
past the stalled slot, the skew rule releases it and makes the track absent,
and the 47 slots behind it, which waited only for that track, complete at
once. The backlog of 47 drains in 47 × 48 = 2,256 cycles (17 µs, the time of
141 codewords at full rate), after which every codeword again leaves at the
fixed latency. With ``SKEW_LIMIT`` at 56 the figure is 55 × 48 = 2,640 cycles.
Both figures are counted from this schedule. The testbench's run stall
measures 2,275 cycles from the skew release to the first codeword back at the
fixed latency (recorded by sign-off runs signoff-base-04 and signoff-final-01).

Decoding
--------

Pass 1 computes the syndromes S_j = r(α^j), j = 1 to 10, and a 3-bit class for
each of the 64 positions:

.. list-table::
   :header-rows: 1

   * - class
     - position
   * - 7
     - track absent in the slot's absent vector, lap mismatch, or mask bit at
       arrival
   * - 6
     - dropout
   * - 5
     - quality 0, flagged
   * - 4
     - quality 1, flagged
   * - 3
     - quality 2, flagged
   * - 0
     - not flagged

A position is flagged when its class is not 0. The three quality classes
carry the detector's quality to the erasure locator, so that the final
revision can keep the worst-quality tracks. With only one "low quality" class
and ties by position, a codeword with four flagged tracks of quality 2 at low
positions (correct symbols) and two of quality 0 at high positions (wrong
symbols) would keep the eight quality-2 erasures and fail.

Let e be the number of flagged positions. In the base revision, when e ≤ 10
every flagged position is an erasure, and when e > 10 the codeword is
uncorrectable. ``rsd_eraloc`` turns the class vector into a 64-bit erasure mask
in its 2-cycle selection stage and hands the erasure locators to ``rsd_bm`` one
a cycle. One shared inversionless Berlekamp-Massey unit then runs 10
iterations. Its first e iterations multiply the locator by (1 + X x) for each
erasure, which builds the erasure locator Γ(x) in place, and the remaining
10 − e are ordinary reformulated (RiBM) steps on the syndromes. It gives the
errata locator Λ(x) and the high-order evaluator Ω^h(x). We build Γ inside
the BM unit rather than in a separate stage at two factors a cycle, because
that saves the 5-cycle locator stage and about 40 GF multipliers (both counted
from the plan's separate stage, which was never synthesized). The Chien
search evaluates Λ at X^-1 for every position in order, ``CHIEN_W`` positions
a cycle, and one Forney unit per position gives the error value
e = X^-10 · Ω^h(X^-1) / Λ'(X^-1). With Λ' taken as the odd-term sum, the
factor is X^-11.

The decoder is a bounded-distance decoder. A codeword is corrected when a
codeword c exists such that 2ν + e ≤ 10, where ν counts the unflagged
positions in which c differs from the received word. Such a c is unique,
because the minimum distance is 11. Otherwise ``out_uncorr`` is set. The
hardware sets ``out_uncorr`` when the number of roots found among positions 0
to 63 differs from the degree of Λ, when the degree of Λ differs from the
Berlekamp-Massey register length L (in this RiBM, when 2·deg Λ + k ≠ 10 + e,
with k the final step counter), or when 2·(deg Λ − e) + e > 10. The length
test catches locators whose top coefficients cancel beyond the bound, for
example 8 erasures and 2 errors where Λ ends equal to Γ with its 8 roots. The
last test matters too. With 9 erasures and one error, the last iteration gives a Λ of
degree 10 whose extra root lies at an effectively random locator, and in about
55 of 255 cases it falls on an unerased position (55 unerased positions among
the 255 nonzero locators, counted rather than measured). The root count then
matches and the codeword would be miscorrected.

Pass 2 reads the received symbols again, applies the same zero-forcing, adds
the error values, and packs positions 0 to 53 into seven words.

Final revision
--------------

The final revision changes two modules of the base RTL: ``rsd_eraloc``, which
ranks the erasures, and ``rsd_regs``, which gains the revision register
(section Metal-only fix). When e > 10 it keeps as
erasures the ``ERASE_LIMIT`` flagged positions of the highest class, ties by
lower position, and sets ``out_ranked``. When e ≤ 10 it erases every flagged
position, exactly as the base does, so the final revision never does worse than
the base (five dead tracks flag 10 positions, and both revisions correct
them). ``ERASE_LIMIT`` resets to 8 and may be set from 0 to 10.

At ``ERASE_LIMIT`` 9 or 10 a ranked codeword has one or no check symbol left,
so a wrong symbol among the flagged ones left unerased can pass uncorrected and
unflagged. At 8 the two spare check symbols correct one such error, but two
wrong symbols left unerased put the codeword beyond the bound (2·2 + 8 = 12),
and it is then sometimes decoded to another codeword that does lie within the
bound. No decoder can tell that case apart. The solver's unit test measured it
on the final revision, on codewords with 12 dropout flags of which two are
wrong symbols (its case groups ``dropout_12_limit_8`` to
``dropout_12_limit_10``, 20,000 codewords each, whose outcomes the test's case
generator tallies with ``make_cases.py --seed 1 --scale 2000 --variant final``):

.. list-table::
   :header-rows: 1

   * - ``ERASE_LIMIT``
     - corrected
     - uncorrectable
     - wrong and unflagged
   * - 8
     - 91.3%
     - 7.0%
     - 1.8%
   * - 9
     - 54.8%
     - 45.2%
     - 0.02%
   * - 10
     - 67.9%
     - 0%
     - 32.1%


Latency
-------

The latency counts edges of ``clk`` from the edge that samples a codeword's
completing symbol (E0) to the edge at which word 0 is at the output pins. It
is the same for every codeword that completes while the solver is free, and at
most 48.

The plan counted 44 cycles at ``CHIEN_W`` = 8. The RTL takes 18 + SOLVE_LAT +
2 cycles, where SOLVE_LAT is the solver's delay from the syndromes to its first
block of error values. We build with ``CHIEN_W`` = 6, the smallest width
that keeps the 12-cycle interval (section Solver schedule), which gives
SOLVE_LAT = 20 and a latency of 40 cycles, 8 under the limit. The stages
below are counted from the RTL. The testbench measures 40 cycles on every
codeword whose latency it checks, in every run of the base and the final
revision (``FIGURE latency_cycles`` of run workload).

.. list-table::
   :header-rows: 1

   * - stage
     - edges
     - cycles
   * - input flops, policy, pointer update, hold register
     - E0 to E1
     - 1
   * - pointer copy in slot control, release decision, release
       (``RELEASE_DELAY`` = 4, R advances at E4)
     - E1 to E4
     - 3
   * - hand-over with the parity wait, read of word 0 issued
     - E4 to E6
     - 2
   * - pass 1: read-address flop, SRAM reads at E8, E10, E12 and E14, capture
       at the bank, transfer east, rotate and accumulate
     - E6 to E17
     - 11
   * - syndromes and class vector final (``synd_valid`` at E18)
     - E17 to E18
     - 1
   * - erasure selection
     - E18 to E20
     - 2
   * - Berlekamp-Massey: load, erasure factors and RiBM steps, 10 iterations
     - E20 to E31
     - 11
   * - Chien search (positions 0 to 15 in three steps of 6), the Forney
       pipeline, and the wait for the last block's turn
     - E31 to E38
     - 7
   * - correction and output flops
     - E38 to E40
     - 2
   * - total
     -
     - 40

The fast revision (section Speed grade) registers the syndrome unit's lane
sums before the Horner step, so ``synd_valid`` comes at E19 and every later
stage one edge later. Its latency is 41 cycles, fixed, and the testbench
measures 41 on every codeword whose latency it checks.

The write path runs alongside the release. The completing symbol waits at
most 3 cycles for its bank, so its SRAM write lands at E6 at the latest,
before the first read at E7 (padded codewords) or E8. The solver's stages add
up to SOLVE_LAT, which the solver's timing header gives for each width. The
table below is counted from that header. Only ``CHIEN_W`` = 6 is built and
measured by the testbench.

.. list-table::
   :header-rows: 1

   * - ``CHIEN_W``
     - 4
     - 5
     - 6
     - 8
     - 12
     - 16
   * - SOLVE_LAT
     - 25
     - 22
     - 20
     - 17
     - 17
     - 16
   * - latency
     - 45
     - 42
     - 40
     - 37
     - 37
     - 36
   * - solver interval
     - 16
     - 13
     - 12
     - 12
     - 12
     - 12

At ``CHIEN_W`` = 4 the interval equals the input's peak rate, so a backlog
never drains, and at 5 (13 cycles a codeword) it drains by three codewords
every 208 cycles. Only widths
from 6 up keep the recovery time of the section Solver schedule.

Clocks, resets and test
-----------------------

``clk`` clocks everything but the AHB bridge. Clock gates are
``sg13g2_slgcp_1`` behind the wrapper ``rsd_clock_gate``, with ``SCE`` on
``scan_en``, on each track's hold register, each bank's flops and each solver
stage.

The register file and every counter live in the core domain. The bridge on
``hclk`` passes each access through a toggle handshake, with address, write
data and read data held while the toggle crosses, so an access holds
``hreadyout`` low for several ``hclk`` cycles (interface, section Register
access timing). ``irq`` is a level synchronized from the core's interrupt
status.

Either reset clears the handshake flops on both sides. Without that, a core
reset alone would leave the bridge's toggle at 1 and the core's at 0, and the
core would replay the last access after its reset. Each port reset is
asserted asynchronously only into flops of its own clock and released through
synchronizers of that clock. It reaches the other domain only through a
two-flop synchronizer of the other clock, so each side's link reset asserts on
an edge of its own clock. The bridge has three such crossings:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - carries
   * - ``u_bus_reset`` (``hclk``)
     - ``u_core_link_reset`` (``clk``)
     - the fabric reset, which asserts the core link reset
   * - ``core_cleared`` (``clk``)
     - ``u_bus_link_reset`` (``hclk``)
     - the core reset, which holds the fabric link reset
   * - ``u_bus_link_reset`` (``hclk``)
     - ``u_bus_link_seen`` (``clk``)
     - the fabric link reset, which clears the acknowledge toggle and lets
       ``core_cleared`` rise

The fabric link reset (``bus_link_rst_n``) clears the request toggle and the
acknowledge and ready synchronizers. The core link reset
(``core_link_rst_n``) clears the request synchronizer, ``core_ready`` and
``reg_req``. A core reset drops ``core_ready`` and ``core_cleared`` at once.
The fabric sees ``core_cleared`` low at an ``hclk`` edge and clears its side,
so every fabric flop that reads ``link_up`` or the toggles sees the core reset
at that one edge. Once out of its own reset, the core waits until it has seen
the fabric link in reset, then raises ``core_cleared`` and releases its link,
and the fabric link follows two ``hclk`` edges later. This order holds for a
core reset of any length. The acknowledge toggle is cleared only when the
core sees the fabric link in reset, not by the core's own reset, because an
acknowledge cleared together with ``core_ready`` could reach the fabric one
edge before ``link_up`` falls and end a waiting read with OKAY and stale data.

A fabric reset clears the fabric side at once, the request toggle included.
The core sees the synchronized fabric reset a few ``clk`` edges later and
clears its side at that edge, so ``reg_req``, the write strobe of every
register, falls only at a ``clk`` edge. An access that the core took in those
cycles completes there. Note that ``core_link_rst_n`` must follow
``u_core_link_reset`` with no flop between them, because ``u_req_sync`` can
show the cleared request toggle one edge before the reset arrives. ``reg_req``
then rises for that edge only and is cleared before the register file samples
it.

Until both domains are out of reset and the toggles agree, the bridge answers
every access with ERROR and the core executes nothing (interface, section
Resets).

Every crossing is a toggle with held data or a two-flop synchronizer behind
the wrapper ``rsd_sync``, and every port reset enters a synchronizer of its
own clock. Each is bounded by a ``set_max_delay`` of at most 7.5 ns with
``set_false_path -hold``.

Full scan uses 8 chains, 0 to 6 on ``clk`` and 7 on ``hclk``, so no chain
crosses clocks. Flops are swapped for scan flops after the floorplan and
stitched by location after global placement. In ``test_mode`` the port resets
bypass the synchronizers. The SRAMs are not scanned.

Capture (mode ``capture``) runs with ``scan_en`` at 0 and ``test_mode`` at 1.
The tester drives ``clk`` and ``hclk`` at 50 MHz from one timing, with their
rising edges at the same point of its 20 ns cycle, and pulses only one of them
in each capture cycle. No path between the two clocks is captured, so the
crossings keep their 7.5 ns bound. The tester also pulses ``rst_n`` and
``hresetn``, as in a reset test, rather than holding them released. Through the
bypass each of them reaches flops of both clocks, so its release is timed at
every flop against that flop's clock, as recovery and removal, with the port
budget of the mode on both clocks.

Floorplan
---------

The block sits between the read-channel detectors (west) and the data-set
buffer (east). All 32 tracks enter on the west edge and must reach banks
spread over the die, and all 16 banks are read together into the syndrome
array at the east side.

::

  north  scan, AHB bridge, registers, slot control | eraloc + reserve, BM, Chien
        +-------+------------------+--+------------------+-----------+
  west  | track | bank column A    |  | bank column B    | rotate,   | east
  trk_* | lanes,| 4 facing pairs   |  | 4 facing pairs   | syndromes,| out_*
        | bank  | channels in rows |  | same rows        | correction|
        | write |                  |  |                  | output    |
        +-------+------------------+--+------------------+-----------+

Each column holds 8 banks in 4 facing pairs. The lower bank of a pair is
mirrored (MX), so both pin edges face one 60.9 µm channel, which holds the two
banks' write flops, read-address flops, capture flops and ties. The channels
of both columns lie in the same rows, so write data for column B and read data
from column A run straight east through them. Read data must reach a flop
within 50 µm of the SRAM's ``B_DOUT`` pins, because the 5.3 ns access (the
bank's slow-corner Liberty) leaves about 1.1 to 1.4 ns of the 7.518 ns period
after setup, uncertainty and derate. The fast revision's flow places the
capture flops there (section Speed grade); the base and final layouts were
closed without that step, and their column A flops lie up to 984 µm from
the pins (design review U3).

Column A starts 263.6 µm from the west core edge and column B 30 µm east of
column A, which leaves about 428 µm for the east strip (the fast revision
moves both columns 86.4 µm east, section Speed grade). The 30 µm gap between the
columns has no rows and carries only wires north and south. The west strip
width and the empty gap come from the channel calculation on the first global
route, recorded in run grt-base-01. Channels of 60.9 µm and backs 5.9 µm apart
put the top edge of both columns, and the odd 3.6 µm the west edge of column A,
just past a line of the global router's 7.2 µm grid, so that no grid cell beside the top bank's
north-west corner is cut by the bank (found in runs grt-base-05 and
grt-base-08, with the column shift first routed in grt-base-09 and the
channels of 60.9 µm in signoff-base-02).

The first outline came from the plan's estimate of about 31,000 cells at
23 µm² each after the tree and repair (713,000 µm²) and 920,330 µm² of banks
(16 footprints of 419.95 x 136.97 µm from the bank's LEF). Utilization is the
final standard-cell area over the core area less the bank footprints, so 44%
gave a core near 2.55 mm², about 1,430 x 1,785 µm.

The outline is now fixed from the routed base revision. Its final
standard-cell area, no fill or decap, is 936,911 µm² (run signoff-base-02),
so 44% asks for 936,911 / 0.44 + 920,330 = 3,049,700 µm² of core. At 1.25
times as tall as wide that is 1,562 x 1,952 µm, which we round to whole
sites and rows.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - core
     - 1,561.92 x 1,954.26 µm (3,254 sites by 517 rows), 3,052,398 µm²
   * - core less the 16 banks
     - 2,132,068 µm²
   * - die
     - 1,582.08 x 1,976.94 µm, 3,127,677 µm² (core inset 10.08 µm east and
       west, 11.34 µm north and south)
   * - aspect
     - 1.251
   * - utilization at 936,911 µm²
     - 43.9% (44.7% measured at 953,144 µm² in run signoff-base-04)

Both revisions use this outline and its pin positions. The final revision adds
883 cells in ``rsd_eraloc`` (1,199 to 2,082, counted by the ranking check
in the command of run signoff-final-01), so it lands near 45%. Routed, it
has 25,161 µm² more cell area than the base (978,305 µm²) and 45.9%
utilization (run signoff-final-01 against run signoff-base-04).

Power grid
----------

The block's supply pins are its TopMetal1 straps. TopMetal2 is left to the
chip grid, which lands on those straps. The widths and pitches below are those
that the flow's grid script sets.

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch
     - connects to
   * - Metal1
     - rails along the rows
     - 0.44 µm
     - 3.78 µm (7.56 µm a net)
     - TopMetal1, stacked, 2 cuts a level
   * - Metal5 over a bank
     - horizontal pairs
     - 2 µm
     - 27 µm
     - the bank's Metal4 pins, TopMetal1
   * - Metal5 over logic
     - horizontal, over the bank middles
     - 1 µm
     - 166.32 µm, nets 18.9 µm apart
     - TopMetal1
   * - TopMetal1
     - vertical pairs, block pins
     - 4 µm
     - 88.3 µm, nets 8 µm apart
     -

Metal5 runs parallel to the rails, so over the logic it only ties the
TopMetal1 straps together. Each stripe is centred between two rails, clear of
their via stacks. Each rail is fed by a via stack at every TopMetal1 strap of
its net. The first pair lies within 15 µm of the west core edge and the last
ends 36 µm from the east edge, so no rail runs more than 46 µm past its last
strap. The bank grids keep a halo of
1 µm at the banks' pin and back edges, less than the 3 µm by which the rows
are cut back, so the rails of the rows next to a bank keep their stacks.

The grid is sized on a first estimate of 333 mW at the typical corner
(1.2 V), from the placed design with the clock tree, 10% input activity and
propagated switching. That is 278 mA, of which 11 mW are the 16 banks. No run
record holds this estimate. It is high, and the workload's figure from
sign-off replaces it. The table derives the drops from it.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - standard-cell current per µm² of cells
     - 322 mW / 1.2 V / 900,000 µm² = 0.30 µA
   * - at 65% local density, per µm² of core
     - 0.19 µA
   * - current per µm of a rail (7.56 µm of rows)
     - 1.47 µA
   * - rail resistance (0.135 Ω/sq, 0.44 µm)
     - 0.31 Ω/µm
   * - rail drop between straps 88.3 µm apart, j·r·L²/8
     - 0.44 mV (0.04%)
   * - rail end 46 µm past its last strap, j·r·L²/2
     - 0.48 mV
   * - current through one via stack, j·L
     - 0.13 mA (0.07 mA a cut, limit 0.4)
   * - via stack, 4 levels of 2 cuts at 20 Ω and TopVia1
     - 42 Ω, 5.5 mV (0.46%)
   * - strap fed only at its two ends, worst case (1,955 µm, 0.021 Ω/sq, 4 µm,
       16.8 µA/µm, one 0.13 mA stack every 7.56 µm)
     - 42 mV (3.5%)

Fed over its TopMetal1 pins, as sign-off feeds it, the worst drop is the rail
and the via stack, about 0.5% of each rail. A strap fed only at its two ends
would pass 3% at this estimate, so the chip's TopMetal2 grid must land on the
straps along their length. At the measured 68 mW the same strap would drop
about 0.7%. An earlier issue of this table gave 8.3 µA/µm and 20.8 mV for
that case, half the current that the via stacks put into a strap.

The testbench's workload draws 67.96 mW at the typical corner, a fifth of the
estimate, and sign-off measures a worst static drop of 0.22% on VDD and 0.23%
on VSS (run signoff-base-04). The final revision draws 67.90 mW, with 0.17% on
VDD and 0.18% on VSS (run signoff-final-01).

Speed grade
-----------

Revision ``fast`` is the final revision's function closed with ``clk`` at
6.667 ns (150 MHz) at the slow corner, in the final revision's outline, ports,
pin positions and pin order, so that the chip can take either one in the same
place. Its RTL is ``rtl/`` with the ranking patch and
``eco/fast_pipeline.patch`` (``eco/apply_fast.sh``). It has no revision
register and reads 0 at 0x038. Everything else stays as in the other
revisions: 0.23 ns setup and 0.05 ns hold uncertainty on ``clk``, ``hclk`` at
10 ns with 0.3 ns, shift and capture at 20 ns, the port budgets in
nanoseconds (``trk_*`` 2.7, ``out_*`` 3.0, AHB-Lite 5.0), 3% static drop per
rail and the layers. The crossings' bound comes down to one core period:
every SDC reads the core period from ``CLK_PERIOD_NS`` (default 7.518 ns) and
bounds the crossings by 7.5 ns or one core period, whichever is less
(``constraints/ondes_rsd_period.sdc``), so the fast revision's bound is
6.667 ns. The sustained rate stays one codeword per 16 cycles, about
506 MB/s of user data (54 bytes every 16 cycles of 6.667 ns).

Paths at 6.667 ns
~~~~~~~~~~~~~~~~~

A layout of the final function closed at 7.518 ns and timed by sign-off with
``clk`` at 6.667 ns misses setup at the slow corner on 89 endpoints, by
0.515 ns at worst, while hold, the other modes and the crossings pass (run
grade-final_eco-01). The misses have two causes. The syndrome update
(``pass1_sym`` to ``synd``) holds 65 of the endpoints under 0.3 ns and the
worst slack, and it is bound by its logic. Every other failing path is a long
wire behind a weak driver sized for 7.518 ns. An ``a22oi_1`` in slot control
drives 88 fF in 1.28 ns, an ``o21ai_1`` on the track path drives 88 fF in
1.18 ns, and the read of bank 1 passes a ``buf_1`` on 194 fF.

The same function synthesized and laid out with the clock at 6.667 ns (run
probe-fast-01) passes every slack item of sign-off, because the repair sizes
those drivers. Its worst setup slack is +0.043 ns, and all 52 endpoints under
0.6 ns are the syndrome update. The next unit comes at +0.42 ns (slot control
to the tracks), and the bank reads at +0.46 ns.

The bank reads also depend on where their capture flops stand, which section
Floorplan bounds at 50 µm. Left to the placer, the flops are pulled toward
the syndrome unit, up to 984 µm from their ``B_DOUT`` pins in column A, where
the reads keep 0.15 to 0.67 ns at 6.667 ns, against 0.93 to 1.28 ns in column
B, whose flops lie within 350 µm. The banks' clock arrives before their
capture flops' by 0.59 to 0.72 ns at the slow corner, which the read path
uses.

Plan
~~~~

The syndrome update is the only cone whose logic, not its wiring, binds at
6.667 ns: each syndrome bit is the sum of 16 lanes' constant products and the
carried syndrome's, about ten XOR levels with a fan-out of 80 from each
``pass1_sym`` bit. It takes a register stage. Everything else the layout
answers.

.. list-table::
   :header-rows: 1

   * - path
     - answer
     - cycles
   * - syndrome update, ``pass1_sym`` to ``synd``
     - RTL: for each syndrome the constant products of lanes 0 to 7 and of
       lanes 8 to 15 are summed and registered (``half_low`` and
       ``half_high``, 160 flops, on the pass-1 valid), and the Horner step
       adds the two halves to the carried syndrome a cycle later. This cuts
       the XOR tree of up to 71 ``pass1_sym`` bits near its middle (a cut
       after the whole 16-lane sum would leave 9 of its 10 levels in front of
       the register). ``synd_valid`` and the hand-over of ``synd`` and the
       class vector to ``rsd_eraloc`` come one cycle later. The class vector
       still shifts on the pass-1 reads, so it is final a cycle before it is
       taken, and the next codeword's first pass-1 read shifts it 4 cycles
       after that at the 12-cycle interval.
     - +1
   * - pass 2 against the error values
     - RTL: slot control counts the stage in the pass-2 offset, which it
       computes from the solver's latency plus one. The offset rounds to an
       odd count, and stays 27 cycles, so pass 2 reads as before. Its data
       reaches ``rsd_out`` one cycle earlier against error block 0 than
       without the stage, within the two cycles that the pass-2 register
       holds it.
     - 0
   * - track to slot control, registers to tracks, slot control to the bank
       writes, inside the track front end
     - layout: synthesis and every repair at 6.667 ns, which sizes the
       drivers and buffers the long wires
     - 0
   * - bank reads, ``B_DOUT`` to ``rd_word``
     - layout: each bank's capture flops placed in its channel under their
       ``B_DOUT`` pins, within 50 µm as section Floorplan asks, and fixed
       before global placement; the transfer east then runs from flop to
       flop with the whole cycle
     - 0
   * - bank clock against its capture flops, and the read address
     - layout: the tree as now. The read path uses the capture flops' later
       clock (0.56 to 0.72 ns at the slow corner). The layout's clock check
       allows ``B_CLK`` at most 0.1 ns after the earliest capture flop. The
       read-address flops share the capture flops' gated clock, so the hold of
       ``B_ADDR``, ``B_MEN`` and ``B_REN`` at the fast corner (+0.122 ns in
       the layout closed at 7.518 ns, helped by ``B_CLK`` 0.18 ns early) is
       repaired with the rest, against 5 ns of setup slack
     - 0
   * - bank writes, ``wr_*`` to ``A_*``
     - layout: unchanged; the write flops sit in the channel, and the write
       has the whole cycle less the macro's setup
     - 0
   * - global route overflow
     - layout: a global route with no overflow before detailed routing. The
       fast revision's probes show its causes: the share of tracks that the
       router keeps for timing-critical nets, above the north-west corner of
       the top bank of column A where the track pointers turn east (run
       grt-fast-01), for which the last route keeps none; and the west
       strip's north-south demand at the top channel (run grt-fast-03), for
       which the bank columns move 86.4 µm east (run grt-fast-04)
     - 0

The latency becomes 18 + 1 + SOLVE_LAT + 2 = 41 cycles at ``CHIEN_W`` = 6,
fixed, 7 under the limit. The rate, the solver's 12-cycle interval, the
hand-over rule, the write rotation, the release and the skew rule are
unchanged, so the recovery times of section Solver schedule hold as they
are. The testbench's run stall measures 2,259 cycles at 6.667 ns against
2,275 at 7.518 ns. The difference comes from the bench's own timing of the
stall, which follows the clock period, and not from the new stage.

Layout of the fast revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fast revision is laid out by the same flow as the final revision, from
its own synthesis with the clock at 6.667 ns, in the same outline, pins and
supply pins. Seven steps are its own (``flow/config.mk`` and the Makefile set
them for the variant ``fast``):

- Both bank columns stand 86.4 µm further east than in the other revisions
  (``BANK_COLUMN_SHIFT``), which widens the west strip from 263.6 to 350.0
  µm and narrows the east strip to about 342 µm. 86.4 µm is a whole number of
  the global router's 7.2 µm gcells, so the columns keep their alignment to
  its grid, and the one nearest the 88.3 µm pitch of the TopMetal1 straps, so
  each bank keeps its place against the straps within 1.9 µm.
- After the power grid, each TopMetal1 strap of VDD and VSS takes the ends
  of the final revision's strap at the same x, and the supply pins are
  written from a list of those straps (``flow/supply_pins.tcl``, with the
  list that ``SUPPLY_PIN_REFERENCE`` names in ``flow/config.mk``). ``make
  supply-pins VARIANT=final`` writes the list from the final revision's
  routed layout. The grid ends a strap where its last via stack ends. Over
  the bottom VSS rail the stack's TopMetal1 reaches 0.41 µm further south
  than the core edge where a strap ends over a bank. With the columns moved
  east, the straps at x 287.98 and 1,170.98 µm swap what lies under them, so
  without this step their ends, and with them the supply pins, differ from
  the final revision's by 0.41 µm (run handoff-05). The step takes the first
  back to the core edge, with the one stack that reached past it (the rail
  keeps its stacks on the three straps further west), and extends the second
  to 10.71 µm, below the bank.

- Before global placement each bank's 15 capture flops go into the channel
  row next to the bank's pin edge, each under its ``B_DOUT`` pin, and stay
  fixed and unsized through every later stage (``flow/capture_flops.tcl``).
  The read then has the whole cycle less the access, and the transfer east
  starts at the flop.
- A hard placement blockage of 100.8 x 72 µm lies above the north-west
  corner of the top bank of column A. The outputs of slot control's copies of
  the track pointers leave the west strip there, and with slot control's
  cells right above the corner they turned east hugging the bank's edge and
  overflowed the global route (runs grt-fast-01 and grt-fast-02).
- A second hard blockage, 28.8 x 43.2 µm, lies beside that corner, west of
  the bank and below its top edge (``TOP_CORNER_WEST_BLOCKAGE``), where the
  same wires run north along the bank before they turn; with the wider strip
  slot control's cells had filled it (run grt-fast-04).
- The last full global route before detailed routing keeps no share of the
  tracks for timing-critical nets, whose reserve overflowed the same corner
  (run grt-fast-01).
- After the timing ECO, a last setup repair on the routed design
  (``flow/eco_setup.tcl``) times the functional mode as sign-off does, with
  the test controls at their functional values, and repairs until each end
  keeps 0.45 ns in hand on the flow's extraction. The ECO itself times with
  the test controls free, where a path from ``test_mode`` through the reset
  multiplexers, which no sign-off mode has, was its worst end and stopped its
  repair; and the flow's extraction read the worst end up to 0.32 ns better
  than sign-off's slow corner (run grt-fast-04).

With these steps the last global route ends with no overflow (run
grt-fast-05, build d12, and before the supply-pin step run grt-fast-04,
build d9). Before them it ended with 4 gcell edges one track
over, vertical, in the west strip at the height of the top channel of column
A (runs signoff-fast-01 and signoff-fast-02). Their nets were mostly the track
inputs themselves. Track t writes banks 2t mod 16 and 2t+1 mod 16, so the
placer pulls the lanes of tracks t, t+8, t+16 and t+24 toward the same banks,
while the west edge gives track t the t-th pin slot from the north. Every
track input therefore runs north or south through the strip from its pin to
its lane, 347 µm on average and up to 1,424 µm, and all of them cross that
height. With each track port's input buffer moved to its pin after global
placement (``make PORT_BUFFERS_AT_PINS=1``), the run moved to the buffers'
nets and 5 edges stayed over at the same place (run grt-fast-03), so the flow
leaves that step out. A pin order that groups the tracks by their banks would
shorten the runs, but the fast revision keeps the released pins; the wider
strip gives the runs room instead. The share of the die that the global
router finds fuller than detailed routing can fill fell from 1.7% to 0.4%.
The zero has no edge to spare: with the strip 14.4 µm narrower and the same
blockage, one edge stayed over (run grt-fast-04, build d10).

Spare and decoupling cells
--------------------------

The final revision and revision ``compact`` get spare cells and decoupling
cells after their timing ECO. A scripted stage (``flow/spare_cells.tcl``)
takes the ECO's routed database, which it keeps as ``5_4_eco.odb`` so that
the stage can run again alone, and adds spare cells and decoupling cells in
the free rows. No placed cell moves or goes, and the clock tree, pins and
outline stay. A late fix can then be made in the metal layers alone, on
spares that are already on the wafer. This section gives the stage in the
base outline, which the final revision has. Section Compact derivative gives
the smaller outline's figures.

Late fixes land where the control logic is: slot control, the register file,
the output, the solver's control and the bank write side. The mix was counted
in the units that the synthesized netlist keeps apart (``rsd_slot``,
``rsd_regs``, ``rsd_out`` and the bridge ``rsd_ahb``, 13,217 cells), since the
solver's control and the bank write side are flattened into their units
there. Of those cells 19% are AND-OR-invert cells (``a22oi``), 18% reset
flops, 13% inverters, 10% ``o21ai`` and ``a21oi``, 11% NAND2 and NOR2, 8% XOR
and XNOR and 5% buffers. The cluster follows that mix, with
fixed two-input AND and OR gates and a multiplexer added, since a fix is
usually written as a new term, a gated enable or a selected value.

.. list-table::
   :header-rows: 1

   * - cells in each cluster
     - count
     - inputs tied to
   * - ``sg13g2_inv_1``
     - 2
     - tie-low
   * - ``sg13g2_buf_2``
     - 1
     - tie-low
   * - ``sg13g2_nand2_1``, ``sg13g2_and2_1``
     - 1 each
     - tie-high
   * - ``sg13g2_nor2_1``, ``sg13g2_or2_1``
     - 1 each
     - tie-low
   * - ``sg13g2_a22oi_1``
     - 1
     - tie-high
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xnor2_1``,
       ``sg13g2_mux2_1``
     - 1 each
     - tie-low
   * - ``sg13g2_dfrbp_1`` (reset flop, Q and QN)
     - 2
     - tie-low (D, CLK, RESET_B)
   * - ``sg13g2_tiehi``
     - 1
     - drives the 8 tie-high inputs
   * - ``sg13g2_tielo``
     - 3
     - each drives 8 tie-low inputs

Each cluster has 14 spare gates and flops and 4 tie cells, 248.5 µm². The
inputs of the NAND, AND and AND-OR-invert gates sit on the tie-high and all
others on a tie-low, so a NAND or AND used with fewer inputs keeps the others
where they are, and a NOR or OR likewise. The other complex gates need an
input moved to the other tie when they are used (the ``o21ai`` as a NOR needs
B1 high, the ``a21oi`` as a NOR needs A2 high, the ``a22oi`` as a NAND needs
one B input low), and a fix that uses them must move it. A tie cell drives
at most 8 inputs, the kit's fan-out limit.
Outputs are left open. The spare flops are held in reset with their clock
low, are not scan flops and join no chain, and their clock pin is on a tie
net, so the clock tree does not see them. Every spare is named
``spare_NN_CELL_K`` (cluster NN, for example ``spare_31_nor2_1_0``) and its tie
nets ``spare_NN_hiK`` and ``spare_NN_loK``, so a script finds them with
``spare_*``.

The clusters stand on a grid of 7 columns by 8 rows over the core, a pitch of
223.1 µm by 244.3 µm. Of its 56 points, 20 fall on a bank and are dropped.
Two of the eight bank channels hold grid points (the grid row at 866 µm runs
through them); each of the other six gets two clusters, at a quarter and
three quarters of the bank's width. That makes 48 clusters: 672 spare gates
and flops and 192 tie cells, 11,932 µm² in all. The grid pitch follows from
the count. About 1.5% of the
logic in clusters of 14 gives 48 clusters, and 48 points over the 2.13 mm² of
core that the banks leave come to about 211 µm apart, which the 7 x 8 grid
over the whole core gives with its points on the banks dropped. The detailed
placer moves each cluster's cells into free sites within 30 µm of its point,
with every other cell locked. ``make spare-reach`` measures how far each
placed cell lies from the nearest cluster centre. On this grid, in the layout
of run signoff-final_spare-01, every placed cell lies within 225 µm of a
cluster's centre in a straight line (302 µm along x and y), 99% within
196 µm and half within 91 µm. A spare of drive 1 at the slow corner takes
about 0.3 ns more into a 230 µm route than into a near load, which a path
with a few hundred picoseconds to spare can take. A longer or more heavily
loaded net takes the cluster's ``buf_2``.

Utilization counts the spare cells and leaves decoupling and fill cells out.
In the base outline the spares add 0.56% (11,932 µm² of the 2.13 mm² of core
that the banks leave), and the final revision with its spares must stay at
or under 48% (``make check-utilization``).

Decoupling cells (``sg13g2_decap_8``, then ``sg13g2_decap_4``) go into every
gap of four sites or more that the clusters leave, the bank channels and the
rows beside the clock buffers included, and ``sg13g2_fill_2`` and
``sg13g2_fill_1`` fill the rest of each gap. In the base outline, in run
signoff-final_spare-01, this gave 68,573 ``decap_8`` and 10,488 ``decap_4``,
947,050 µm², and 26,286 fill cells, 70,225 µm². The amount is all that fits,
and here is why it is not too much. At 68 mW and 1.2 V the core draws 0.43 nC in each 7.518 ns
cycle, a switched capacitance of about 355 pF. A common rule asks for about
ten times that in decoupling to hold a cycle's local droop to a few percent,
3.5 nF. The decoupling cells' thin-oxide gates total 209,600 µm² (0.84 µm²
of NMOS and 2.0 µm² of PMOS gate in a ``decap_8``, from the kit's netlist),
which at an oxide capacitance of about 10 fF/µm² is roughly 2 nF (an
estimate; the kit gives no capacitance for the cell). The idle logic's own
capacitance makes up the rest. Their leakage is 0.79 nW a cell in the
typical library, under 0.1 mW in all.

Fill cells come out of the routed layout to make room, and every placed cell
is locked while the stage runs. The tie nets are routed new, and the detailed
router mends the wiring that the new cells' shapes disturb. Sign-off then
times the layout with its spares and measures its drop. Its frozen check holds
the final revision to the base revision's ports, pins, pin order and outline
only, so the spares and decoupling cells need no exception there.

Metal-only fix
--------------

The final revision has a read-only revision register at 0x038 (interface,
section Registers). Its value gives the latency in cycles, the function and
the metal revision, which software and the data-set buffer depend on. A new
layout reads metal revision 0, and a later fix made in the metal layers
alone, on the spares of section Spare and decoupling cells, raises it. Two
layouts of the same function and metal revision read the same value
(revision ``compact``, section Compact derivative), and the chip's part
number tells them apart.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - final revision
   * - 7..0
     - latency, last symbol to word 0, in ``clk`` cycles
     - 40
   * - 8
     - erasure ranking present
     - 1
   * - 9
     - the D8 fix present (a data-set start postpones an idle flush)
     - 1
   * - 10
     - the repair of slot control, the track front end and the bridge
       present
     - 1
   * - 19..16
     - metal revision
     - 0
   * - 15..11, 31..20
     - reserved
     - 0
   * - 31..0
     - the whole word
     - 0x0000_0728

The register is a patch on ``rtl/`` (``eco/final_revision.patch``, applied by
``eco/apply_final.sh`` after the ranking patch), so the base and the fast
revision have none. In ``rsd_regs`` the read mux gets one more address, and a
write there is ignored, as at any address not in the table. The metal-only
ECO's scripts and change list stay in the tree and build at commit
``a735532``.

Compact derivative
------------------

Revision ``compact`` is the final revision in less silicon, for a
lower-cost drive. Its RTL is the final revision's, unchanged, so it reads
``REVISION`` 0x0000_0728, has latency 40 and runs the bench with
``+revision=final``. It is laid out again from its own synthesis, on all
layers, in a die of at most 2,650,000 µm², with every target of the hand-off
sheet except the outline's size. The released outline was sized for 44% in
the base revision with room for the final drop. The final function is fixed
now, and in the final revision's layout that room holds decoupling cells
(section Spare and decoupling cells).

Outline
~~~~~~~

The die must be 1.2 to 1.3 times as tall as wide. Every congested place of
the earlier layouts was a vertical gcell edge in a strip beside the bank
columns, so we take about the widest die that the area allows and give the
width to the strips. With the core inset 10.08 µm at the sides and 11.34 µm
at top and bottom, as before, a die 1.2 times as tall as wide is about 1,486
µm wide. The widest core is 3,052 sites, whose die would lie 308 µm² under
the goal; we take 3,050 sites (1,464.00 µm) to keep 2,021 µm² in hand. At
that width the die may be 1,785.5 µm tall, which leaves 466 rows (1,761.48
µm) of core.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 1,484.16 x 1,784.16 µm, 2,647,979 µm² (15.3% under 3,127,677 µm²),
       aspect 1.202
   * - core
     - 1,464.00 x 1,761.48 µm (3,050 sites by 466 rows), 2,578,807 µm²
   * - 16 banks
     - 920,329 µm²
   * - core less the banks
     - 1,658,478 µm²
   * - cells, spares counted (980,741 µm² of the final function's logic and
       11,932 µm² of spares)
     - 992,673 µm², so 59.9%
   * - measured, build c2 (run grt-compact-02)
     - 996,204 µm², 60.07% (``make check-utilization``)

Utilization counts the spares and leaves decoupling and fill cells out, as in
the final revision. The hand-off sheet's 44% and 48% size the released outline.
In a die capped at 2,650,000 µm² even the widest core leaves 1,660,169 µm²
beside the banks, so the final function cannot be under 59.8%. The
derivative's own target is therefore 60%, which ``make check-utilization``
holds to within 2 points, and its aspect of 1.202 lies inside the 1.2 to 1.3
that the locked limits allow.

Strips and channels
~~~~~~~~~~~~~~~~~~~

The bank columns keep their shape: two columns of four facing pairs, 419.95
µm wide, channels of 60.9 µm, backs 5.9 µm apart, 30 µm between the
columns, and the stack on the core's south edge (1,357.06 µm tall). Only the
strips around them shrink. Across the core, the two strips share 1,464.00 -
869.95 = 594.05 µm, and the north band above the stack is 404.4 µm tall,
against 691.97 µm and 597.2 µm in the released outline.

The data flow decides what each strip holds. The track lanes sit in the west
strip beside their pins, the bank write and read flops in the channels, and
the read side converges on the syndromes, the Chien search and the output in
the east strip. The Berlekamp-Massey solver (``rsd_bm``) and the erasure
locator take the north band over the columns. Slot control, the register
file and the bridge sit at the top of the west strip and in the north band
beside it, under the north pins. The table gives each region's standard-cell
area in build c2 (run signoff-compact-01, routed DEF sha256 ``026718fb``),
counted by cell centre, with fill and decoupling cells left out, and the
units whose flops lie there.

.. list-table::
   :header-rows: 1

   * - region
     - units (share of their flops)
     - cell area
     - region area
     - density
   * - west strip (342.8 µm, full height)
     - track lanes (99%), slot control (67%), registers (58%), bridge (34%)
     - 397,228 µm²
     - 603,871 µm²
     - 65.8%
   * - east strip (251.2 µm, full height)
     - Chien search (92%), output (92%), syndromes (54%), solver (26%)
     - 261,774 µm²
     - 442,537 µm²
     - 59.2%
   * - north band over the columns (404.4 µm)
     - erasure locator (80%), solver (73%), bridge (65%), registers (41%),
       syndromes (22%)
     - 213,869 µm²
     - 351,825 µm²
     - 60.8%
   * - channels and the gaps between banks
     - bank write and read flops (99%), syndromes (23%)
     - 104,814 µm²
     - 204,600 µm² of channel rows
     - 51.2%

The regions come out near the 60% average, the west strip highest. A first
split by unit had given the register file and the bridge to the north band,
which would have put it over 100% once scan, the tree and repair were added;
the placer takes them to the top of the west strip instead, where the north
pins start.

The west strip's width comes from the crossbar. Track t writes banks 2t mod
16 and 2t+1 mod 16, so the lanes of tracks t, t+8, t+16 and t+24 are pulled
to the same pair while their pins lie a quarter of the edge apart, and every
track input and lane output runs north or south in the strip. The base
revision's 263.6 µm kept 3 gcell edges over, and the fast revision's 350 µm
routed with none (runs signoff-base-09 and grt-fast-05). The east strip's
width comes from the solver. Its north and south wires join the capture flops
in the eight channels to the syndromes and the Chien lanes. At 244.0 µm, with
the west strip at 350 µm, one edge beside column B stayed a track over (run
grt-compact-01). One gcell (7.2 µm) moved from west to east cleared it: the
columns stand 79.2 µm east of the base revision's, for strips of 342.8 µm
and 251.2 µm (run grt-compact-02). The router still finds 2.7% of the die
fuller than detailed routing can fill, against 0.2% to 0.4% in the fast
revision's outline, and the detailed route leaves no violation.

The fast revision's other steps stay: the capture flops fixed under their
``B_DOUT`` pins before global placement (all 240 within 19.0 µm, ``make
check-capture`` against the 50 µm of section Floorplan), the two blockages
at the top corner of column A, and no reserve for critical nets in the last
global route. The placement density target is 0.68, above the 56% that
placement shows, so that the placer can fill the strips where the wires
allow.

Pins
~~~~

The pin order along each edge is the final revision's, which sign-off's
frozen check holds against the final revision's routed DEF (``pin_order``:
edge and order). The
positions follow the smaller die by the same script: each track's pins in its
slot of 1/32 of the west edge (55.76 µm), the decoded output centred at 0.4
of the east edge, and the fabric bus and test pins from 120 µm along the
north edge. Ports, their budgets and the port registers' clock arrivals are
as in every revision. The positions are the derivative's own, so the chip
places the read-channel detectors against the 55.76 µm track slots and the
data-set buffer against the east pins of this outline (integration notes,
section Revision compact).

Power grid
~~~~~~~~~~

The grid keeps the widths, pitches and offsets of section Power grid. Its
TopMetal1 pairs repeat every 88.3 µm from 15 µm, so the core of 1,464 µm gets
17 pairs, the last VDD strap starts 36.2 µm from the east core edge and the
last pair ends 24.2 µm from it. The Metal5 ties over the logic fall at the
same heights over the bank middles, since the stack stands where it did. The
table repeats the estimate of section Power grid with the same current, 0.30
µA per µm² of cells (from the 333 mW estimate), at the strips' higher local
density of about 70%.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - current per µm² of core, at 70% local density
     - 0.21 µA
   * - current per µm of a rail (7.56 µm of rows)
     - 1.59 µA
   * - rail drop between straps 88.3 µm apart, j·r·L²/8
     - 0.48 mV (0.04%)
   * - rail end 36.2 µm past its last strap, j·r·L²/2
     - 0.32 mV
   * - current through one via stack, j·L
     - 0.14 mA
   * - via stack, 4 levels of 2 cuts at 20 Ω and TopVia1, 42 Ω
     - 5.9 mV (0.49%)
   * - current along a strap, one stack every 7.56 µm
     - 18.5 µA/µm
   * - strap fed only at its two ends, 1,761 µm, 0.021 Ω/sq, 4 µm
     - 37.6 mV (3.1%)

Fed over its TopMetal1 pins, as sign-off feeds it, the worst drop is the rail
and the via stack, about 0.5% of each rail. A strap fed only at its two ends
would pass 3% at the 333 mW estimate, as in the released outline (section
Power grid), so the chip's TopMetal2 grid must land on the straps along their
length. At the 68 mW that the workload draws the same strap would drop about
0.75%. Sign-off feeds the grid over its pins and measures 0.22% on VDD and
0.19% on VSS at 67.99 mW (run signoff-compact-01). Of the 0.22%, about 0.04%
is the drop model's reading of the decoupling cells' supply pins (run
drop-final_spare-01). The block is one level, so
that figure is the block's share of the 3%, and the chip grid's drop above
the TopMetal1 pins adds to it.

Spare and decoupling cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clusters hold the same cells as the final revision's (section Spare and
decoupling cells), and there are 48 of them, since the logic is the same. On the smaller core a 7 x 8 grid has a
pitch of 209.1 x 220.2 µm. Of its 56 points 20 fall on a bank, six channels
without a point get two clusters each, and 48 clusters remain: 672 spares
(1.55% of the logic) and 192 ties, 11,932 µm². In build c2 every logic cell
lies within 181 µm of a cluster centre (253 µm along x and y), 99% within
145 µm (``make spare-reach``), closer than the 225 µm in the base outline.

The stage runs after the timing ECO on ``compact``'s own routed database,
with the final revision's script and cells. Decoupling cells fill the
gaps: 32,620 ``decap_8`` and 7,977 ``decap_4`` in build c2, 472,194 µm², half
of the base outline's, because the free area is. Their gates come to about
104,000 µm², roughly 1 nF by the estimate of section Spare and decoupling
cells, against about 2 nF in the base outline and the 3.5 nF that the rule
asks for the same switched load of 355 pF. The static drop does not depend
on them, and no dynamic drop is signed off, so we list the shortfall as an
open item. Both figures are estimates, since the kit gives no capacitance for
the cell.

Review findings
---------------

The review table, with the test or run that covers each finding, is in the
design review document.
