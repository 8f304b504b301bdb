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

``python3 model/rsd_model.py --selftest`` runs in about 5 seconds and checks:

* the field tables and the generator roots α^1 to α^10;
* the encoder against a plain long division, and zero syndromes, on 200 words;
* 216 codewords within capacity (every mix of ν ≤ 5 and e ≤ 10 − 2ν), against
  the sent word, against an exhaustive search where ν ≤ 1, and the error value
  at every changed position by both the X^-10 form and the X^-11 odd-sum form;
* 300 codewords beyond capacity against the exhaustive search where it is
  small, and 100 codewords with 9 erasures and one error, none corrected;
* the ranking examples of the specification, and eight front-end scenarios
  (aligned, late half, late half beyond the skew limit, a stalled track, the
  same track masked later, a returning leading track, the start of the
  ``datasets`` run at IDLE_LIMIT 4 and 8, and a stop that the idle flush
  releases). At IDLE_LIMIT 4 that start is flushed, with codewords 0 to 9
  released and 31 tracks absent (absent vector ``ffffffdf``), and at 8 every
  codeword of it decodes.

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
chosen with ``+test=NAME``, and ``+revision=final`` switches the expected
outcome to the final revision. The stimulus comes from a xorshift generator
seeded from the run's name, so every simulator sees the same run.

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
       register, unmapped addresses, ``haddr[1:0]`` ignored, ERROR for hsize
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
     - builds the bench in Verilator (about a minute) and runs every run
   * - ``make -f tools/sim.mk bench-run RUN=stall``
     - one run
   * - ``make -f tools/sim.mk bench-poppy``
     - every run in the four-state simulator
   * - ``make -f tools/sim.mk bench-final``
     - applies the final revision's patch to a copy of ``rtl/`` in
       ``build/final/rtl`` and runs every run with ``+revision=final``
   * - ``REVISION=final RTL_DIR=DIR``
     - any of the above for the final revision, on the RTL in ``DIR``
   * - ``SIM_DIR=DIR``
     - puts the build and the logs in ``DIR`` (default ``build/bench``)

The final revision's run list is the base list with ``+revision=final``
added to every entry. All ten runs take about 12 seconds together in
Verilator.

Results
-------

All ten runs pass in both simulators on the base RTL, and on the final RTL
(``eco/apply_final.sh``) with ``+revision=final``. On the final RTL the
``ranking`` run sees 12 ranked and 2 uncorrectable codewords, ``decode``
4 ranked and 10 uncorrectable, and ``registers`` 1 ranked.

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

With all ten runs the base RTL reaches 99.6% of its lines (896 of 900) and
99.7% of its branches (386 of 387). The mutant draw of the sign-off command
is caught 27 times in 30 over all modules and 18 times in 20 in control
logic. The survivors and the uncovered branch are listed under Not covered.

The final expectations fail on the base RTL as they should: ``ranking``,
``decode`` and ``registers`` with ``+revision=final`` report codewords with
more than 10 flags as uncorrectable and unranked.

Two runs failed earlier and were fixed as follows.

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

Not covered
-----------

One branch of the bridge is never reached. As far as its condition shows,
it is the arm taken when a transfer accepted while the bridge was in reset
finds the handshake already up once the bridge leaves reset. Either reset clears the handshake on both
sides, so after any reset that a port can cause the handshake is still down
at that time, and the transfer gets ERROR through the other arm.

Five drawn mutants survive.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why no run catches it
   * - ``rsd_syndrome``: bit 0 of a low-quality position's class stuck at 0
     - The base revision uses a class only to tell whether a position is
       flagged, and the mutant never turns a flagged position into class 0.
       Only ranking reads the class value. With the same change made by
       hand in a copy of the final RTL, the ``ranking`` run with
       ``+revision=final`` fails with 66 errors.
   * - ``rsd_slot``: ``~absent[t]`` inverted in the leading-track logic
     - We found no case in the specification that tells the two apart. A
       returning track that leads the release pointer by ``SKEW_LIMIT`` does
       fire the skew rule in both the model and the RTL (a trial of
       ``datasets`` with ``SKEW_LIMIT`` 30), but the bench cannot plan the
       absences that follow, so no run has it.
   * - ``rsd_reset_sync``: the first stage of the bus reset synchronizer
       never reset
     - The bridge then leaves reset one ``hclk`` edge earlier. The interface
       fixes the two edges in which ``hreadyout`` must be low and bounds
       the ready time, and both the RTL and the mutant meet both.
   * - ``rsd_slot``: hand-over forced in the write of the release queue
     - Most likely the queue entry at the write pointer is then rewritten
       in every cycle, but only becomes valid at a hand-over, so no output
       changes.
   * - ``rsd_slot``: read enable without reset
     - Most likely it can only keep a read going for one cycle after a core
       reset in the middle of a read, and nothing after the reset uses that
       data.

Other gaps:

* A mask cleared in the middle of a codeword, whose zero-forcing the
  specification leaves open, and ``ERASE_LIMIT`` 0 and 9.
* ``CHIEN_W`` other than the RTL's default, because the bench may not
  override parameters.
* Power-up contents of the banks. Verilator sees zeroed memories and the
  four-state simulator unknown ones, so the bench never lets a dropped
  symbol leave a word that was not written in the run. Gate simulation's
  random starts cover the rest.
* The exact cycle in which a counter write meets an event. The bench only
  bounds the loaded value by the outputs seen around the access.
* Scan shift, and ``test_mode`` beyond the fabric reset bypass. They have
  their own simulation.
* Data set numbers past 255 and pointer wrap beyond two laps in one run.
