Ondes-RSD verification
======================

We verify Ondes-RSD at its ports only. A Python reference model settles the
code and the decoding outcome, a generator writes the directed codewords that
need a decoder to predict, and one self-checking testbench drives the 32 tracks
and the AHB port and checks every output word. Both were written from the
specification and the interface document, without the RTL.

Reference model
---------------

``model/rsd_model.py`` uses the standard library only. It holds the field, the
RS(64,54) encoder, a decoder, the class and erasure rules of both revisions,
and a model of the track front end and the slot rules.

The decoder deliberately shares no step with the RTL. It finds the error
locator by Peterson's method on the Forney syndromes and solves for all errata
values at once by Gaussian elimination, then applies the bounded-distance rule
of the specification (section Decoding) to the result. The front-end model
takes symbol events in time order and keeps each track's state, base and
pointer, the 64 slots with their laps, and the release pointer. It releases
slots by completion, by the skew rule and by the idle flush, and gives each
released codeword its tag, absent vector, classes and decoded outcome. It does
not model cycle timing beyond the order of events.

``python3 model/rsd_model.py --selftest`` runs in about 6 seconds and checks:

* the field tables and the generator roots α^1 to α^10;
* the encoder against a plain long division, and zero syndromes, on 200 words;
* 216 codewords within capacity (every mix of ν ≤ 5 and e ≤ 10 − 2ν), against
  the sent word, against an exhaustive search where ν ≤ 1, and the error value
  at every changed position by both the X^-10 form and the X^-11 odd-sum form;
* 300 codewords beyond capacity against the exhaustive search where it is
  small, and 100 codewords with 9 erasures and one error, none corrected;
* the ranking examples of the specification, and thirteen front-end scenarios
  (aligned, late half, late half beyond the skew limit, a stalled track, the
  same track masked later, a returning leading track, the start of the
  ``datasets`` run at IDLE_LIMIT 4 and 8, a stop that the idle flush
  releases, a start while the flush drains, a symbol other than a start in
  the last cycle before the flush, a start in that cycle in each revision, a
  start one cycle before, in and after a skew release, and a mask cleared
  while released slots wait for hand-over). At IDLE_LIMIT 4 the ``datasets``
  start is flushed, with codewords 0 to 9 released and 31 tracks absent
  (absent vector ``ffffffdf``), and at 8 every codeword of it decodes.

The model's revision is ``base``, ``final`` or ``final_eco``, and its front
end follows the slot rules from before the repair of slot control and the
track front end. Only ``final_eco`` has the rule of design review D8, under
which a data-set start in the last cycle before an idle flush postpones the
flush. Every revision of the RTL now has that rule, and the RTL holds a track
absent in the slots that its start jumps past, where the model's
``final_eco`` still counts it present. The model is therefore no reference
for those cases, and the testbench, which has its own expectation, checks
them (run ``slots``). In the self-test the stopped track of
the ``slots`` case 1 pattern starts one cycle before the flush. In ``base``
and ``final`` both reads are flushed and the second goes out with the track
absent. In ``final_eco`` no flush comes between the reads, slots 3 to 7 of
the first complete with the track present (1, 2, 2, 64 and 64 erasures, the
last two ranked to the zero word), and the second read decodes without
erasures.

The worked case of the review builds a random codeword, adds the four values
below and flags positions 16 and 17. The model prints this table, and the
decode run sends the same pattern on another codeword.

.. list-table::
   :header-rows: 1

   * - position
     - kind
     - value added
     - X^-10 Ω^h / Λ'
     - X^-11 Ω^h / Λ_odd
     - Ω^h / Λ' (rejected)
   * - 7
     - error
     - 5A
     - 5A
     - 5A
     - 2F
   * - 16
     - erasure
     - D9
     - D9
     - D9
     - 5D
   * - 17
     - erasure
     - E1
     - E1
     - E1
     - 35
   * - 58
     - error
     - 03
     - 03
     - 03
     - 0F

Testbench
---------

``tb/ondes_rsd_tb.sv`` (top ``ondes_rsd_tb``, instance ``dut``) runs ``clk``
at ``+period_ns`` (7.518 ns) and ``hclk`` at 10 ns, from unrelated phases. It
uses no DPI, writes no file and does not look inside the design. A run is
chosen with ``+test=NAME`` and the expected revision with ``+revision``:
``base`` (the default), ``final``, which expects the ranking and the revision
register, and ``fast``, which expects the ranking and no register. Any other
value fails the run. In the run ``slots``, ``+case=NAME`` runs one of the
repair cases alone, without cases 1 to 5, and a name that no case has fails
the run. Every revision has the rule of design review D8
(specification, section Release), so the expectation of the slot rules is
the same in all three. The stimulus comes from a xorshift generator seeded
from the run's name, so every simulator sees the same run.

Track drivers
  Each track walks its codewords data set by data set, with its own start
  edge and symbol period in every data set. Symbol m of a data set goes to
  codeword n = m/2 at position 2·((t + n) mod 32) + (m mod 2), with
  ``trk_dss`` on m = 0. A run can silence a track for a range of codewords or
  stop it early. When ``trk_valid`` is low the other track inputs carry
  random values.

Expected outcome
  Streamed runs encode random data in the bench and add errors and erasures
  within capacity, counting two erasures for every track that the run plans
  to be absent, so the expected data is the sent data. A codeword with more
  than 10 flags is uncorrectable in the base revision, and in the final
  revision the bench ranks the flags and predicts the result where the kept
  erasures leave the codeword within capacity. The directed runs read the
  generator's vectors instead. ``out_nerase`` counts the absent tracks'
  positions and every symbol flagged at arrival, and ``out_ncorr`` counts the
  positions whose received symbol, with absent positions read as 0, differs
  from the result.

Output monitor
  Every word is checked for data, tag, ``out_first`` on word 0,
  ``out_last`` on word 6, zero status on words 0 to 5, zero bytes 6 and 7 of
  word 6, and order (the next codeword must be the oldest one still
  expected, so a lost or repeated codeword fails). Expected codewords are
  kept in release order, which is codeword order within a stream and not
  the order in which they are first driven, because a leading track can
  start the next data set before the others finish the current one. Every
  ``out_*`` port must be 0 while ``out_valid`` is low, and none may be
  unknown once the reset has acted, which only the four-state simulator can
  see. Data of an uncorrectable codeword is not checked. For a codeword
  that a burst has hit (run ``registers``) the data must be exact, but
  ``out_nerase`` and ``out_ncorr`` may each exceed the prediction by up to
  two for every track that burst in it, since we cannot tell which symbols
  were dropped.

Latency monitor
  The latency of a codeword is the number of ``clk`` edges from the edge that
  samples its completing symbol (the last one from a track that is not
  absent) to the edge after which word 0 is at the pins. The first codeword
  of a run sets the reference, which must be at most 48. Every later codeword
  that is completed normally and finds the solver free must match it
  exactly. We call the solver free when the previous codeword's word 0 left at
  least 16 cycles before this one is due, which holds at every ``CHIEN_W``.
  A codeword released by the skew rule or the idle flush, or queued behind
  another, may leave later but never earlier.

AHB master
  One process drives the bus and the runs post requests to it. It checks the
  two-cycle ERROR response, zero-wait OKAY for IDLE and BUSY, ``hreadyout``
  high and ``hresp`` low between transfers, and ``hrdata`` zero outside a
  read's last data cycle. A request can release a reset at the ``hclk`` edge
  that starts its address phase, which is how the first-cycle accesses after
  a reset are made.

  The bench models two buses. Alone on the bus, ``hready`` is the bridge's
  own ``hreadyout``. On a shared bus, ``hready`` comes from the slave that
  owns the data phase and is high when no slave does, as after a reset. The
  ``reset_fabric`` run uses the shared bus for the fabric reset alone and
  the single-slave bus for both resets together.

  The bridge counts as in reset while ``hresetn`` is low and for the first
  two ``hclk`` edges after it rises. In that window ``hreadyout``, ``hresp``,
  ``hrdata`` and ``irq`` must all be 0, and ``hreadyout`` must be high again
  by the fourth edge. A transfer posted in the first cycle after the release
  is taken at once on the shared bus and must then wait in its data phase.
  Alone on the bus its address phase is held while ``hready`` is low, which
  only this window may cause, and the bridge may then take it and answer in
  the data phase, or answer ERROR while the address is still held, in which
  case the master cancels to IDLE in the first ERROR cycle as AHB-Lite
  allows. Either way the transfer must get exactly one response, and it must
  be ERROR. A transfer that is in its data phase when ``hresetn`` falls is
  abandoned, because the master is reset with the bridge.

Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog of
1 ms of simulated time. The counters read back at the end of a run must match
the sums of the status fields that the monitor has seen.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - run
     - stimulus and checks
     - review cases
   * - ``workload``
     - 200 codewords at full rate (8 cycles a symbol), tracks aligned within
       3 cycles, random errors and erasures within capacity. Prints
       ``FIGURE cycles_per_codeword`` (word 0 interval over codewords 20 to 189)
       and ``FIGURE latency_cycles``. Its activity gives power.
     - R8, R10, R16
   * - ``skew``
     - DS_LEN 64, three data sets: linear skew of 23 cycles a track (about 45
       codewords over 32 tracks), the same with the opposite sign, and random
       skew up to 44 codewords. ``DROP_COUNT`` and ``SKEW_COUNT`` stay 0.
     - R5, R8
   * - ``rate``
     - DS_LEN 32, three data sets at 8, 12 and 16 cycles a symbol, so codewords
       end 16, 24 and 32 cycles apart.
     - R7, R8
   * - ``decode``
     - The generator's ``decode.hex``: 128 codewords with an error and an
       erasure at every position 0 to 63, the worked case, tracks 0 to 4 dead
       at n = 0 (10 erasures with wrong symbols at positions 0 to 9), 9
       erasures with one error, 11, 12, 20 and 64 flags, errors beyond
       capacity, and 10 erasures with one error (a codeword lies within the
       bound, so it is reported corrected with other data).
     - R9, R13, R16, case 6
   * - ``stall``
     - 300 codewords. Track 9 stops at codeword 40 and never returns. The
       skew rule releases codeword 40 and the backlog drains; 135 codewords
       later track 9 is masked. Every codeword from 40 on decodes with track
       9's two positions as erasures. Prints ``FIGURE recovery_cycles``, the
       time from codeword 40's word 0 to the first codeword back at the fixed
       latency, which may exceed the specification's 2,256 by at most 64
       cycles.
     - R1, R2
   * - ``datasets``
     - DS_LEN 100, IDLE_LIMIT 8. Track 5 starts first, tracks 0 to 15 16
       codewords later and tracks 16 to 31 another 20 codewords later. Track 5
       stops at codeword 10, is made absent by the skew rule and returns at
       its next data-set start (codeword 100), with no codeword lost. It stays
       absent for codewords 85 to 99 of data set 0, which are released after
       its return, because its pointer has jumped past them. Track 3 stops 4
       codewords before the end, and the idle flush releases the last 4 with
       it absent. A new read then starts with the next data-set number.

       Track 5 is the only active track for about 104 cycles between its
       last symbol and the start of tracks 0 to 15. IDLE_LIMIT must therefore
       be at least 7 (112 cycles), or the flush rightly releases codewords 0
       to 9 with 31 tracks absent and the run no longer tests the start.
     - cases 1, 3, 5
   * - ``registers``
     - Reset value, field width, clamps and read-only behaviour of every
       register, ``REVISION`` (0x038) in every revision, unmapped
       addresses, ``haddr[1:0]`` ignored, ERROR for hsize
       0, 1 and 3 with no effect, IDLE and BUSY. Then 146 codewords at 16
       cycles a symbol: saturation of a 32-bit and a 16-bit counter, an
       uncorrectable codeword with ``irq``, W1C (writing 0 leaves the bit),
       a count loaded while counting, a stalled track that later sends six
       late symbols (``SKEW_COUNT`` 1), a burst from every other track (four
       symbols on consecutive cycles, four tracks in each pair of codewords
       from 104 to 119), a mask written in the middle of codeword 130,
       ``QUAL_THR`` raised between the two symbols of codeword 140, and an
       idle flush. Every ``TRK_ERASED`` is checked.

       A burst loses 2 or 3 symbols depending on the phase of the bank
       rotation, and every track of a rotation group (t div 8) loses the same
       number, because the bursts start on edges that are multiples of 4.
       With track 7 missing from group 0 the 31 bursts lose
       7·f0 + 8·(f1 + f2 + f3) symbols, so ``DROP_COUNT`` minus the 6 late
       symbols fixes f0 by its value mod 8, and a single track that fails to
       count its drops shows.
     - R16
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic, after a write, so the handshake toggles
       are at 1. An access during the reset and one in the first ``hclk``
       cycle after it must get ERROR. Registers read their reset values
       (``SKEW_LIMIT`` must not show the write replayed), tracks without a
       data-set start are ignored, and a new read decodes from data set 0.
       Then a core reset at each of the 16 ``clk`` edges up to the one at
       which ``irq`` shows the end of an idle flush, each pass from a clean
       start with the same symbols: ``IRQ_STATUS`` and every counter must
       read 0 after it, and ``irq`` must stay low with every status bit
       enabled.
     - R3
   * - ``reset_fabric``
     - ``hresetn`` alone during the data phase of a write, with decoding going
       on: ``hreadyout`` low and the other AHB outputs and ``irq`` at 0 in
       reset. A write posted in the first ``hclk`` cycle after it waits, gets
       ERROR and changes nothing. The next write follows at once and must
       either get ERROR and change nothing or get OKAY and take effect. The
       interrupted write is completed or dropped but never replayed, the
       configuration is held and no codeword is lost. Then both resets
       together, with a read in the first cycle after them, and a fabric
       reset in ``test_mode``, which bypasses the synchronizer, so
       ``hreadyout`` must be high two ``hclk`` edges after ``hresetn``
       rises.
     - R3
   * - ``ranking``
     - The generator's ``ranking.hex`` in three sections: QUAL_THR 3 with
       ERASE_LIMIT 8 (quality classes, 12 dropouts with two wrong symbols
       left unerased or kept, 11 and 16 flags on correct symbols, 10 wrong
       flags, five dead tracks, 9 erasures with one error), a masked track at
       positions 50 and 51 behind 10 low-quality flags at 0 to 9, and
       ERASE_LIMIT 10. In the base revision every codeword with more than 10
       flags must be uncorrectable with ``out_ranked`` 0.
     - R4, R6, cases 2, 4, 6
   * - ``slots``
     - DS_LEN 8 and five cases, with a core reset before each.

       Case 1 begins with 64 codewords that write every slot, so the reads
       run in the second lap (data sets 8 to 16). It has nine reads of six
       codewords at IDLE_LIMIT 1. In each of
       the first eight one track sends a wrong first symbol of codeword 3 and
       stops, so the idle flush releases codewords 3 to 5 with it absent
       (codeword 3 also has 8 dropouts and decodes with 10 erasures). The
       track starts the next read 18, 19, 20, 21, 22, 29 or 39 edges after
       the last symbol, while the flush drains. The others start at 59 edges
       and adopt its base, and that read must decode with no erasure of its
       own.

       The eighth track starts the last read at 17 edges (D8). The start
       postpones the flush in every revision, and the track takes its base
       plus DS_LEN, past slots 3 to 7 of the eighth read, which it has not
       written. It is absent in them, so codeword 3 decodes with 10 erasures
       and codewords 4 and 5 with the track's positions erased. Codewords 6
       and 7, which no track sent, have all 64 positions erased: the base
       revision marks them uncorrectable, and the ranking keeps 8 and
       returns the zero word with ``out_ranked`` set. The last read must
       decode with no erasure of its own, and in it ``TRACK_PENDING`` must
       read 0 and ``IDLE_COUNT`` must not have counted a flush since the
       start. ``IDLE_COUNT`` ends at 9, because the first stream adds a flush
       and the start at 17 edges removes one. The first stream also keeps
       the four-state simulator, which starts the banks unknown, from
       reading a word that the run never wrote.

       In case 2 (``SKEW_LIMIT`` 8) a track sends a wrong first symbol of
       codeword 7 and starts its next data set at one of 14 consecutive
       edges, from 4 before to 9 after the edge at which the leading tracks
       reach 8 past that slot. Released by the skew rule or by completion,
       the track must be absent in the slot (10 erasures, corrected), since
       it has not written both of its words there. The bench tells the two
       kinds apart by ``irq``, with only the skew bit enabled. Both kinds
       must occur, so one start falls in the release cycle.

       In case 3 ``TRACK_MASK`` is cleared between the two symbols of
       codeword 3, with the track 8 cycles behind. Codewords 0 to 2 go out
       with it absent and its three late symbols dropped, and codeword 3 keeps
       the first, masked symbol as an erasure with its value.
     - D5, D6, D7, D8
   * - ``corners``
     - DS_LEN 36, IDLE_LIMIT 0, four parts.

       Two data sets at ``QUAL_THR`` 3, with ``ERASE_LIMIT`` 0 and then 9,
       cycle through five flag patterns. At 0 the final revision keeps no
       erasure, so 11 to 24 flags come with at most five wrong symbols and
       decode on errors alone. At 9 the wrong symbols lie among the kept
       positions: the nine lowest of 11 dropouts, classes 6, 5 and 4 ahead of
       class 3, and a wrong quality-0 symbol at position 16k + 6 (k = 1 to
       3) kept ahead of three quality-1 flags at lower positions. In both
       data sets a codeword with exactly 10 wrong flagged symbols must have
       all 10 erased, whatever the limit. In the base revision every word
       with more than 10 flags is uncorrectable.

       Then ``SKEW_LIMIT`` 12 at 16 cycles a symbol. Track 17 runs 9
       codewords ahead of the others, stops at codeword 2 and is made absent.
       Track 4 stalls at codeword 24. Track 17 comes back at its next
       data-set start, exactly 12 codewords past the stalled slot, while the
       others are still 9 codewords short of it, so its lead alone must
       release slot 24 at once. Word 0 of codeword 24 must follow track 17's
       first symbol within the fixed latency plus 16 cycles (it takes 40).
       ``SKEW_COUNT`` must end at 2 and ``TRACK_ABSENT`` show track 4 only.

       Then a core reset, DS_LEN 12 and ``SKEW_LIMIT`` 8. Track 9 misses the
       first data set, so slot 0 waits for it until the skew rule makes it
       absent. It starts at the second data set 6 cycles after the others,
       once they have moved the head base to 12, and must adopt that base.
       R is at 12 when it starts, so it is present from codeword 12 on, and
       at the end ``SKEW_COUNT`` is 1 and ``TRACK_ABSENT`` 0.

       Last, a fabric reset alone with ``irq`` high. The bridge is in reset
       for the two ``hclk`` edges after ``hresetn`` rises, so ``hreadyout``,
       ``hresp``, ``hrdata`` and ``irq`` must still be 0 after the second
       edge, and ``hreadyout`` must be high after the fourth. The
       configuration and ``irq`` must then be as before the reset.
     - ``ERASE_LIMIT`` 0 and 9, survivors 3 (final revision), 5 and 16 of
       the mutant draw, and 1 of the draw after the slot fixes
   * - ``corners``, hold cases
     - Four cases after the four parts, each after a stream that writes
       every bank word and a core reset, so that the old words carry lap 0.
       ``+case=NAME`` runs one case or part alone.

       ``far_start_300``: DS_LEN 300, ``SKEW_LIMIT`` 48, three data sets,
       tracks up to 24 cycles apart. Track 15 sends nothing for codewords 34
       to 205 and resumes, and its first symbol of data set 1 has no start
       flag, so its counted start at (1,172) adopts base 300 about 170 slots
       below R. Every codeword carries 2ν + e of 7 or 8 off track 15's
       positions. All 900 must decode under their own tags, track 15 must
       be absent from its lost stretch to its flagged start of data set 2
       (``TRACK_ABSENT`` reads 0x8000 eight codewords before and after the
       counted start), ``DROP_COUNT`` must end at 788 (every symbol that
       track 15 sends from codeword 206 to the end of data set 1) and
       ``SKEW_COUNT`` at 1. ``far_start_250`` does the same at DS_LEN 250
       with track 7 losing codewords 25 to 167: counted start 141 slots
       below R, ``DROP_COUNT`` 664.

       ``jump_in_hold_8``: DS_LEN 8, ``SKEW_LIMIT`` 56, 192 codewords at 8
       cycles a symbol, after a fill of 128 codewords, so that the old
       words carry lap 1 and codewords 64 and on match their lap. Tracks 2
       and 30 (two phases of the write rotation) send five symbols, return
       with their flag at codeword 72 behind the long queue of the skew
       release, send 72 to 83, lose 84 to 87 and start again at 88 before
       the hand-over has reached 72. Codewords 2 to 71 and 84 to 87 carry 3
       errors and must decode with both absent; every other codeword
       carries 5 and must decode with ``out_nerase`` 0. ``jump_in_hold_24``
       does the same at DS_LEN 24, losing 84 to 95 and starting again at
       96.

       All four fail on the RTL of commit 980646c in base and final (213
       and 218 codewords lost, and 72 to 83 uncorrectable) and pass on the
       mended RTL (run hold-cases-01).
     - none
   * - ``slots``, repair cases
     - Twelve more cases of slot control and the track front end, after cases
       1 to 5 of the same run, with a core reset before most of them. In every case each codeword sent must come out once, and
       no codeword that was never sent.

       ``flush_marks``: IDLE_LIMIT 1, DS_LEN 16, eight codewords. Track 19
       stops after the first symbol of codeword 1 and track 30 after
       codeword 4, and the idle flush releases codewords 1 to 7. Codewords 1
       to 4 carry 4 wrong, unflagged symbols and must decode with track 19
       absent alone, and codewords 5 to 7 carry 3 and must decode with both
       absent, each at the limit of the code. ``TRACK_ABSENT`` must read 0
       before, during and after the flush, and at least one read must fall
       while it drains.

       ``masked_starts``: DS_LEN 53 and track 8 masked. Track 8 sends three
       data-set starts 8 cycles apart and nothing else, then the other 31
       tracks read 3 data sets with up to 32 cycles of skew. Every codeword
       must decode at the fixed latency with track 8's positions erased.

       ``missed_start``: DS_LEN 78, IDLE_LIMIT 0, four data sets. Track 11
       runs 5 cycles behind and sends the first symbol of data set 1 without
       ``trk_dss``. It may lose its own two positions in data set 1 and
       nothing else, and must be back at its start of data set 2. At the end
       ``SKEW_COUNT`` must be at most 1, ``DROP_COUNT`` at most its 156
       symbols of data set 1, and ``TRACK_ABSENT`` and ``TRACK_PENDING`` 0.

       ``silent_data_set``: DS_LEN 4. Track 14 is silent through data set 2,
       too short for the skew rule, and starts data set 3 with the others. It
       may lose its own positions in data set 2 and must write data set 3
       into its own slots.

       ``open_slots``: 64 codewords that write every bank word, then a core
       reset, so the old words carry the laps of the new ones. A read of 6
       codewords in data sets of 8 follows at IDLE_LIMIT 1, and every track
       starts the next data set 6 to 13 edges after its last symbol, which
       jumps past slots 6 and 7. Both must come out with all 64 positions
       erased, uncorrectable in the base revision and the zero word with
       ``out_ranked`` in the others.

       ``start_postpones_flush``: at IDLE_LIMIT 1, 2 and 3, after 64
       codewords that write every slot, a read of 5 codewords in data sets of
       8 whose last symbol is sampled at edge A. Every track starts data set
       1 at A + 16 × IDLE_LIMIT + 1, in the cycle that would begin the flush.
       The start must postpone the flush (``TRACK_PENDING`` 0 and
       ``IDLE_COUNT`` 1 in data set 1), and data sets 1 and 2 must come out
       under their own tags. Slots 5 to 7 of the read, which the start jumps
       past, must have every position erased.

       ``head_wrap``: DS_LEN 128, starts spread over 40 cycles. Track 26 is
       absent from codeword 33 of data set 0, silent through data set 1, and
       starts data set 2 20 cycles after the first track, when the head base
       is that of data set 2, equal modulo 256 to its own. It must be present
       in every codeword of data sets 2 and 3, with ``DROP_COUNT`` 0 and
       ``SKEW_COUNT`` 1.

       ``silent_unflagged``: after a read of 64 codewords that writes every
       bank word and ends in an idle flush, five data sets at DS_LEN 6 and
       again at 23. Track 8 is silent through data set 1 and sends its first
       symbol of data set 2 without ``trk_dss``. Every codeword of data sets
       1 and 2 must be an outcome with at most track 8's positions erased,
       and the other data sets must be exact.

       ``lost_stretch``: DS_LEN 300, SKEW_LIMIT 48, three data sets with
       errors and flags leaving room for two erasures. Track 19 does not
       deliver codewords 32 to 172 of data set 0, so its pointer passes the
       value of its end modulo 256 near R. All 900 codewords must come out
       under their own tags, with track 19 absent from codeword 32 to its
       start of data set 1.

       ``jump_backlog``: DS_LEN 32, SKEW_LIMIT 8, a read of 20 codewords in
       which track 26 stops after codeword 9, then data set 1. Every track
       starts data set 1 while slots 14 to 19 still wait for hand-over, which
       the case checks. Codewords 0 to 19 must decode with track 26 absent
       from 10 on, and 20 to 31 must have every position erased.

       ``flush_after_jump``: as ``jump_backlog`` at IDLE_LIMIT 1, with 3
       codewords of data set 1. The idle flush begins while the backlog
       still waits, which the case checks, and data set 1 n 0 to 2 must
       decode with no track erased while the flush drains. ``SKEW_COUNT``
       reads 1, since slot 20 is released by the skew rule in the cycles
       between the first and the last start.

       ``return_hold``: after 64 codewords that write every bank word and a
       core reset, DS_LEN 8 and then 24 at SKEW_LIMIT 56, 144 codewords in
       step. Track 18 sends its first five symbols and then nothing until its
       flagged start of codeword 72, so the skew release leaves a long queue
       that drains while it starts later data sets. It must be absent in
       codewords 2 to 71 and present with no erasure from 72 on. Codewords
       0 to 71 carry four errors off its positions and the later ones five,
       so every other outcome is uncorrectable.

       ``masked_long``: DS_LEN 300, track 5 masked but sending in step 8
       cycles behind the others, track 22 24 cycles behind, and 630
       codewords with four errors each. Track 5 sends its first symbol of
       data set 1 without ``trk_dss``. Every codeword must decode with
       exactly track 5's two positions erased.

       ``absent_long``: DS_LEN 300, SKEW_LIMIT 48, tracks every 12 cycles,
       630 codewords. Track 13 stops after codeword 5 until the skew release
       of slot 6 makes it absent, catches up within data set 0 at 8 cycles a
       symbol, and sends its first symbol of data set 1 without ``trk_dss``
       while still absent. It must be erased in codewords 6 to 299 alone,
       with five errors off its positions where it is present and four
       elsewhere.

       Each of the last eight prints a tally of the codewords out: decoded,
       uncorrectable, wrong without a flag, and under tags never sent. The
       last three fail unless every tallied codeword decoded, once.
     - D8

In ``slots`` case 4 (D7) track 9 stops at codeword 7, so the slots behind it
wait. Track 21 runs 8 cycles behind the others at 48 cycles a symbol and
writes a wrong, unflagged symbol into codeword 15 in the current lap. One
write then masks both tracks. Slots 7 to 14 are released at once, and slot 15
when the other tracks complete it, so track 21's second symbol for it arrives
late and is dropped, which ``DROP_COUNT`` shows before the mask is cleared.
Slot 15 waits behind eight codewords, and its word 0 shows that it was handed
over after the clear. Track 21 must be absent in slots 7 to 15, so slot 15
decodes with 10 erasures.

In case 5 a pending track starts 1 to 6 edges after the skew release of its
own first slot, at ``SKEW_LIMIT`` 8 and DS_LEN 16, so its base lies below R.
The bench finds from ``DROP_COUNT`` which slots were released before the
start, and at least one of them must still wait for hand-over when the track
starts. A first stream has left the track's words of the same lap in those
slots. The track must be absent in all of them and present from codeword 8
on. Both cases also check ``TRK_ERASED``, ``TRACK_ABSENT`` and the counter
totals.

The run ``laps`` is not in the sign-off list, because sign-off's bench check
takes at most twelve runs that take under 40 seconds together. It sets DS_LEN
1 and sends 264 codewords, each its own data set, with the tracks out of line
by up to 40 cycles, so the data-set numbers pass 255 and the pointer goes
through four laps. ``make bench-long`` runs it. It fails on a copy of the RTL with a 7-bit
data-set tag.

``laps`` fails since release 1.5, on the RTL of commit d665453 as on the
current one, with the same 12 error lines from data set 8 on (word 0 of data
set 8 n 0 out at latency 32, 16 erasures). Its lag of up to 40 cycles is 2.5
codewords at DS_LEN 1, far beyond the skew bound of DS_LEN − 1/2 codewords,
and since release 1.5 a start after the head's data set is complete begins
the next one. The run stays as it is, as a listed miss.

The run ``laps_aligned`` sends the same 264 data sets twice within the bound:
at DS_LEN 1 with each track's lag drawn from 0 to 7 cycles, and after a core
reset at DS_LEN 2 with lags from 0 to 23 cycles, where the leading track
starts the next data set while the last one is still in codeword 1. Besides
the checks of ``laps`` it reads ``TRACK_PENDING`` as 0 at the end. It passes
on the RTL of commit 7daca48 (run bench-laps-01), and fails on a copy whose
data-set tag keeps bit 7 at 0 (first error: tag data set 0 n 0, expected
data set 128 n 0). Every track writes every slot in it, so no stale word is
read and the lap bits of the slot compare are not exercised, and its lags
reach the bound with no margin. ``make bench-long`` runs both and fails as
long as ``laps`` does.

The run ``hold_three`` is not in the sign-off list either. It is
``jump_in_hold_8`` with a third start: track 2 also loses codewords 92 to 95
and starts again at 96, more than 200 cycles before the hand-over reaches
72. It expects track 2 present in 88 to 91, but slot control keeps two
ranges of skipped slots a track, and the third start joins its range to the
second, so 88 to 91 come out uncorrectable with two erasures (specification,
section Data sets and slots). It fails on the mended RTL in base and final,
as a listed miss, and ``make bench-long`` runs it.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - finding
     - run
     - what is checked
   * - R1
     - ``stall``
     - a track stopped for more than 128 codewords, then masked, erases its
       two positions in every codeword
   * - R2
     - ``stall``
     - recovery to the fixed latency against 2,256 cycles
   * - R3
     - ``reset_core``, ``reset_fabric``
     - ERROR in the first ``hclk`` cycle after each reset, no replay
   * - R4
     - ``ranking`` with ``+revision=final``
     - 12 flags with two wrong symbols end corrected or uncorrectable, never
       wrong and unflagged; 11 or more flags on correct symbols decode with
       ``out_ranked`` 1
   * - R5
     - ``skew``
     - linear skew of both signs and random skew: nothing dropped, latency
       equal
   * - R6
     - ``ranking`` with ``+revision=final``
     - the masked positions 50 and 51 are kept ahead of 10 low-quality flags
   * - R7
     - ``rate``
     - 8, 12 and 16 cycles a symbol with the latency assertion
   * - R8
     - every run
     - the latency assertion
   * - R9
     - ``decode``, model self-test
     - the worked case, and errors and erasures at every position
   * - R10
     - ``workload``
     - ``FIGURE latency_cycles`` and the per-codeword assertion
   * - R13
     - ``decode``
     - 10 erasures in positions 0 to 9 with the latency assertion
   * - R16
     - ``decode``, ``registers``
     - status on ``out_last`` for corrected and uncorrectable codewords
   * - R11, R12, R14, R15
     -
     - placement, timing and cell counts, outside the testbench
   * - D5
     - ``slots``, case 1
     - a start while the idle flush drains keeps its base, and the next data
       set decodes without erasures for that track
   * - D6
     - ``slots``, cases 1 and 2
     - a start swept over consecutive edges around a skew release and a
       flush release: the track is absent in the released slot, which holds
       a word of the same lap
   * - D7
     - ``slots``, case 4
     - a mask cleared while slots released under it wait for hand-over: the
       track is absent in them
   * - D8
     - ``slots``, case 1 (the start at 17 edges), and its repair case
       ``start_postpones_flush``
     - every revision has the rule: the start postpones the flush, the track
       is present in its own data set and absent in the slots it jumps past,
       and the data sets after the start come out under their own tags

The second review added six cases.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - case
     - failing case
     - run
   * - 1
     - late tracks after reset must not be released absent (pending state)
     - ``datasets``
   * - 2
     - the final revision erases every flag when there are 10 or fewer
     - ``ranking`` and ``decode`` with ``+revision=final``
   * - 3
     - a returning leading track takes its base plus ``DS_LEN``
     - ``datasets``
   * - 4
     - the 3-bit quality class keeps the worst tracks
     - ``ranking`` with ``+revision=final``
   * - 5
     - the idle flush releases the last codewords of a read
     - ``datasets``
   * - 6
     - 9 erasures and one error are uncorrectable
     - ``decode``, ``ranking``

Directed vectors
----------------

``tests/cases/gen_cases.py`` writes ``decode.hex`` and ``ranking.hex`` with
the model and a fixed seed, and prints how many codewords of each section are
corrected, uncorrectable, ranked or miscorrected. A file is a byte stream of
sections. A section header gives ``QUAL_THR``, ``ERASE_LIMIT``, the number of
data sets, ``TRACK_MASK`` and ``DS_LEN`` (32), and every codeword takes 256
bytes: the received symbols, the dropout and quality bits of each position,
and the expected data and status of the base and of the final revision. The
bench writes the section's registers while the tracks are idle and sends the
section as whole data sets. For the ranking cases the generator picks only
codewords whose final outcome is corrected or uncorrectable, never wrong and
unflagged, except in the ``ERASE_LIMIT`` 10 section, where the specification
allows it.

Running
-------

The simulator commands are in ``tools/sim.mk`` and run from the project
root. The project Makefile includes it, so ``make bench`` and the other
targets below also work without ``-f tools/sim.mk``.

.. list-table::
   :header-rows: 1

   * - command
     - does
   * - ``make -f tools/sim.mk model-selftest``
     - the model's self-test
   * - ``make -f tools/sim.mk bench-cases``
     - writes the vectors again
   * - ``make -f tools/sim.mk bench``
     - builds the bench in Verilator and runs every run of ``BENCH_RUNS``,
       the sign-off list
   * - ``make -f tools/sim.mk bench-run RUN=stall``
     - one run
   * - ``make -f tools/sim.mk bench-final``
     - applies the final revision's patches to a copy of ``rtl/`` in
       ``build/final/rtl`` (``eco/apply_final.sh``) and runs the same list
       with ``+revision=final``
   * - ``make -f tools/sim.mk bench-long``
     - the runs outside the sign-off list (``laps``, ``laps_aligned`` and
       ``hold_three``)
   * - ``REVISION=final RTL_DIR=DIR``
     - any of the above for the final revision, on the RTL in ``DIR``
   * - ``REVISION=fast RTL_DIR=build/fast/rtl CLK_PERIOD_NS=6.667``
     - any of the above for the fast revision at its clock, on the RTL that
       ``eco/apply_fast.sh`` writes there
   * - ``SIM_DIR=DIR``
     - puts the build and the logs in ``DIR`` (default ``build/bench``)
   * - ``make -f tools/sim.mk mutants-caught``
     - the runs that catch surviving mutants, on the RTL and on each mutant
   * - ``make -f tools/sim.mk mutants-proved``
     - the proofs of the mutants that change no output

The four-state simulator runs the same list through a target of its own in
``tools/sim.mk``, which ``tools/README.rst`` names.

The final revision's run list is the base list with ``+revision=final``
added to every entry. With ``THREADS=4`` the Verilator build takes about
110 seconds, and the twelve runs up to ``corners`` then took about 17
seconds together on the base RTL and 14 seconds on the final RTL before the
repair, and up to 22 seconds while the machine was busy with other jobs.
``slots`` is the longest of those at about 3 seconds, and ``laps`` takes
under 2 seconds. The repair cases make ``slots`` the longest run, at 4.5 seconds on the
repaired base RTL, and the twelve runs took 10 seconds together there on an
idle machine (Verilator build of commit 4e7e69c).

Results
-------

The twelve runs of the sign-off list pass in Verilator on the base RTL of
commit b66731e, and on the final RTL (``eco/apply_final.sh``) with
``+revision=final``. ``laps`` passed on that base RTL and fails since
release 1.5 (section Runs). The twelve runs also
pass in the four-state simulator on the base RTL of release commit 50c1c56,
whose RTL and testbench are those of b66731e. On the final RTL the ``ranking`` run
sees 12 ranked and 2 uncorrectable codewords, ``decode`` 4 ranked and 10
uncorrectable, and ``registers`` 1 ranked. In ``corners`` word 0 of the
stalled codeword leaves 40 cycles after the returning track's first symbol in
both revisions.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - base
     - final
   * - ``FIGURE cycles_per_codeword`` (workload)
     - 16.00
     - 16.00
   * - ``FIGURE latency_cycles``, the same for every codeword checked
     - 40
     - 40
   * - ``FIGURE recovery_cycles`` (stall, against 2,256)
     - 2,275
     - 2,275
   * - ``DROP_COUNT`` at the end of ``registers`` (6 late, 70 in bursts)
     - 76
     - 76
   * - first transfer after ``hresetn`` on the shared bus: cycles with
       ``hreadyout`` low in its data phase, ERROR included
     - 3
     - 3
   * - first transfer after both resets, alone on the bus: cycles before it
       is taken, then the two-cycle ERROR
     - 3
     - 3
   * - ``corners``: word 0 of the stalled codeword after the returning
       track's first symbol, in cycles
     - 40
     - 40

The coverage run on commit b66731e, with the twelve runs, reaches 99.6% of
the base RTL's lines (945 of 949) and 99.8% of its branches (403 of 404). The
four lines and the branch are the arm of the bridge under Not covered. The
sign-off's mutant draw on the same RTL, in runs signoff-base-04 and
signoff-final-01, caught 29 of 30 mutants over all modules and 18 of 20 in
control logic on the base revision, and 30 of 30 and 18 of 20 on the final.
Its survivors (the class bit of ``rsd_syndrome`` in the base, and the forced
hand-over write and unreset read enable of ``rsd_slot``) are answered under
Surviving mutants.

Before the repair of slot control, the track front end and the bridge, only
the final revision of release 1.1 had the D8 rule, and the bench expected it
with ``+revision=final_eco``. With that expectation added, the testbench
printed the same log as before in every run for base and final, wall-clock
times aside. The twelve runs passed on the base RTL, on the release 1.0 final
RTL with ``+revision=final``, and on the release 1.1 final RTL with
``+revision=final_eco``, each built with ``THREADS=4``, and with
``+revision=final_eco`` in the four-state simulator as well. On the release
1.1 RTL every run but ``slots`` printed the same log as the final revision of
release 1.0, and the figures in the table above were the same. Every revision
now has the rule, and ``slots`` case 1 expects it in each.

The D8 expectation failed on the release 1.0 final RTL, which lacked the
rule, as it should. ``slots`` with ``+revision=final_eco`` on that RTL ended
in BENCH FAIL with 24 errors, all in case 1. Its first lines were::

  ERROR t=17637000 cycle=2346: status of data set 15 n 3: ncorr 10 nerase 10 uncorr 0 ranked 0, expected 0 9 1 0
  ERROR t=17998000 cycle=2394: TRACK_PENDING in the last read (020) reads 01000000, expected 00000000
  ERROR t=18088000 cycle=2406: IDLE_COUNT in the last read (05c) reads 00000009, expected 00000008
  ERROR t=18697000 cycle=2487: codeword out of order: tag data set 16 n 0, expected data set 15 n 6
  ERROR t=18697000 cycle=2487: latency 137, expected 40 (data set 16 n 0)
  ERROR t=18742000 cycle=2493: status of data set 16 n 0: ncorr 2 nerase 2 uncorr 0 ranked 0, expected 0 0 0 0

The flush there released codeword 3 with the track absent (10 erasures),
never released codewords 6 and 7, and left the track pending, so every
codeword of the last read had two more erasures than the bench planned for.
Two of them then carried 12 flags. The ranking left one uncorrectable and
decoded the other (n 4) to wrong data with ``out_ranked`` set, and
``IDLE_COUNT`` ended at 10.

A copy of the bench without the first stream failed ``slots`` in the
four-state simulator on the release 1.1 RTL. Codewords 6 and 7 of the
eighth read then held words that no run wrote, and the monitor reported
"unknown value on the output port" on codeword 6.

The final expectations fail on the base RTL as they should: ``ranking``,
``decode``, ``registers`` and ``corners`` with ``+revision=final`` report
codewords with more than 10 flags as uncorrectable and unranked (in
``corners`` first "status of data set 0 n 0: ncorr 0 nerase 11 uncorr 1
ranked 0, expected 0 11 0 1").

On the frozen RTL (commit 2a215f8), before the slot fixes, ``slots`` fails
in four of its five cases, and ``laps`` passes.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``slots`` case
     - frozen RTL (2a215f8)
     - commit b66731e
   * - 1, start during an idle flush (D5)
     - 459 errors
     - 0
   * - 2, start around a skew release (D6)
     - 16 errors
     - 0
   * - 3, mask cleared mid-codeword
     - 0
     - 0
   * - 4, mask cleared while released slots wait (D7)
     - 10 errors
     - 0
   * - 5, returning track held for queued slots
     - 40 errors
     - 0

The start at 18 edges already fails there: "status of data set 0 n 3: ncorr
0 nerase 8 uncorr 1 ranked 0, expected 10 10 0 0", so the track's old word
is read in the flushed codeword. Case 3 fails on copies with the masked value
forced to 0, with a masked track holding slots, or with the mask dropped from
the arrival flag. Case 4 failed on the RTL before the D7 fix with wrong,
unflagged data ("data set 1 n 7 word 0: ebfe9a2c23c8d36e, expected
eb8d9a2c23c8d36e"), and case 5 fails with 17 errors when the hold of a
returning track is removed.

Three runs failed earlier and were fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - run
     - failure and fix
   * - ``datasets``
     - Codewords 0 to 9 left with 62 flagged positions. The bench had set
       IDLE_LIMIT 4, and the idle flush rightly fired while track 5 was the
       only active track. The run now uses IDLE_LIMIT 8, and the bench keeps
       its expected codewords in release order.
   * - ``reset_fabric``
     - A transfer in the first ``hclk`` cycle after ``hresetn`` rose got a
       zero-wait OKAY that the block never executed. The interface now holds
       ``hreadyout`` low in the bridge's reset, and the run fails on the old
       behaviour (hreadyout high in reset, OKAY where ERROR is required).
   * - ``corners``
     - On commit 04c5434 the third part failed in both revisions. Track 9
       was absent in the first codeword of data set 1 ("status of data set 1
       n 0: ncorr 7 nerase 10 uncorr 0 ranked 0, expected 5 8 0 0"). It
       started at base 12 while R was 12, and the skew release of slot 0 had
       left slots 7 to 12 waiting for hand-over. When R moved on to 13 before
       track 9 had sent a symbol for slot 13, slot control held the track
       absent and handed slot 12 over with it. The hold of a returning track
       also caught a track whose base equalled R, but the specification holds
       it only for the slots released before its start (section Release).
       Commit de3a954 holds a returning track only while its pointer is
       behind R, and the run passes since.

Fast revision
~~~~~~~~~~~~~

The fast revision (specification, section Speed grade) has the final
revision's function without the revision register, and the testbench runs it
with ``+revision=fast`` at its clock of 6.667 ns (``+period_ns``). Only the
latency differs, and the bench measures it rather than expecting a number: 41
cycles on every codeword whose latency it checks, in every run, against 40
for the other revisions. The sign-off's bench check runs the list from
``designs/ondes_rsd_fast.json``. Before the repair the fast RTL had the
function of the final revision of release 1.1, and the twelve runs passed on
it in the simulator and in the four-state simulator with that revision's
expectation (``+revision=final_eco``, ``CLK_PERIOD_NS=6.667``), with the
figures below.

.. list-table::
   :header-rows: 1

   * - figure
     - final 1.1 at 7.518 ns
     - fast at 6.667 ns
   * - ``FIGURE cycles_per_codeword``
     - 16.00
     - 16.00
   * - ``FIGURE latency_cycles``, ``skew_latency_cycles``
     - 40
     - 41
   * - ``FIGURE recovery_cycles`` (run ``stall``)
     - 2,275
     - 2,259

The stall figure follows the clock period, not the RTL: the final RTL of
release 1.1 also gave 2,259 at 6.667 ns. The new stage's flags have an
asynchronous reset and its data flops none, as in the rest of the syndrome
unit. In run ``reset_core`` the core reset falls while the stage holds a
codeword (seen in a traced build of the bench), and the run passes at 41
cycles after it.

Revision register
~~~~~~~~~~~~~~~~~

The ``registers`` run checks ``REVISION`` (0x038) in every revision. It reads
the register right after both resets, directly after ``ID``, and again
between a read of ``ID`` and a write of ``TRACK_ABSENT``, so a decode that
overlaps a neighbour shows. It then writes all ones and 0 to it, each write
followed by a read, and both must get OKAY and leave the value as it was. The
unmapped words 0x034 and 0x03C and the control registers are read again after
those writes, to catch a write that reaches another register.

Two more runs read it after a reset of one domain alone. ``reset_core`` reads
it after the core reset, next to ``TRACK_PENDING``, and ``reset_fabric`` after
the fabric reset, once the bridge has taken the writes that follow it. Every
run also reads ``REVISION`` once at its end, after the outputs have drained,
when it has measured the fixed latency. With ``+revision=final`` bits 7..0
must equal that latency, bit 8 must be set for the ranking, bits 9 and 10 for
the D8 fix and the repair, and the whole word must be 0x0000_0728. With
``base`` and ``fast`` the word must read 0. Every run measures the latency,
which is 40 cycles at 7.518 ns and 41 in the fast RTL at 6.667 ns.

.. list-table::
   :header-rows: 1

   * - ``+revision``
     - ``REVISION`` read
   * - ``base``, ``fast``
     - 0
   * - ``final``
     - 0x0000_0728 (latency 40, ranking, the D8 fix, the repair, metal
       revision 0)

The checks were written for the metal revision of release 1.3, whose
register read 0x0001_0328 (latency 40, ranking, the D8 fix, metal revision
1) and had no bit 10, and the results below were taken on that RTL
(``+revision=final_metal``, at commit ``a735532`` and before). The twelve
runs passed on the base RTL, on the release 1.0 final RTL, on the release 1.1
RTL, on the fast RTL at 6.667 ns, and on the metal revision RTL. With
``THREADS=4`` they took 6.7 to 9.3 seconds together. The four-state bench
passed all twelve runs on the metal revision RTL. The release 1.1 RTL with
``+revision=final_metal`` failed ``registers`` with 4 errors, the first being
"register step 1 (038) reads 00000000, expected 00010328", and the metal
revision RTL failed the same four reads with ``+revision=final_eco``.

The checks failed on two bad inputs, and every run ended in BENCH FAIL on
both.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - input
     - first message of the new checks
   * - metal revision RTL with ``REVISION_LATENCY`` 41
     - "REVISION latency field 41, measured latency 40" and "REVISION (038)
       reads 00010329 at the end of the run, expected 00010328" in each run,
       and in the reset runs also "REVISION after the core reset (038) reads
       00010329, expected 00010328" and its fabric counterpart
   * - metal revision RTL with ``+revision=final_eco``
     - "REVISION after the core reset (038) reads 00010328, expected
       00000000", "REVISION after the fabric reset (038) reads 00010328,
       expected 00000000", and "REVISION (038) reads 00010328 at the end of
       the run, expected 0" in each run

On 2026-12-22 we ran ``registers`` on nine hand mutants of the register, each
a change of ``rsd_regs.v`` in a copy of the metal revision RTL outside the
repository, with ``make -f tools/sim.mk bench-run RUN=registers
REVISION=final_metal RTL_DIR=COPY SIM_DIR=DIR``. Every one ended in BENCH
FAIL.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - mutant
     - errors
     - caught by
   * - LATENCY 41 (bit 0)
     - 4
     - the four reads of 0x038 (00010329)
   * - bit 8 cleared (ranking)
     - 4
     - the four reads of 0x038 (00010228)
   * - bit 9 cleared (D8 fix)
     - 4
     - the four reads of 0x038 (00010128)
   * - METAL 0 (bit 16)
     - 4
     - the four reads of 0x038 (00000328)
   * - address moved to 0x034
     - 5
     - the reads of 0x038, and 0x034 after the writes
   * - address moved to 0x03C
     - 6
     - the reads of 0x038, and both reads of 0x03C
   * - writable (a flop loaded by a write to 0x038)
     - 2
     - the reads after the writes (ffffffff, then 00000000)
   * - also decoded at 0x03C for reads
     - 2
     - both reads of 0x03C
   * - a write to 0x038 also loads ``TRACK_MASK``
     - 1
     - ``TRACK_MASK`` read after the writes (00000000)

The bench alone cannot see a write to 0x038 that also reaches a counter or
``ERASE_LIMIT``, since the writes of all ones and then 0 leave those at the
values that they already hold. The unit test of the register file below
covers that case.

Register file unit test
~~~~~~~~~~~~~~~~~~~~~~~

``tests/regs/regs_tb.sv`` tests ``rsd_regs`` of the final revision RTL on its
own. It drives the register file's request port (``reg_req``, ``reg_write``,
``reg_addr``, ``reg_wdata``) and its event inputs directly, at most one access
per ``clk`` cycle, and holds ``TRACK_ABSENT`` and ``TRACK_PENDING`` at fixed
patterns. A model of the register table follows every ``clk`` edge, with the
limits of the configuration registers, the clear by writing 1 of
``IRQ_STATUS`` and the saturating counters, and every check compares with it.

After reading the reset values, the test moves every writable register and
every counter away from reset. The configuration registers and
``IRQ_ENABLE`` are written, and the counters and ``IRQ_STATUS`` are set by 40
cycles of events, so each counter holds a value of its own. Bits 2 and 4 of
``IRQ_STATUS`` are then cleared, which leaves ``irq_core`` high through bit 1.

.. list-table::
   :header-rows: 1

   * - register
     - reset
     - before the ``REVISION`` writes
   * - ``QUAL_THR``, ``SKEW_LIMIT``, ``DS_LEN``
     - 1, 48, 128
     - 2, 37, 0x5A3
   * - ``IDLE_LIMIT``, ``ERASE_LIMIT``, ``TRACK_MASK``
     - 64, 8, 0
     - 0xC3A, 3, 0x6B1D_03C4
   * - ``IRQ_STATUS``, ``IRQ_ENABLE``
     - 0, 0
     - 0x0B, 0x06
   * - ``CW_COUNT``, ``UNCORR_COUNT``, ``CORR_COUNT``, ``ERASE_COUNT``
     - 0
     - 40, 14, 186, 1235
   * - ``RANKED_COUNT``, ``DROP_COUNT``, ``SKEW_COUNT``, ``IDLE_COUNT``
     - 0
     - 8, 115, 20, 10
   * - ``TRK_ERASED[t]``
     - 0
     - t + 1

``REVISION`` is then written with eight values: all ones, all zeros,
0xA5A5_A5A5, 0x5A5A_5A5A, its own value 0x0000_0728, its complement
0xFFFF_F8D7, 0x0000_FFFF and 0xFFFF_0000. The eight writes are made five
times:

* one at a time, each followed by a check of the whole register space,
* back to back in eight consecutive cycles,
* each followed by a read of ``REVISION`` in the next cycle,
* each in the same cycle as an event of every counter (a codeword with
  ``ev_uncorr``, ``ev_ranked``, ``ev_ncorr`` 9 and ``ev_nerase`` 13, with
  ``ev_drop`` 5, ``ev_skew``, ``ev_idle`` and every track's erased event),
  each followed by a check,
* back to back with those events in every cycle.

A check reads all 1024 words of the 4 KB space, the unmapped ones included,
and compares the six ``cfg_*`` outputs and ``irq_core`` with the model before
and after. Every register must keep its value, except that the counters and
``IRQ_STATUS`` take the events that the test applied and nothing else.
``REVISION`` must read 0x0000_0728 throughout. The outputs are also checked
after every write of the bursts. Each mismatch is an ``$error`` that names
the step, the register with its address, and both values. The last line is
UNIT PASS or UNIT FAIL, and the simulator exits with 1 on any error.

.. list-table::
   :header-rows: 1

   * - command
     - does
   * - ``make -f tools/regs.mk check-regs``
     - writes the final revision RTL to ``build/scripts/regs/rtl`` with
       ``eco/apply_final.sh`` and runs the test on its ``rsd_regs.v`` in the
       four-state simulator
   * - ``make -f tools/regs.mk check-regs-test``
     - ``check-regs``, then the test on each mutant that
       ``tests/regs/mutate.py`` makes, which must end in UNIT FAIL and name
       the register that the mutant reaches

The target makes its own copy of the RTL, so it always reads the current
patches rather than an older ``build/final/rtl``. We ran both targets on the
final revision RTL with the repair. ``check-regs``
passes with 20,489 reads and 40 ``REVISION`` writes ("regs_tb: 20489 reads,
40 REVISION writes", then "UNIT PASS"), and both targets together take about
2 seconds. On the register file of ``rtl/``, which has no ``REVISION``, the
test fails with 29 errors, the first being "after reset: REVISION (038) reads
00000000, expected 00000728". On the metal revision RTL of commit fe5eb9e,
whose register read 0x0001_0328, the test also passed in Verilator.

Each mutant lets a write to 0x038 reach one more register, as such a bug
would look in the RTL, and each ends in UNIT FAIL.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 48

   * - mutant
     - change
     - errors
     - first message
   * - ``erase_limit``
     - 0x038 also decoded as ``ERASE_LIMIT`` on write
     - 70
     - "after REVISION write ffffffff: cfg_erase_limit is a, expected 3",
       then "ERASE_LIMIT (014) reads 0000000a, expected 00000003"
   * - ``cw_count``
     - 0x038 also loads ``CW_COUNT``
     - 18
     - "after REVISION write ffffffff: CW_COUNT (040) reads ffffffff,
       expected 00000028"
   * - ``idle_count``
     - 0x038 also loads ``IDLE_COUNT``
     - 18
     - "after REVISION write ffffffff: IDLE_COUNT (05c) reads ffffffff,
       expected 0000000a"
   * - ``track_erased``
     - 0x038 also loads ``TRK_ERASED[14]``
     - 18
     - "after REVISION write ffffffff: TRK_ERASED[14] (0b8) reads 0000ffff,
       expected 0000000f"
   * - ``irq_clear``
     - 0x038 also clears ``IRQ_STATUS``
     - 35
     - "after REVISION write ffffffff: IRQ_STATUS (024) reads 00000000,
       expected 0000000b", then "irq_core is 0, expected 1"
   * - ``corr_event``
     - a write to 0x038 drops the ``CORR_COUNT`` event of its cycle
     - 9
     - "after REVISION write ffffffff with events: CORR_COUNT (048) reads
       000000ba, expected 000000c3"

The last mutant loads nothing, so only the writes in the same cycle as an
event catch it.

Bridge unit test
~~~~~~~~~~~~~~~~

``tests/bridge/bridge_tb.sv`` tests ``rsd_ahb`` and its synchronizers on their
own, across resets of one domain. It runs ``hclk`` at 10 ns and ``clk`` at
7.518 ns, with the ``clk`` edges 1.3 ns after the ``hclk`` edges in the first
and third of its four passes and 4.6 ns after them in the other two. The first
two passes have the bridge alone on the bus, and the last two put it on a
shared bus, where another slave that is always ready drives ``hready``
whenever the bridge does not own the data phase. A model of the register file
answers ``reg_req`` with the read data one cycle later, from 1024 words that
the core reset sets to 0xC0DE_0000 plus the word's index.

The fault that the test was written for needs a skew on the reset net, so the
test makes one. The clear of the fabric's ready synchronizer (``u_ready_sync``)
arrives 0.2 ns after the clear of the other flops of that reset. A second
synchronizer on the same clock and data, with its reset 0.2 ns late, drives
the first one's output through a ``force``, because both simulators merge an
input port with the net that drives it. A check that the late clear is in
effect runs at every later clear.

Every transfer is scored against the accesses that the register file saw.

* A transfer runs in the core at most once, and a write with the data that
  the master sent.
* An OKAY needs an access that the core ran, with the core's read data for a
  read, and for a write an access at least half an ``hclk`` period before
  the end of the transfer.
* ERROR is required for ``hsize`` other than 2, for an address phase in the
  first ``hclk`` cycle after either reset rises, and for a transfer taken
  while ``rst_n`` has been low for 4 ``hclk`` periods or more. A transfer that
  ends in ERROR must not have run.
* OKAY is required from the ninth ``hclk`` edge after both resets have ended,
  when no reset falls during the transfer.
* The core must see no access that no transfer asked for.

Besides, ``reg_req`` must be known at every ``clk`` edge once the core is
out of reset, and may change only at a rising edge of ``clk`` (within
0.01 ns) while ``rst_n`` is high. ``hreadyout``, ``hresp``, ``hrdata`` and ``irq`` must be 0 while
``hresetn`` is low and for the two ``hclk`` edges after it rises, and ``irq``
must follow the core's interrupt at the end of each scenario. Every scenario
ends with a read once both resets are over.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - case
     - scenarios in each pass
   * - 1
     - ``rst_n`` falls while a read waits in its data phase, 0.35, 0.15,
       0.1 or 0.05 ns before or 0.05 or 0.25 ns after the first, second or
       third ``hclk`` edge of the wait, and while a write waits, 0.15 or
       0.05 ns before those edges (24 scenarios). The transfer may end in
       ERROR, or in OKAY only once the core has run it, and never with the
       data of the read before.
   * - 2
     - ``hresetn`` falls while a write is in flight: at nine points from
       0.3 to 7.18 ns after the ``clk`` edge that raises ``reg_req``, at
       1.0, 3.8 and 6.6 ns after the first and second ``clk`` edges after
       the write is launched, and 1.9 and 5.6 ns after the edge that
       follows ``reg_req`` (17 scenarios). ``reg_req``, which is the write
       strobe of every register, must not move between ``clk`` edges.
   * - 3
     - traffic with ``hsize`` 1 and 0 transfers among it, each reset alone
       in mid-traffic (four core resets and three fabric resets), and a
       transfer in the first ``hclk`` cycle after each reset ends (8
       scenarios).

The last lines give the counts and the verdict, for example "bridge_tb: 196
scenarios, 1368 transfers (735 with OKAY expected, 284 with ERROR), 0
failures", then UNIT PASS or UNIT FAIL. The test has a watchdog of 2 ms of
simulated time.

.. list-table::
   :header-rows: 1

   * - command
     - does
   * - ``make -f tools/bridge.mk check-bridge``
     - runs the test in the four-state simulator on ``rsd_ahb.v`` and the
       synchronizers of ``BRIDGE_RTL_DIR`` (default ``rtl/``), and needs
       UNIT PASS
   * - ``make -f tools/bridge.mk check-bridge-test``
     - ``check-bridge``, then the test on the bridge before the repair,
       which the target rebuilds from ``tests/bridge/unmended.patch`` on a
       copy of the repaired one. It must end in UNIT FAIL with the stale
       OKAY of case 1 ("ended OKAY") and a ``reg_req`` that moves between
       ``clk`` edges in case 2 ("reg_req went")

``check-bridge`` passes on the repaired bridge with the line above, in under
a second. ``check-bridge-test`` was not run, because
``tests/bridge/unmended.patch`` is not yet in the tree, and a check that
cannot run fails.

Core reset at an event
~~~~~~~~~~~~~~~~~~~~~~

A core reset clears every register (interface document, section Resets), so
an event reported in the cycle in which the reset falls must leave nothing
behind. The last part of ``reset_core`` checks this for the end of an idle
flush. Each pass resets the core, sets ``IDLE_LIMIT`` 2 and ``IRQ_ENABLE``
0x8, and 150 edges after the reset sends three codewords of data set 4 on
every track with no jitter and the generator's state put back, so every pass
drives the same symbols at the same edges. Track 3 stops after two, and the
flush releases the third. A first pass lets the flush end, checks the three
codewords, ``IDLE_COUNT`` 1 and ``IRQ_STATUS`` 0x8, and finds ``irq`` high 45
edges after the last symbol. ``irq`` follows the status bit through the
``hclk`` synchronizer, within about four ``clk`` cycles, and the status flop
adds one, so the 16 edges from 30 to 45 hold the cycle of the event whatever
the ``hclk`` phase. One pass for each of them lowers ``rst_n`` 1 ns after
that edge for 4 cycles, waits 12 ``hclk`` cycles and reads ``IRQ_STATUS`` and
the eight counters, which must read 0, then enables every status bit and
needs ``irq`` low 4 ``hclk`` cycles later.

A copy of slot control whose idle event flag keeps its value through the
reset (mutant ``idle`` below) fails at offset 40 alone, in base and final:

.. code-block:: text

   ERROR ...: IRQ_STATUS after a core reset 40 edges after the last symbol (024) reads 00000008, expected 00000000
   ERROR ...: IDLE_COUNT after a core reset 40 edges after the last symbol (05c) reads 00000001, expected 00000000
   ERROR ...: irq high with every status bit enabled after a core reset 40 edges after the last symbol

The run passes on the RTL of both revisions and takes about 4 seconds in
Verilator (63 µs simulated). The earlier parts of ``reset_core`` alone pass
on that copy. Only the idle event is swept; the
other events (codeword, drop, skew) have no such sweep.

Four-state run
~~~~~~~~~~~~~~

``make check-fourstate`` runs ``tests/fourstate/fourstate_tb.sv`` in the
four-state simulator from unknown state: every register, memory word and
input starts unknown, the clocks start after a quiet interval, and both
resets are held for a few cycles. Once the resets have acted, no control
output, ``scan_out`` or bus output may be unknown, every ``out_*`` port must
be 0 while ``out_valid`` is low, and the three codewords sent must come out
as 21 words. Twenty ``hclk`` cycles after the fabric reset ends, before any
track traffic, it reads all 52 words of the register table (``ID`` to
``IDLE_COUNT`` and ``TRK_ERASED[0]`` to ``[31]``). Each read must get OKAY
and known data equal to the reset value, except ``REVISION``, which must only
be known. After the codewords it reads them all again, and every bit must be
known. The register reads are the only way the run sees an event flag
without a reset, since ``irq`` stays 0 while ``IRQ_ENABLE`` is 0.

``make check-fourstate-test`` needs two copies of the RTL to fail: one whose
``out_valid`` path has lost a reset ("control output unknown"), and one
whose idle event flag has lost its reset, where ``IRQ_STATUS`` reads
``0000000X`` and ``IDLE_COUNT`` ``xxxxxxxx``. Both targets take under a
second and run in CI.

Surviving mutants
-----------------

Five mutants of the sign-off's draw on the base RTL (signoff-base-03) survived
the first ten runs. Each is now answered either by a run that fails on it or
by a proof that it changes no output. The draw on the RTL with the slot fixes,
with ``corners`` in the list, left mutants 3 (numbered 4 there), 92 and 108,
which the sign-off's own proof does not decide, and one new survivor (1) in
the head base logic. ``tests/mutants/make_copy.sh`` makes each mutant by hand
in a copy of the RTL under ``build/mutants_tb/``, and two targets check them.
Mutant ``idle`` comes from no draw. It removes the reset value of slot
control's idle event flag, and the last part of ``reset_core`` and the
register reads of the four-state run catch it.

* ``make -f tools/sim.mk mutants-caught`` builds the bench on the RTL and on
  each caught mutant, and needs BENCH PASS on the RTL and BENCH FAIL on the
  mutant.
* ``make -f tools/sim.mk mutants-proved`` runs the three proofs in
  SymbiYosys. Each proof must also fail on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 40

   * - mutant
     - change
     - answered by
     - on the mutant
   * - 1 (later draw)
     - ``rsd_slot``: bit 6 of ``head_base + cfg_ds_len[7:0]`` inverted
     - ``corners``, third part
     - 254 errors, from data set 0 n 8 on every codeword released with 64
       erasures. The RTL passes the part since commit de3a954, and the
       mutant still fails it there with 254 errors, so it is caught.
   * - 3
     - ``rsd_syndrome``, lane 6 (positions 16k + 6): bit 0 of a low-quality
       class stuck at 0, so class 5 reads 4 and class 3 reads 2
     - base: proof ``class_path.sby``; final: ``corners`` with
       ``+revision=final``
     - base: proved equal in about 4 minutes. Final: 53 errors, first the
       data of data set 0 n 17 (10 wrong flagged symbols at ``ERASE_LIMIT``
       0), then every codeword of the lane-6 pattern, for example "status
       of data set 1 n 4: ncorr 0 nerase 12 uncorr 1 ranked 1, expected 4
       12 0 1". The ``ranking`` run passes on this mutant.
   * - 5
     - ``rsd_slot``: ``~absent[17]`` inverted in the leading-track logic
     - ``corners``
     - "stalled slot not released at once by the returning track's lead":
       word 0 of codeword 24 comes 297 cycles after track 17's start
       instead of 40
   * - 16
     - ``rsd_reset_sync``: ``u_ahb.u_bus_reset.stage1`` never reset
     - ``corners``
     - "bridge left reset at hclk edge 2 after hresetn rose: hreadyout 1"
   * - 92
     - ``rsd_slot``: hand-over stuck at 1 in the write of release queue
       entry 0
     - proof ``slot_property.sby`` with ``slot_entry_reads.vh``
     - proved in 46 s
   * - 108
     - ``rsd_slot``: ``rd_en`` never reset
     - proof ``slot_property.sby`` with ``slot_read_reset.vh``
     - proved in about a second
   * - ``idle`` (no draw)
     - ``rsd_slot``: ``ev_idle`` without its reset value
     - ``reset_core``, last part, base and final; ``check-fourstate``
     - ``IRQ_STATUS`` 0x8, ``IDLE_COUNT`` 1 and ``irq`` high after a core
       reset 40 edges after the last symbol (section Core reset at an
       event); four-state: ``IDLE_COUNT`` unknown after the resets

Mutant 3 in the base revision is proved with a miter: ``rsd_syndrome`` and
``rsd_eraloc`` of the RTL against the same pair with the mutated
``rsd_syndrome``, from a start of zeros, with ``scan_en`` at 0 and every other
input free. Every output of both units must be equal in every step, and as a
helper the mutant's class of each lane-6 position must be the RTL's with bit 0
kept only in class 7. The base revision reads a class only as flagged or not,
and the mutant never clears a flag. In the final revision ranking reads the
value. The ``ranking`` run passes on the mutant, because in none of its
vectors does a lane-6 class change the outcome, so ``corners`` has such a
codeword: a wrong quality-0 symbol at position 22, 38 or 54 that must be kept
ahead of three quality-1 flags at lower positions. Tied with them in the
mutant, it is left unerased, and the codeword becomes uncorrectable.

Mutant 92 rewrites entry 0 of the release queue in every cycle in which it is
the write entry, and the RTL only at the hand-over into it, with the same
value. The two designs therefore differ in entry 0 alone, from a write of the
mutant without a hand-over until the next hand-over into entry 0. The proof
adds a property to a copy of the RTL's ``rsd_slot``: it tracks that window and
shows that no descriptor and no pass-2 start selects entry 0 inside it. No
other register then ever loads a value that differs, so no output differs.

Mutant 108 keeps the read enable through the assertion of a core reset, until
the first ``clk`` edge in reset, because the reset clears every source of
``read_now``. At that edge each bank's clock gate may open once, and its read
address and capture flops load while the SRAM is idle (``B_MEN`` follows
``rd_en_q``, which the reset clears). The address flops load again at the
edge that raises ``rd_en_q``, before any access. The capture flops are read
only by the syndrome unit's transfer register, with a descriptor, and the
property proves that after a core reset no descriptor comes before an edge
with ``rd_en`` high. At that edge both designs load the capture flops from the
same SRAM output, so the mutant changes no output.

Both slot proofs leave ``queue_empty`` free, since the hand-over spacing alone
bounds the reads, which only widens what is proved. The bad inputs are a
release queue with one entry fewer (mutant 92's property fails) and a pass-1
descriptor issued with its read (mutant 108's fails), and for the miter a
mutant that clears bit 2 of the lane-6 class instead.

The equivalence checker was tried first on mutants 3 and 92 and gave no answer
within its budget (``tools/README.rst``).

The draws in the rest of this section ran on the RTL before the repair of
slot control, the track front end and the bridge, which builds at commit
``a735532``. The draw on the release 1.1 final RTL (``signoff run
signoff/ondes_rsd_final_eco.toml --only design,bench,coverage,mutants,gatesim``,
in the working build before run signoff-final_eco-01) caught 30 of 30 and 18
of 20 in control logic, and reached 99.6% of lines (978 of 982) and 99.8% of
branches (415 of 416). Its two survivors are the same statements of
``rsd_slot`` as mutants 92 and 108, numbered 92 and 110 there, since the D8
patch moved the lines. ``make mutants-proved SLOT_RTL_DIR=build/final_eco/rtl``
proved both properties on that slot control, and both still failed on their
bad inputs.

The fast revision's draw (run signoff-fast-01) also caught 30 of 30 and 18
of 20, with 99.6% of lines and 99.8% of branches. Its survivors are the same
two statements of ``rsd_slot``, numbered 92 and 110 again, since the fast
patch changes only the pass-2 offset's formula there, not its value.
``make -f tools/sim.mk mutants-proved SLOT_RTL_DIR=build/fast/rtl`` proved
both properties on the fast revision's slot control, and both failed on their
bad inputs. That command also runs the class-path miter of mutant 3, which
concerns the base revision's draw and still reads the base syndrome unit.

Revision ``compact`` now runs the final revision's RTL, and ran
``final_metal``'s in run signoff-compact-01. Its draw there caught 30 of 30
and 18 of 20 in control logic, and its two survivors are again the same two
statements of ``rsd_slot``, numbered 92
(``handover`` stuck at 1 in the entry write) and 110 (``rd_en`` never reset).
``make mutants-proved SLOT_RTL_DIR=build/final_metal/rtl`` proved both
properties on that slot control, and both failed on their bad inputs (run on
this RTL after run signoff-compact-01, 4.5 minutes).

The draws on the repaired RTL, in the release run of release 1.5
(handoff-11), caught 28 of 30 and 18 of 20 in control logic on the base
revision, 29 of 30 and 18 of 20 on final and fast, and 29 of 30 and 19 of 20
on ``compact`` (18 of 20 in handoff-10 on the same netlist). Their
survivors over all modules are 4 in base (the class bit of ``rsd_syndrome``,
mutant 3 above) and ``fresh_jump`` of track 13 stuck at 1 (26 in base, final
and ``compact``, 27 in fast), and in control logic the same two statements
of ``rsd_slot`` as mutants 92 and 108 (92 and 110 outside base). The repair
moved the head base that a start takes into ``head_next``, so mutant 1 now
inverts bit 6 of ``head_next``. ``make -f tools/sim.mk mutants-tb`` on the
repaired RTL (commit 4f37cf3, 7 minutes) gave BENCH PASS on the RTL and BENCH
FAIL on mutants 1, 5, 16 and 3f in ``corners``, and proved the properties of
3, 92 and 108 on the repaired slot control, each bad input failing.

The draws on the RTL of release 1.6, in the record runs before its release
run (record-repaired-02, RTL of commit de111fc), caught 28 of 30 and 18 of 20
in control logic on the base revision, and 29 of 30 and 18 of 20 on final,
fast and ``compact``. Their survivors were 4 in base, ``fresh_jump`` of
track 13 stuck at 1, and in control logic mutant 92 and 102, the condition
of ``flushed_head <= head_start`` stuck at 1. Case ``flush_after_jump`` of
``slots`` fails on a copy of slot control with mutant 102 (commit e6f5278).
The release run (handoff-12, commit 9a9865f), whose bench has that case,
caught 28 of 30 and 19 of 20 in control logic on the base revision, and 29
of 30 and 19 of 20 on final, fast and ``compact``. Its survivors are 4 in
base, ``fresh_jump`` of track 13 stuck at 1 (24 in base, final and
``compact``, 25 in fast), and mutant 92 in every control draw. ``make -f
tools/sim.mk mutants-tb`` on the RTL of commit 9a9865f (about 30 minutes on
one core) gave BENCH PASS on the RTL and BENCH FAIL on mutants 1, 5, 16 and
3f, and proved the properties of 3, 92 and 108, each bad input failing.

The draws on the RTL of release 1.7 (commit 980646c), in the whole sign-off
of each layout (record-repaired-03), caught 28 of 30 and 19 of 20 in
control logic on the base revision, and 29 of 30 and 19 of 20 on final, fast
and ``compact``. Their survivors are 4 in base, ``fresh_jump`` of track 13
stuck at 1 (24, and 25 in fast), and 94 in every control draw, the
statement of mutant 92 above, renumbered. ``make -f tools/sim.mk
mutants-tb`` on that RTL (run mutants-tb-03) gave BENCH PASS on the RTL and
BENCH FAIL on mutants 1, 5, 16 and 3f, and proved the properties of 3, 92
and 108, each bad input failing. ``make -f tools/sim.mk mutants-caught`` on
the same RTL with the bench of commit 1c7c0c8 (run mutants-tb-04, 97
minutes on 3 cores beside other runs) gave BENCH PASS on the RTL and BENCH
FAIL on mutants 1, 5, 16 and 3f and on ``idle`` in base and final. The
proofs were not run again, because the RTL that they read is unchanged.

The draws on the RTL of release 1.8 (commit a4f6090, record-mend-01) left
two survivors in the new logic in base and final, whose sign-offs ran the
bench of commit c5c1323: 29, bit 4 of track 2's later range end stuck at 0,
and 100, the clock-gate enable of track 30's later range end stuck at 1.
Only track 2 ever held a later range there, and the fill left old words of
lap 0, so the skipped codewords 84 to 95 (lap 1) showed a missing erasure by
their lap alone. The hold cases now run tracks 2 and 30 after a fill that
leaves lap 1 (commit aa32304), and copies of the mended RTL with each
survivor fail ``jump_in_hold_8`` (20 and 115 error lines, run
hold-cases-01). The fast and ``compact`` sign-offs ran that bench: fast
caught 29 of 30 and 19 of 20, its survivors ``fresh_jump`` of track 13 (28)
and 94. The base draw, run again with that bench (``signoff run --only mutants``, run mutants-base-hold-01), caught 28 of 30 and 19 of 20, its survivors 4, 27 and 94. The final draw, run again the same way (run mutants-final-hold-01), caught 29 of 30 and 19 of 20, its survivors 27 and 94. ``make -f tools/sim.mk mutants-proved`` on the mended RTL
proved the properties of 3, 92 and 108 again, each bad input failing (run
hold-cases-01); ``mutants-caught`` was not run again.

Mutant ``fresh_jump`` stuck at 1 has no test and no proof. It can only mark
a track that holds no base absent in slots queued before its start. Such a
track blocks completion while it is pending, a skew release makes it absent
and it returns by that path, and the queue is empty after a reset or a
flush, so it has no queued slot in which it counts as present. That is an
argument, and the mutant stays a survivor. Two earlier survivors of the
repaired draw are caught since commit 5582bf3: ``rollover`` of track 15 stuck
at 0 fails ``missed_start`` (every track misses one start flag), and
``~flush_tracks`` inverted in ``head_moves`` fails ``long_data_set`` (a data
set of 300 codewords).

Not covered
-----------

One branch of the bridge, with its four lines, is never reached. As far as
its condition shows, it is the arm taken when a transfer accepted while the
bridge was in reset finds the handshake already up once the bridge leaves
reset. Either reset clears the handshake on both sides, so after any reset
that a port can cause the handshake is still down at that time, and the
transfer gets ERROR through the other arm.

Other gaps:

* ``CHIEN_W`` other than the RTL's default, because the bench may not
  override parameters. The proofs of mutants 92 and 108 are made at 6 as
  well.
* Power-up contents of the banks. Verilator sees zeroed memories and the
  four-state simulator unknown ones, so the bench never lets a dropped
  symbol leave a word that was not written in the run. Gate simulation's
  random starts cover the rest.
* The exact cycle in which a counter write meets an event. The bench only
  bounds the loaded value by the outputs seen around the access.
* A core reset in the cycle of an event other than the end of an idle flush
  (codeword out, dropped symbol, skew release, erased symbol). Only the idle
  event is swept (section Core reset at an event).
* Scan shift, and ``test_mode`` beyond the fabric reset bypass. They have
  their own simulation.
* Data-set numbers past 255 and pointer wrap beyond two laps in one run are
  covered only by ``laps`` and ``laps_aligned``, outside the sign-off list.
  ``laps`` fails because its skew exceeds the bound, and ``laps_aligned``
  passes but never reads a stale word (section Runs).
* A third start that jumps while two ranges of skipped slots of its track
  wait for hand-over erases the slots delivered between the second and the
  third start (``hold_three`` fails). The bound of that case, a DS_LEN below
  half of ``SKEW_LIMIT``, is argued, not proved.
* In ``jump_in_hold_8`` and ``jump_in_hold_24`` the old words carry lap 1,
  so a missing erasure in codewords 2 to 63 is hidden by the lap compare;
  only codewords 64 and on show it. The far-start cases fill 64 codewords
  (lap 0). The bench's own checks of those cases (the
  hand-over after the last start, the layout of the gaps, exactly one flag
  cleared) have not been seen to fail. A track that falls 128 slots behind
  R without a start (a dead track left masked, or absent for 128
  releases) has no case.
* ``return_hold`` has one track returning in step, at DS_LEN 8 and 24. A
  return whose base lies below R behind a long queue, and one while a flush
  drains, have no case of their own (``slots`` case 5 has a base below R
  behind a short queue). ``masked_long`` and ``absent_long`` cover one
  track, one phase of the bank rotation and one DS_LEN each, and
  ``absent_long`` checks no ``DROP_COUNT``. The run ``slots`` ends at
  959 µs of its 1 ms watchdog.
* Capture with ``test_mode`` at 1 is timed, not simulated. Sign-off mode
  ``capture`` times every capture path of both clocks and the recovery and
  removal of ``rst_n`` and ``hresetn`` through the reset bypass, at the flops
  of both clocks. On the release 1.0 base layout the removal at the core
  reset synchronizer misses by up to 0.056 ns (fast corner).

Design review D8 is no longer a weakness of any revision. A data-set start
sampled one edge before the tracks hear of an idle flush postpones the flush
in every revision, which ``slots`` case 1 checks with its start at 17 edges
and its repair case ``start_postpones_flush`` at ``IDLE_LIMIT`` 1 to 3.
