Ondes-RSD design review
=======================

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. Each finding below was checked
against the plan, which now carries the fix, and each names the test or run
that covers it. No requirement was eased. A second set of cases, found later
by reading the plan against the requirements, follows in its own table.

Bench runs are named by their plusargs (for example ``test=workload``) and are
described in the verification plan. Layout runs are recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - One lap bit aliases every 128 codewords, so a stopped track returns
       stale symbols without a flag on alternate laps. Three dead tracks then
       make those codewords uncorrectable instead of 6 erasures each.
     - Absent tracks (masked, released by the skew rule, pending after reset)
       are erasures with value 0 in both passes. Late writes are dropped and
       counted. A 2-bit lap catches a symbol lost alone.
     - ``test=stall`` (track stopped for more than 128 codewords, then
       masked); gate simulation from random start states
   * - R2
     - serious
     - A solver interval of 16 cycles equals the peak input rate, so the 47
       slots released after a stall never drain and every later codeword is
       about 790 cycles late.
     - Solver interval of 12 cycles, so a backlog drains at one codeword every
       48 cycles. The specification gives the recovery time (2,256 cycles).
     - ``test=stall`` measures the recovery
   * - R3
     - serious
     - A reset of one domain alone breaks the toggle parity of the AHB
       handshake, so the core replays the last access and the first access
       after the reset ends gets OKAY with stale data.
     - Each reset clears both sides' handshake flops through synchronized
       cross-resets. The bridge answers ERROR until both domains are out of
       reset and the toggles agree.
     - ``test=reset_core`` and ``test=reset_fabric``, each with an access in
       the first cycle after the reset ends
   * - R4
     - serious
     - Final revision with the erasure limit at 10: 12 dropout flags, ranking
       keeps 10 and leaves 2 wrong symbols, and the codeword is miscorrected
       with ``out_uncorr`` at 0 because no check symbol is left.
     - ``ERASE_LIMIT`` resets to 8 (range 0 to 10). The hazard at 9 and 10 is
       stated in the specification.
     - ``test=ranking`` with ``revision=final``; the solver unit test
       measures the rest (specification, section Final revision): at limit 8,
       2.1% of codewords with two wrong symbols left unerased decode to
       another codeword within the bound, which no test can flag
   * - R5
     - serious
     - A bank map that ignores the codeword number sends all 32 tracks to one
       bank under a linear skew of one codeword per track.
     - Bank = (p − 2n) mod 16 = (2t + k) mod 16, so each bank serves four fixed
       tracks in a 4-cycle rotation with a worst wait of 3 cycles for any skew.
       A 16-lane rotate restores position order on the read side.
     - ``test=skew`` (aligned, linear skew of both signs up to the limit,
       random skew)
   * - R6
     - moderate
     - An erasure list of the first 10 positions without their class stops
       the final revision from keeping a masked track's symbols behind 10
       low-quality flags, and would change ``rsd_syndrome``.
     - ``rsd_syndrome`` hands a class for every position to ``rsd_eraloc``,
       so the final revision changes ``rsd_eraloc`` alone.
     - ``test=ranking`` with ``revision=final``; the final patch touches only
       ``rsd_eraloc``
   * - R7
     - serious
     - Pass 1 of one codeword and pass 2 of the previous one met on port B at
       some track rates.
     - Pass 1 reads on even cycles and pass 2 on odd cycles. A codeword ready
       on an odd cycle waits one cycle, and the output pads the other case.
     - ``test=rate`` (8, 12 and 16 cycles a symbol) with the latency
       assertion
   * - R8
     - serious
     - Releasing a slot after its last write landed made latency drift with
       skew.
     - Release at a fixed delay after the completing symbol is sampled.
     - the latency assertion in every run
   * - R9
     - serious
     - The error value e = Ω/Λ' is wrong for the high-order evaluator Ω^h.
     - e = X^-10 · Ω^h(X^-1) / Λ'(X^-1), settled by the reference model.
     - ``test=decode`` (errors and erasures at every position, and the
       worked case); model self-test
   * - R10
     - moderate
     - The latency table was short by one cycle in pass 1.
     - Table recounted to 44 cycles at ``CHIEN_W`` = 8.
     - ``FIGURE latency_cycles`` and the latency assertion
   * - R11
     - serious
     - A full crossbar put 14,500 cells in the west strip (75% local density).
     - The fixed map of R5 leaves 16 four-track rotations, and the strip
       narrows to 220 µm.
     - placement and global route runs: the first global route
       (grt-base-01) ran 56 tracks short across the top of the 220 µm west
       strip, so the strip became 260 µm (grt-base-02); density there stays
       under 60% (place-base-04)
   * - R12
     - serious
     - The final revision's extra logic had no room beside ``rsd_eraloc`` in
       the east strip.
     - ``rsd_eraloc`` and its reserve sit in the north band beside ``rsd_bm``.
     - final-revision placement run: a first placement of the final RTL on
       the floorplan of place-base-04 met +0.903 ns with no solid region in
       the north band; the run on the frozen outline is still open
   * - R13
     - serious
     - Ten roots in positions 0 to 9 need ten inverses in one block, which a
       single pipelined inverse cannot give at a fixed latency.
     - One Forney unit per Chien position.
     - ``test=decode`` (10 erasures in positions 0 to 9); first synthesis
       cell count of ``rsd_chien`` (7,367 at ``CHIEN_W`` = 6, run R01)
   * - R14
     - moderate
     - A 32:1 arbiter with its grant crossing the die missed the period.
     - The fixed rotation needs no request or grant across the die.
     - signoff-base-02: the worst track-to-bank write path (hold register of
       track 5 into bank 11's rotation) has +1.95 ns at the slow corner with
       extracted parasitics
   * - R15
     - moderate
     - Unit cell estimates were low.
     - Estimates raised, and ``CHIEN_W`` set from the first synthesis.
     - R01 (first synthesis): cells per unit, 42,875 in total at
       ``CHIEN_W`` = 6
   * - R16
     - minor
     - The uncorrectable flag needs the root count up to position 63.
     - Word 6 and the status leave after the Chien search passes position 63.
     - ``test=decode`` and ``test=registers`` check the status on ``out_last``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - After reset, tracks 0 to 15 start 20 codewords before tracks 16 to 31.
       With "absent until started" the first 20 codewords are released with
       32 erasures each and are lost.
     - Unmasked tracks that have not started are pending, and slots wait for
       them. Only the skew rule or a mask makes them absent.
     - ``test=datasets``
   * - S2
     - serious
     - Final revision, five dead tracks: 10 flags, ranking keeps 8, and the
       two stale positions count as errors, so the codeword fails where the
       base corrects it.
     - Ranking starts only above 10 flags. With 10 or fewer every flag is an
       erasure.
     - ``test=ranking`` and ``test=decode`` with ``revision=final``
   * - S3
     - serious
     - A leading track that stopped and comes back at the next data set takes
       its base from its own count or the highest count, and the data set's
       first codewords land in the wrong slots.
     - The next base is the track's own base plus ``DS_LEN``, never a count.
     - ``test=datasets``
   * - S4
     - serious
     - One "low quality" class with ties by position erases correct
       quality-2 symbols ahead of wrong quality-0 symbols in the final
       revision.
     - A 3-bit class separates quality 0, 1 and 2 in the base already.
     - ``test=ranking`` with ``revision=final``
   * - S5
     - serious
     - A track that stops near the end of a read leaves the last codewords in
       the buffer, because the skew rule never fires.
     - Idle flush after ``IDLE_LIMIT`` × 16 cycles without a symbol.
     - ``test=datasets``
   * - S6
     - serious
     - Nine erasures and one error: the last iteration gives a degree-10 Λ
       whose extra root falls on a valid position in about 22% of cases, and
       the root count accepts a wrong codeword.
     - Also uncorrectable when 2·(deg Λ − e) + e > 10.
     - ``test=decode`` and ``test=ranking``; the solver's unit test

Found during design
-------------------

These faults were found while the RTL was written and tested, by the unit
tests, by the testbench or by reasoning about the rules.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - serious
     - Beyond the bound, the top coefficients of Λ can cancel. With 8
       erasures and 2 errors Λ ends equal to Γ, its 8 roots match its degree,
       and a wrong result was reported corrected (0.4% of such codewords).
     - Also uncorrectable when deg Λ differs from the BM register length.
     - solver unit test, group ``degree_gap``
   * - D2
     - serious
     - A track that returns from absent at its next data-set start jumps its
       pointer past slots it never wrote, and counted as present for them.
     - It stays absent for every slot below its new base.
     - ``test=datasets``; datapath smoke test
   * - D3
     - moderate
     - A data-set start in the cycle in which the idle flush drops the track
       bases was lost.
     - The start wins and takes the release pointer left by the flush.
     - datapath smoke test ``flush_edge``
   * - D4
     - moderate
     - After ``hresetn`` the bridge stayed in its own synchronized reset for
       two edges with ``hreadyout`` high, so a transfer there completed as an
       OKAY that never ran.
     - ``hreadyout`` low through the bridge's reset window, then ERROR.
     - ``test=reset_fabric``; host unit test
   * - D5
     - serious
     - A track that starts during the drain of an idle flush, before its last
       slot, takes the old head base and loses it at the end of the flush, so
       its whole next data set is erased. The window is up to 12 cycles for
       each flushed slot.
     - The flush fixes its end point as it begins and acts on the tracks at
       once: they drop their bases and the head base becomes the slot after
       the end point. A start while it drains takes that slot, stays active,
       and the later tracks adopt it (specification, section Release).
     - ``test=slots``
   * - D6
     - moderate
     - A data-set start in the same cycle as a skew or flush release clears
       the absent bit that the release was about to set for that slot, so only
       the lap check guards the track's old word in it.
     - A release decided from the symbols sampled up to edge E counts every
       data-set start sampled at E or earlier, and none later. A track whose
       start comes after the release is absent in the slot if it had not
       delivered both symbols, and returns with the start. A track whose
       start moves its pointer past slots that it has not written stays
       absent in them, slots released before its start included, and R waits
       while such slots at or above its new base are still queued
       (specification, section Release).
     - ``test=slots``
   * - D7
     - serious
     - A dead track is masked, and the mask is cleared while slots released
       under it wait for hand-over, for example in the backlog after a skew
       release. The hand-over took the mask as it stood then, so those slots
       showed the track present. Only the lap check guarded its old words, and
       one with a matching lap was read as a valid symbol without a flag,
       which can give a miscorrection.
     - A track whose mask bit falls while released slots wait for hand-over
       is held absent until the hand-over has caught up with R, and R waits
       meanwhile, as for a returning track (specification, section Release).
     - ``test=slots``, case 4
   * - D8
     - minor, fixed in every revision
     - A data-set start sampled one edge before the tracks hear of an idle
       flush (edge A + 17 at ``IDLE_LIMIT`` 1, in the example of the
       specification, section Release) is ended by the flush. The track stays
       pending for that whole data set, so its two positions are erased in
       every codeword of it. The codewords stay correctable and nothing is
       passed without a flag.
     - Slot control sees a start in the cycle in which the track takes it,
       and such a start postpones the flush, so every start comes either
       before the flush or after it (specification, section Release). Slot
       control in ``rtl/`` has the rule, so every revision has it.
     - ``test=slots``, case 1 (the start at A + 17): the start takes effect
       and the last read decodes with no erasure of its own. The case failed
       with 24 errors on the final RTL of release 1.0, which lacked the rule.
       ``test=slots``, repair case ``start_postpones_flush``: every track starts
       at A + 16 × ``IDLE_LIMIT`` + 1, at ``IDLE_LIMIT`` 1 to 3, and both
       data sets that follow come out under their own tags.
   * - D9
     - serious
     - Either reset alone was asserted asynchronously into the other
       domain's handshake flops, because the two port resets were joined
       ahead of both link synchronizers. With ``rst_n`` falling 0.1 ns before
       an ``hclk`` edge and one clear of the reset net 0.2 ns late, a waiting
       read ended OKAY with the data of the read before. With ``hresetn``
       falling in the setup window of the ``clk`` edge that takes a write,
       each register bit could keep its old value or take the new one on its
       own (``ERASE_LIMIT`` going from 8 to 7 could end at 15).
     - Each reset reaches the other domain only through a two-flop
       synchronizer of that domain's clock, so each link reset and
       ``reg_req`` fall at an edge of their own clock. After its reset the
       core holds ``core_cleared`` low until it has seen the fabric link in
       reset, and the acknowledge toggle is cleared only by the fabric link
       reset (specification, section Clocks, resets and test). The bridge is
       ready again within 10 ``hclk`` cycles of the later reset, not 8.
     - ``make check-bridge`` (``tests/bridge``, cases 1 and 2, which the
       bridge before the fix fails); sign-off crossings;
       ``test=reset_core`` and ``test=reset_fabric``

Review of release 1.0
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - serious
     - Scan capture with ``test_mode`` at 1 was timed in neither mode:
       ``func`` holds ``test_mode`` at 0 and ``shift`` holds ``scan_en`` and
       both port resets at 1, so every capture path and the paths through
       the reset bypass of the synchronizers were untimed. Timed, the base
       revision's layout missed removal at the core reset synchronizer by
       0.056 ns at the fast corner.
     - Mode ``capture`` with the tester's conditions (specification, section
       Clocks, resets and test). The ECO stage checks capture after its timing
       repair and adds a delay cell where removal or hold is short, two in
       the base revision.
     - sign-off mode ``capture`` in every configuration; runs cap-base-01,
       signoff-base-05

Review of release 1.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - U1
     - minor
     - The kit's extra DRC rules, which a release run of over 10,000 cells
       leaves out, were not run on the final revision's 1.1 layout, which has
       488 cells and 1,374 nets new since 1.0.
     - A sign-off run of the drc check alone, outside the release bars, on
       that layout and on the fast layout.
     - runs signoff-final_eco-01 (drc with the extra rules, 862 rules, no
       marker) and signoff-fast-01; the fast revision's layout with the bank
       columns moved east and final 1.1's supply pins in run signoff-fast-05
       (extra rules, no marker)
   * - U2
     - minor
     - The verification plan named the simulator through the make target of
       the four-state runs.
     - The target is named for its function (``bench-fourstate``).
     - verification plan, section Release 1.1 testbench
   * - U3
     - minor
     - The read data of a bank must reach a flop within 50 µm of its
       ``B_DOUT`` pins (specification, section Floorplan), but nothing placed
       the capture flops there or checked it. In the released layouts the
       placer pulled them toward the syndrome unit, up to 984 µm from their
       pins in column A. At 7.518 ns the reads still meet setup (0.15 ns at
       the worst in the 1.1 layout at 6.667 ns, run grade-final_eco-01).
     - The released layouts stay as signed off. The fast revision places the
       capture flops at their pins before global placement
       (``flow/capture_flops.tcl``).
     - runs grade-final_eco-01, signoff-fast-01 and signoff-fast-05 (speed
       report, bank table)

Speed grade
-----------

The plan of the specification's section Speed grade was worked through
before the RTL changed: the hand-over and both read passes with the new
stage, a bank conflict, resets in mid-traffic, and the bank read and write
paths at 6.667 ns from runs grade-final_eco-01 and probe-fast-01. A trial
patch of the plan passed the twelve testbench runs at a fixed latency of 41,
and traced copies checked that every error block meets its own pass-2 data,
at most one cycle old, and that the class vector has shifted exactly four
times whenever ``synd_valid`` is set. No finding was serious.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - minor
     - The plan registered the whole 16-lane sum of each syndrome. Each
       syndrome bit is an XOR of up to 71 ``pass1_sym`` bits and 7 carried
       bits, so that cut leaves 9 of the cone's 10 levels in front of the new
       register, and gains one level.
     - The two 8-lane halves are registered (160 flops), which cuts the tree
       near its middle.
     - ``eco/fast_pipeline.patch``; run signoff-fast-01 (syndrome paths)
   * - S2
     - minor
     - The plan said that the recovery times hold as they are. At 6.667 ns
       the run stall measures 2,259 cycles, for the 1.1 RTL as for the fast
       RTL, against 2,275 at 7.518 ns.
     - The specification gives 2,259 as the fast revision's figure.
     - bench run stall at 6.667 ns
   * - S3
     - minor
     - The read-address flops share the capture flops' gated clock. Their
       hold at ``B_ADDR`` was +0.122 ns at the fast corner in the 1.1 layout,
       helped by ``B_CLK`` arriving 0.18 ns early. The plan said that
       ``B_CLK`` arrives no later than the capture flops, but the layout's
       clock check allows 0.1 ns later, which would leave about -0.16 ns
       before repair.
     - The plan states the 0.1 ns allowance and the hold of ``B_ADDR``,
       ``B_MEN`` and ``B_REN``, which the repair meets against 5 ns of setup
       slack.
     - sign-off hold at the fast corner, ``make check-clocks``
   * - S4
     - none
     - Wording: the class vector is taken 4 cycles before the next
       codeword's first pass-1 read shifts it, not 12.
     - Wording corrected.
     - specification, section Speed grade

Spare cells and metal-only fix
------------------------------

The plan of the specification's sections Spare and decoupling cells and
Metal-only fix, the register row of the interface, the change list and the
two ECO scripts were worked through by a reviewer who had no part in them,
against the built layouts of ``final_spare`` and ``final_metal``. The cases
were a spare flop or tie left floating, a spare in the scan or clock path,
the register read beside another access, the change list naming a used,
missing or wrong cell, a hold or slew failure on a rerouted net with no cell
to add, and the decoupling cells against the frozen placement and the grid.
No finding stops the design from working: every spare input is on its own
cluster's tie with at most 8 loads, no spare pin is on a clock net, the
decode computes ``reg_req`` and ``reg_addr`` equal to 0x00E, the old read
value there is 0, and timing, slew, capacitance and fan-out pass.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - minor
     - The ECO stage accepted change lists that break the design: a spare
       flop's clock onto a clock leaf net, a logic cell's ``SCD``, ``CLK`` or
       ``RESET_B`` moved onto a spare's net (a broken chain or a gated
       clock), three more inputs on a tie (fan-out 11), a spare input on
       ``VDD``, a NOR's input on its own output, and an input on a tie 1.7 mm
       away in another cluster. Sign-off would catch most of them, but only
       after routing.
     - The stage refuses supply and clock nets, clock, scan and reset pins on
       ``load`` lines, another cluster's ties, a tie above 8 loads and a spare
       driving its own input, before any change.
     - ``make metal-eco-test`` (seven bad lists, each stopped before a
       change), run at commit ``a735532``
   * - M2
     - minor
     - Bit 16 took the OR of cluster 30, 307 µm from its flop, so its path
       ran about 770 µm and lost 0.83 ns of setup slack.
     - Bit 16 uses cluster 31's ``a22oi`` as a NOR and its inverter, 80 µm
       from the read-data flops.
     - ``eco/final_metal_changes.txt``; ``make metal-paths`` in the run
       record, run at commit ``a735532``
   * - M3
     - minor
     - The plan said that every tie holds its gate at a value that does not
       control it. That is false for the ``a22oi`` (all four inputs high
       force Y low), the ``a21oi`` (A2 low blocks the AND) and the ``o21ai``
       (B1 low forces Y high); the change list moves those inputs.
     - The specification says which gates need an input moved when used.
     - specification, section Spare and decoupling cells
   * - M4
     - minor
     - The plan said that ``reg_addr`` changes a cycle before ``reg_req``;
       both change on the same edge. It also gave four levels of spares and
       about 7 ns of slack, where the longest new path has six levels and
       3.7 ns, and left out that the OR sits in series with the existing read
       paths of five bits (their slack fell from 2.3 to 1.9 ns at worst).
     - The plan gives the same-edge reasoning, rests hold on the decode's
       own delay, and the run record gives the measured setup and hold of
       the new and the changed paths.
     - sign-off slack; ``make metal-paths`` in the run record, run at
       commit ``a735532``
   * - M5
     - minor
     - The plan's numbers: four channels without grid points where there are
       six, 230 µm between clusters where the core less the banks gives 211,
       7 decode gates where there are 9, 0.1 ns for a 225 µm route where a
       spare of drive 1 takes about 0.3 ns, and a cited run with no record.
     - Corrected in the specification; the figures cite run
       signoff-final_spare-01.
     - run signoff-final_spare-01
   * - M6
     - minor
     - The stage's report counted 40 rerouted nets where 41 nets differ in
       wiring: the detailed router also moved a neighbour's wires near
       cluster 32, which a metal-only fix may do.
     - The report counts the nets whose pins changed; sign-off's
       ``nets_rerouted`` counts every net whose wiring differs.
     - sign-off frozen (``base_layers``)
   * - M7
     - none
     - Timing of the start checks 96 spare flops as unclocked registers,
       where final 1.1 has none, and sign-off's constrained and equivalence
       checks had not been run with them.
     - Both checks passed on ``final_spare``.
     - run signoff-final_spare-01 (constrained, equiv)

Review of release 1.3
---------------------

The release of ``final_spare`` and ``final_metal`` was reviewed against its
records. The findings, and what release 1.4 did about them:

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - R1
     - minor
     - The release figures came from the ``make signoff`` of commit bb4e551,
       but the testbench changed at ccb9483 and the whole run was not
       repeated at the release head.
     - Release 1.4's ``make signoff`` runs from a clean checkout of the
       commit that the README names, and only run records and the README
       follow it.
     - the release run of release 1.4
   * - R2
     - minor
     - A write to ``REVISION`` that also reached a counter or
       ``ERASE_LIMIT`` would not show, and the bench is now locked.
     - A unit test of the patched register file writes ``REVISION`` alone,
       back to back and beside counter events, and checks every register,
       counter, output and the interrupt. It fails on six mutants that let
       such a write through.
     - ``make check-regs-test``, in CI
   * - R3
     - minor
     - The static drop on VDD rose from 0.171% to 0.219% in
       ``final_spare`` with no cause found.
     - The drop model takes the decoupling cells' supply pins as rail nodes
       and carries a rail's current through a cell pin at one place. With
       the decoupling cells deleted the same database reads final 1.1's
       2.05 mV. The layout's rails are unchanged, and the figure errs on the
       safe side.
     - run drop-final_spare-01
   * - R4
     - minor
     - The README was about 19,700 characters, where the hand-off sheet
       asks for a short one.
     - About 7,000 characters now; the release history is in the release
       notes and the make targets in the integration notes.
     - README
   * - R5
     - minor
     - Some flow scripts opened with a paragraph that listed their steps.
     - Every file opens with one short line; the reasons moved beside the
       code they explain.
     - the files

Compact derivative
------------------

The plan of the specification's section Compact derivative, with the
sections that it relies on and the ``REVISION`` row of the interface, was
worked through by a reviewer who had no part in it and got only the hand-off
sheet and the plan. The reviewer recomputed the outline, sites and rows,
utilization, strips, region areas, pin slots, grid estimate, spare grid and
decoupling estimate. The die, core, banks, utilization, stack height, north
band, pin slot, strap count, rail and via-stack drops, spare grid and
cluster count were confirmed.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - C1
     - major
     - The hand-off sheet's 44% and 48% are missed at 60.07%, and the plan
       named only the outline as an exception. Even the widest core under
       the 2,650,000 µm² cap leaves the final function at 59.8% or more.
     - The plan now derives the derivative's own target of 60% from the cap
       and names the aspect of 1.202. The locked limits hold no utilization
       bar; the own check holds ``compact`` to 60% within 2 points.
     - ``make check-utilization`` in ``make signoff``
   * - C2
     - major
     - The region table gave the north band the register file and the
       bridge, which would fill it past 100% after scan, the tree and
       repair.
     - The table now gives the measured cell area of each region in the
       routed layout (west strip 65.8%, east 59.2%, north band 60.8%), and
       the units where the placer put them.
     - run signoff-compact-01
   * - C3
     - minor
     - A strap fed only at its ends carries 18.5 µA per µm (one 0.14 mA
       stack every 7.56 µm), not 9.2, so it would drop 3.1% at the estimate,
       and the released table had the same error (8.3 for 16.8).
     - Both tables corrected. The chip grid must land on the straps along
       their length; sign-off feeds them over the pins and measures 0.22%.
     - sign-off ir
   * - C4
     - minor
     - The rail overhang past the last VDD strap is 36.2 µm, not 24.2.
     - Corrected (0.32 mV).
     - specification
   * - C5
     - minor
     - 3,052 sites, not 3,050, is the widest core under the cap.
     - The plan gives the reason for 3,050: 2,021 µm² in hand.
     - sign-off goals
   * - C6
     - minor
     - The released strips share 691.97 µm, not 692.4.
     - Corrected. The other strip figures stand (column B ends at 1,212.77
       µm, so the east strip is 251.23 µm).
     - specification
   * - C7
     - minor
     - The plan cited a section that does not exist, and gave the drop of
       VDD alone.
     - Reference fixed; both rails given.
     - specification
   * - C8
     - minor
     - ``REVISION`` was said to let software tell the layouts apart, yet
       ``compact`` and ``final_metal`` read the same value.
     - The register names function, latency and the function's fix level,
       which both layouts share; the chip's part number tells the layouts
       apart. Section Metal-only fix and the interface say so.
     - the register test of the bench with ``+revision=final``, which
       ``compact`` runs too
   * - C9
     - minor
     - The pin positions change with the outline, so the abutting detectors
       and the data-set buffer must move with them.
     - The integration notes give the compact pin positions and
       ``doc/pin_order_compact.txt``.
     - ``make handoff-check`` (order alone)
   * - C10
     - none
     - The block's share of the 3% drop is not stated.
     - The block is one level and measures 0.22%; the chip grid's drop
       above the TopMetal1 pins adds to it.
     - specification
   * - C11
     - none
     - The decoupling cells come to about 1 nF against the rule's 3.5 nF.
     - Listed as open in the README; no dynamic drop is signed off.
     - README, open items
   * - C12
     - none
     - The region table did not name the Berlekamp-Massey solver.
     - Named.
     - specification
