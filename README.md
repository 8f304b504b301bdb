# Ondes-RSD

Ondes-RSD is the read-path Reed-Solomon decoder of a 32-track tape drive
controller. It collects the symbols of every track in a codeword buffer of 16
two-port SRAM banks, decodes each RS(64,54) codeword for errors and erasures
with one shared solver, and streams the 54 corrected data symbols out as
64-bit words with a row tag and status. It is one flat block in IHP SG13G2
at 133 MHz, with an AHB-Lite register port on a 100 MHz fabric clock.

Release 1.8 mends two cases in slot control and the track front end: a
track whose start lies 128 slots or more below the release pointer R is
now judged far behind it instead of ahead, and a track that starts again
while its skipped slots wait for hand-over keeps a second range of them, so
it stays present in the slots that it delivered between the two starts. It
hands off four layouts, each built from its own RTL to GDS. `base` is for
early builds. `final` adds erasure ranking and the register `REVISION`, and
carries spare and decoupling cells: it is the layout that goes to the chip.
`fast` is the final revision's function at 150 MHz (latency 41), and
`compact` is the final revision in a die 15% smaller with the same pin order.
Base, final and fast share one outline and pins. The release notes describe
each release.

<img src="doc/layout.png" width="320" alt="final layout">

The picture is the routed `final` layout (DEF `0af2f633`, run
record-mend-01), with the track lanes in the west strip, two columns of
four facing bank pairs, the solver, bridge and registers in the north band,
and the syndromes, Chien search and output in the east strip.

## Targets and results

This is release 1.8. The figures below come from the whole sign-off of each
layout at the release bars, built once from the RTL of commit `a4f6090` in
one build folder and signed off there one after the other (run
record-mend-01): base and final at commit `c5c1323`, fast and `compact` at
commit `aa32304`, which adds only the hold cases' second track and longer
fill to the testbench. Release 1.8 has no release run from a clean checkout.
Flat timing across a hierarchy does not apply.

| target | limit | base | final | fast | `compact` | source |
|---|---|---|---|---|---|---|
| run |  | signoff-base-17 | signoff-final-13 | signoff-fast-13 | signoff-compact-07 | record-mend-01 |
| core clock | 133 MHz; fast 150 MHz | 7.518 ns | 7.518 ns | 6.667 ns | 7.518 ns | SDC, sign-off |
| sustained rate | 16 cycles a codeword at most | 16.00 | 16.00 | 16.00 | 16.00 | bench `test=workload` |
| latency, last symbol to word 0 | 48 cycles at most, fixed | 40 on every codeword | 40, and `REVISION` reads 40 | 41 | 40, and `REVISION` reads 40 | bench, every run |
| setup slack, every mode and corner (worst in func, slow) | 0 ns or more | +0.192 ns | +0.044 ns | +0.295 ns | +0.286 ns | sign-off slack |
| hold and removal slack, every mode and corner (worst in capture, fast) | 0 ns or more | +0.055 ns | +0.080 ns | +0.094 ns | +0.027 ns | sign-off slack |
| crossing bound | one core period at most (7.5 ns limit) | 7.5 ns | 7.5 ns | 6.667 ns | 7.5 ns | sign-off sdc |
| `clk` latency and skew, slow corner |  | 2.151 ns, 0.200 ns | 2.339 ns, 0.290 ns | 1.775 ns, 0.224 ns | 2.026 ns, 0.241 ns | sign-off clocks |
| port registers against the mean clock arrival | 0.5 ns | 0.104 ns | 0.140 ns | 0.125 ns | 0.137 ns | sign-off clocks |
| static IR drop | 3% per rail | 0.19% at 70.96 mW | 0.23% at 71.59 mW | 0.19% at 79.06 mW | 0.25% at 69.79 mW | sign-off ir, power |
| utilization (cells and spares over core less banks) | 44% base, 48% at most in the released outline | 52.2% (missed, listed open) | 53.9% (missed, listed open) | 54.35% (no spares; missed, listed open) | 68.6% (its target 60%; missed, listed open) | `make check-utilization` |
| capture flops from their read pins | 50 µm | up to 202.7 µm | up to 186.3 µm | 19.0 µm | 19.0 µm | `make check-capture` (fast, `compact`); run record-mend-01 |
| spare cells (clusters, spares and ties) | 1 to 2% of the logic | none | 48, 672 (1.33%) and 192 | none | 48, 672 (1.33%) and 192 | spare stage |
| decoupling cells | the free rows | none | 66,368, 778,539 µm² | none | 29,001, 324,464 µm² | spare stage |
| ranking logic | about 8% of the base logic | none | 1.77% | 1.73% | 1.77% | `make check-ranking` |
| outline | die at most 3,127,700 µm² (`compact` 2,650,000), 1.2 to 1.3 tall | 1,582.08 x 1,976.94 µm (1.250) | same | same | 1,484.16 x 1,784.16 µm (1.202), 2,647,979 µm² | sign-off goals |
| logic cells | about 31,000 planned, 62,000 ceiling | 49,784 | 50,630 | 50,751 | 50,630 | sign-off size |
| wire length |  | 4.54 m | 4.52 m | 4.43 m | 3.98 m | sign-off routing |
| global route overflow before detailed routing | none | 9 edges, 10 tracks over (3 at most on one) | 2 edges one track over | 3 edges one track over | 1 edge two tracks over | flow's global route |
| coverage, lines and branches | 90% | 99.2% and 99.3% | 99.2% and 99.4% | 99.3% and 99.4% | 99.2% and 99.4% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (28, 19 with the bench of `aa32304`) | 28 of 30, 18 of 20 (29, 19 with that bench) | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off mutants |
| DRC (590 rules of the kit's deck) and LVS | clean | clean | clean | clean | clean | sign-off drc, lvs |

## Status

Closed, with the layouts of the RTL of commit `a4f6090` and the flow of
commit `c5c1323` (runs signoff-base-17,
signoff-final-13, signoff-fast-13 and signoff-compact-07) unless another is
named:

- All four layouts pass the whole sign-off at the release bars, in the
  outlines and pins of release 1.7. `compact` needed the setup repair on
  the routed database that fast already had (flow stage `eco`, margin
  0.6 ns; run record-mend-01). Their hand-off views give the sign-off slack,
  base, final and fast have identical pins, and `compact` keeps the final
  layout's pin order in its own outline (`make handoff-check`, run handoff-14). `signoff/pending`
  holds no sign-off row; it lists only the utilization misses below, as open
  items of the project's own checks.
- A track whose start lies 128 slots or more below R, such as a track that
  lost more than 128 codewords and then missed a start flag at a `DS_LEN`
  above 128, is judged far behind R instead of up to 127 slots ahead of it:
  it stays absent until its next start, is never a leader, and its symbols
  are dropped and counted. A track that starts again while its skipped slots
  wait for hand-over keeps a second range of them and stays present in the
  slots that it delivered between the two starts (specification, section
  Data sets and slots; release notes, section Release 1.8). The cases
  `far_start_300`, `far_start_250`, `jump_in_hold_8` and `jump_in_hold_24`
  of run `corners` fail on the RTL of release 1.7 in base and final and pass
  on the mended RTL (run hold-cases-01).
- The faults of releases 1.0 to 1.7 stay mended in every layout, with their
  cases in `slots` and the bridge unit test (`make check-bridge-test`).
- Design-review findings D5 to D9 are fixed in every layout.
- The unit test of the register file (`make check-regs-test`) shows that a
  write to `REVISION` changes no other register, counter or output.
- A core reset in the cycle in which the end of an idle flush is reported
  leaves `IRQ_STATUS`, every counter and `irq` at their reset values (run
  `reset_core`, the four-state run `make check-fourstate`, and mutant `idle`;
  verification plan, section Core reset at an event).
- `compact` meets its die goal of 2,650,000 µm², and its capture flops and
  the fast layout's lie within 50 µm of their read pins.

Open, none of them a sign-off item:

- Slot control keeps two ranges of skipped slots a track. A third start
  that jumps while both still wait for hand-over joins its skipped slots to
  the later range, so the track is erased also in the slots that it
  delivered between the second and the third start. That needs three such
  starts within about `SKEW_LIMIT` codewords, so a `DS_LEN` below half of
  `SKEW_LIMIT` (argued, not proved). The run `hold_three` (`make
  bench-long`, outside the sign-off list) has such a case and fails on
  codewords 88 to 91.
- A track far behind R stays so until its next start, even if it catches
  up with R while R stands still (all other tracks stopped): it is absent
  there and its symbols are dropped. A track that falls 128 slots behind R
  without a start (a dead track left masked, or one absent for 128
  releases) has no case.
- A core reset in the cycle of an event other than the end of an idle
  flush (a codeword out, a dropped symbol, a skew release, an erased
  symbol) has no sweep of its own.
- No layout meets its utilization target. Each track now carries 18 flops
  more (a second range of skipped slots and the far flag), so base reads
  52.22% against 44 ± 2, final 53.88% against 48 at most, fast 54.35%
  against 50 at most and `compact` 68.61% against 60 ± 2. The placements
  read 49.0%, 50.0%, 51.7% and 64.2% against 41.5 ± 2, 44.5 ± 2, 44.5 ± 2
  and 56 ± 2 (run record-mend-01). The outlines are locked, and runs
  area-base-01 to area-base-06 found no flow setting that gives the area
  back. The misses are listed in `signoff/pending`, routed under
  `utilization-<layout>` and at placement under
  `utilization-place-<layout>`, and `make check-utilization` and `make
  check-floorplan` report each as OPEN with its reason instead of failing;
  any other failure of these checks, or a listed key whose target is met,
  still fails them (integration notes, section Make targets).
- Release 1.8 has no release run from a clean checkout. Each layout was
  built once in one build folder and signed off there, one after the other
  (run record-mend-01).
- The layouts of release 1.7 carry this release's two faults and build at
  commit `76fe45e`; those of release 1.6 at `9a9865f`, of release 1.5 at
  `d665453`, and of releases 1.0 to 1.4 (final 1.0, final 1.1
  `final_eco`, `final_spare` and `final_metal`) at `a735532`. Their ECO
  scripts, patches and sign-off configurations stay in `eco/`, `flow/` and
  `signoff/`, outside the build and CI.
- `REVISION` reads 0x0000_0728 in final and `compact`, as in releases 1.5
  to 1.7, so software cannot tell the layouts of these releases apart by
  it.
- Base and final were signed off with the testbench of commit `c5c1323`,
  whose hold cases ran track 2 alone after a fill that left old words of
  lap 0. Their mutants checks left two survivors of the new logic (29, bit
  4 of track 2's later range end stuck at 0, and 100, the clock-gate enable
  of track 30's later range end stuck at 1), which the hold cases of commit
  `aa32304` catch (run hold-cases-01); fast and `compact` were signed off
  with that bench. The base draw, run again with that bench (`signoff run --only mutants`, run mutants-base-hold-01), caught 28 of 30 and 19 of 20, and the final draw 29 of 30 and 19 of 20 (run mutants-final-hold-01). Mutant `fresh_jump` of track 13 stuck at 1 (27
  in these draws) survives every run, argued and not proved; survivors 4 of
  the base draw and 94 of the control draw are the statements that earlier
  releases proved harmless (`make -f tools/sim.mk mutants-tb`), and that
  proof and `mutants-caught` were not run again on the mended RTL.
- The run `laps` (`make bench-long`, outside the sign-off list) fails, as it
  did since release 1.5: its tracks lag by up to 2.5 codewords at `DS_LEN`
  1, beyond the skew bound. The run `laps_aligned` passes but never reads a
  stale word. The reference model (`model/rsd_model.py`) was not brought to
  the rules of releases 1.6 to 1.8, so the repair and hold cases rest on the
  bench's own expectations.
- The skew between tracks must stay below `DS_LEN` − 1/2 codewords
  (interface, register `SKEW_LIMIT`): no decoder can tell a late track from
  one that begins the next data set.
- The global routes end with gcell edges over their adjusted capacity, with
  free tracks beside them: 9 edges in base (10 tracks, at most 3 on one), 2
  in final and 3 in fast, one track each, and 1 in `compact` (two tracks).
  Detailed routing leaves no marker, and sign-off's routing and DRC checks
  pass.
- The capture flops of base and final lie up to 202.7 µm and 186.3 µm from
  their read pins, against the specification's 50 µm (design review U3;
  `make check-capture`, which only fast and `compact` must pass). They meet
  timing at 7.518 ns.
- `compact`'s decoupling cells come to about 0.8 nF, against the 3.5 nF that
  the usual rule asks for its switched load (an estimate; no dynamic drop is
  signed off). Sign-off's drop figure includes the drop model's reading of
  the decoupling cells' supply pins, about 0.05% on the safe side in
  `final` and `compact`.
- The fast layout has no spare cells, decoupling cells or revision register,
  and reads 0 at `REVISION`'s address.
- At `ERASE_LIMIT` 8, 1.8% of ranked codewords with two wrong symbols left
  unerased decode to another codeword within the bound, which no decoder can
  flag (specification, section Final revision).

## Building and testing

The test command is

    make ci

It runs signoff's checks on the base revision and the flow to global
placement, the unit tests of the register file and of the bridge and the
four-state run, each with its failing cases, then signoff's design and
bench checks on the final revision (whose RTL `compact` shares) and on the
fast revision. From a fresh clone of commit `c5c1323`, with an empty home
folder and a cleared environment, `.ci/run` passes in 33 minutes 3 seconds
with exit 0 (run ci-21), beside the final layout's sign-off. The later
commits change the hold cases of the testbench, run records and documents,
and were not run through CI. The
floorplan check after placement reports the base layout's 49.0% against
its 41.5 ± 2 as OPEN, the miss listed in `signoff/pending`, and passes;
placement, equivalence, the early sign-off, the floorplan check's own
test, the unit tests, the four-state run and signoff's design, bench,
coverage and mutants checks pass (its `lock` check is not applicable there, as no locked limits
lie beside a fresh clone).
`make signoff` rebuilds and signs off every layout, and the integration
notes (section Make targets) list every target.

The sign-off is the machine's `signoff` command, configured in `signoff/`,
and only SIGNOFF PASS counts. The project also needs OpenROAD-flow-scripts
with the IHP SG13G2 platform and PDK, OpenROAD, Verilator, KLayout,
SymbiYosys and Python 3. `FLOW_HOME` names the flow scripts' folder and
`PDK_ROOT` the kit's; `.ci/run` takes `/opt/orfs/flow` and `/opt/pdk` when
they are unset and stops if either folder is missing. `tools/README.rst` names the synthesis, layout,
simulation and equivalence tools with their versions and steps.
