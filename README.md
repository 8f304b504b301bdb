# Ondes-RSD

Ondes-RSD is the read-path Reed-Solomon decoder of a 32-track tape drive
controller. It collects the symbols of every track in a codeword buffer of 16
two-port SRAM banks, decodes each RS(64,54) codeword for errors and erasures
with one shared solver, and streams the 54 corrected data symbols out as
64-bit words with a row tag and status. It is one flat block in IHP SG13G2
at 133 MHz, with an AHB-Lite register port on a 100 MHz fabric clock.

Release 1.7 mends the hold of a returning track over the slots that it
skipped and the end of a data set above 256 codewords, in slot control and
the track front end, and hands off four layouts, each built from its own RTL to GDS. `base` is for
early builds. `final` adds erasure ranking and the register `REVISION`, and
carries spare and decoupling cells: it is the layout that goes to the chip.
`fast` is the final revision's function at 150 MHz (latency 41), and
`compact` is the final revision in a die 15% smaller with the same pin order.
Base, final and fast share one outline and pins. The release notes describe
each release.

<img src="doc/layout.png" width="320" alt="final layout">

The picture is the routed `final` layout (DEF `2ee1eaf1`, run
record-repaired-03), with the track lanes in the west strip, two columns of
four facing bank pairs, the solver, bridge and registers in the north band,
and the syndromes, Chien search and output in the east strip.

## Targets and results

This is release 1.7. The figures below come from the whole sign-off of each
layout, built once from the RTL of commit `980646c` in one build folder and
signed off there one after the other, final at commit `65e0f3e` and the
others at `9a5816c`, which adds only `compact`'s recorded figures (run
record-repaired-03). Release 1.7 has no release run from a clean checkout.
The commits after `9a5816c` change documents, run records, the project's
own utilization checks, the open-items list `signoff/pending`, the
testbench's run `reset_core`, the four-state run and CI, not the layouts or
their inputs. The sign-offs ran the testbench before `reset_core` gained its
sweep of a core reset over the end of an idle flush. CI run ci-20 (commit
`d4e2e3f`) ran signoff's bench, coverage and mutants checks on the base
revision and its bench on final and fast with that sweep, and all pass with
the coverage and mutant figures of the table. The four layouts were then
built again in an empty build folder to the same routed DEFs, and signoff's
gate simulation (`--only gatesim`, every run on the synthesized and routed
netlists) and its mutants and coverage checks on final, fast and `compact`
passed with that bench, with the table's figures (run bench-reset-idle-01).
The rest of the whole sign-off was not run again. Flat timing across a
hierarchy does not apply.

| target | limit | base | final | fast | `compact` | source |
|---|---|---|---|---|---|---|
| run |  | signoff-base-16 | signoff-final-12 | signoff-fast-12 | signoff-compact-06 | record-repaired-03 |
| core clock | 133 MHz; fast 150 MHz | 7.518 ns | 7.518 ns | 6.667 ns | 7.518 ns | SDC, sign-off |
| sustained rate | 16 cycles a codeword at most | 16.00 | 16.00 | 16.00 | 16.00 | bench `test=workload` |
| latency, last symbol to word 0 | 48 cycles at most, fixed | 40 on every codeword | 40, and `REVISION` reads 40 | 41 | 40, and `REVISION` reads 40 | bench, every run |
| setup slack, every mode and corner (worst in func, slow) | 0 ns or more | +0.173 ns | +0.403 ns | +0.356 ns | +0.289 ns | sign-off slack |
| hold and removal slack, every mode and corner (worst in capture, fast) | 0 ns or more | +0.042 ns | +0.051 ns | +0.060 ns | +0.100 ns | sign-off slack |
| crossing bound | one core period at most (7.5 ns limit) | 7.5 ns | 7.5 ns | 6.667 ns | 7.5 ns | sign-off sdc |
| `clk` latency and skew, slow corner |  | 2.227 ns, 0.252 ns | 2.023 ns, 0.252 ns | 2.041 ns, 0.227 ns | 1.983 ns, 0.223 ns | sign-off clocks |
| port registers against the mean clock arrival | 0.5 ns | 0.133 ns | 0.100 ns | 0.103 ns | 0.099 ns | sign-off clocks |
| static IR drop | 3% per rail | 0.21% at 69.64 mW | 0.24% at 69.37 mW | 0.25% at 78.19 mW | 0.31% at 68.27 mW | sign-off ir, power |
| utilization (cells and spares over core less banks) | 44% base, 48% at most in the released outline | 48.2% (missed, listed open) | 49.5% (missed, listed open) | 50.15% (no spares; missed, listed open) | 63.4% (its target 60%; missed, listed open) | `make check-utilization` |
| capture flops from their read pins | 50 µm | up to 190.0 µm | up to 188.5 µm | 19.0 µm | 19.0 µm | `make check-capture` (fast, `compact`); run record-repaired-03 |
| spare cells (clusters, spares and ties) | 1 to 2% of the logic | none | 48, 672 (1.47%) and 192 | none | 48, 672 (1.47%) and 192 | spare stage |
| decoupling cells | the free rows | none | 74,197, 881,642 µm² | none | 36,149, 412,919 µm² | spare stage |
| ranking logic | about 8% of the base logic | none | 1.88% | 1.92% | 1.88% | `make check-ranking` |
| outline | die at most 3,127,700 µm² (`compact` 2,650,000), 1.2 to 1.3 tall | 1,582.08 x 1,976.94 µm (1.250) | same | same | 1,484.16 x 1,784.16 µm (1.202), 2,647,979 µm² | sign-off goals |
| logic cells | about 31,000 planned, 62,000 ceiling | 44,776 | 45,853 | 46,380 | 45,853 | sign-off size |
| wire length |  | 4.22 m | 4.30 m | 4.20 m | 3.90 m | sign-off routing |
| global route overflow before detailed routing | none | 2 edges one track over | 3 edges one track over | none | 1 edge one track over | flow's global route |
| coverage, lines and branches | 90% | 99.6% and 99.8% | 99.6% and 99.8% | 99.6% and 99.8% | 99.6% and 99.8% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off mutants |
| DRC (590 rules of the kit's deck) and LVS | clean | clean | clean | clean | clean | sign-off drc, lvs |

## Status

Closed, at commit `9a5816c` (final at `65e0f3e`; runs signoff-base-16,
signoff-final-12, signoff-fast-12 and signoff-compact-06) unless another is
named:

- All four layouts pass the whole sign-off at the release bars. Their
  hand-off views give the sign-off slack, base, final and fast have
  identical pins, and `compact` keeps the final layout's pin order in its
  own outline. `signoff/pending` holds no sign-off row; it lists only the
  utilization misses below, as open items of the project's own checks.
- Two more cases in which slot control and the track front end lost
  codewords are mended in the RTL of every layout (release notes, section
  Release 1.7): a returning track's hold over its skipped slots ended with
  its next start while a long queue drained, and at `DS_LEN` above 256 a
  masked or absent track that missed its start flag never found the end of
  its data set. The run `slots` has the cases `return_hold`, `masked_long`
  and `absent_long`, and each failed on the RTL of release 1.6 (run
  bench-repairs-03).
- The four faults of release 1.6 and the six of releases 1.0 to 1.4 stay
  mended in every layout (release notes, sections Release 1.6 and 1.5), with
  their cases in `slots` and the bridge unit test (`make
  check-bridge-test`).
- Design-review findings D5 to D9 are fixed in every layout.
- The unit test of the register file (`make check-regs-test`) shows that a
  write to `REVISION` changes no other register, counter or output.
- A core reset in the cycle in which the end of an idle flush is reported
  leaves `IRQ_STATUS`, every counter and `irq` at their reset values. The
  run `reset_core` sweeps the core reset over the 16 `clk` edges up to the
  flush's `irq`, and the four-state run (`make check-fourstate`) reads every
  register after the resets. A copy of slot control whose idle event flag
  keeps its value through the reset fails both: `reset_core` in base and
  final (mutant `idle` of `make -f tools/sim.mk mutants-caught`, run
  mutants-tb-04) and the four-state run in CI (`make check-fourstate-test`,
  run ci-20), as the verification plan describes in section Core reset at
  an event.
- `compact` meets its die goal of 2,650,000 µm², and its capture flops and
  the fast layout's lie within 50 µm of their read pins.

Open, none of them a sign-off item:

- A core reset in the cycle of an event other than the end of an idle
  flush (a codeword out, a dropped symbol, a skew release, an erased
  symbol) has no sweep of its own.
- No layout meets its utilization target. Each track now carries a 12-bit
  codeword count and the end of its skipped slots, so base reads 48.23%
  against 44 ± 2, final 49.48% against 48 at most, fast 50.15% against 50
  at most and `compact` 63.37% against 60 ± 2. The placements of base,
  fast and `compact` read 45.6%, 46.9% and 59.5% against 41.5 ± 2, 44.5 ± 2
  and 56 ± 2 (run record-repaired-03). The outlines are locked, and runs
  area-base-01 to area-base-06 found no flow setting that gives the area
  back: synthesis at effort high fails setup at sign-off, and a hold margin
  of 0.05 ns in place of 0.1 ns, the best of them, gives back 0.6 point.
  The misses are listed in `signoff/pending`, routed under
  `utilization-<layout>` and at placement under `utilization-place-<layout>`,
  and `make check-utilization` and `make check-floorplan` report each as
  OPEN with its reason instead of
  failing; any other failure of these checks, or a listed key whose target
  is met, still fails them (integration notes, section Make targets).
- Release 1.7 has no release run from a clean checkout. Each layout was
  built once in one build folder and signed off there, one after the other
  (run record-repaired-03).
- Final 1.0, final 1.1 (`final_eco`), its tapeout database `final_spare`
  and its metal fix `final_metal`, handed off in releases 1.1 to 1.4, carry
  the faults of releases 1.5 to 1.7. They are no longer built or
  handed off; their ECO scripts, patches and sign-off configurations stay in
  `eco/`, `flow/` and `signoff/`, outside the build and CI, and build at
  commit `a735532`. The layouts of release 1.5 build at commit `d665453`,
  and those of release 1.6, which carry this release's two faults, at
  commit `9a9865f`.
- `REVISION` reads 0x0000_0728 in final and `compact`, as in releases 1.5
  and 1.6, so software cannot tell the layouts of the three releases apart
  by it.
- Mutant `fresh_jump` of track 13 stuck at 1 (24 in the draws of this
  release, 25 in fast's) survives every run. It can only mark a track
  without a base absent in slots queued before its start, where such a track
  never counts as present: an argument, not a proof. Survivor 4 of the base
  draw (a bit of the syndrome unit's erasure class) and survivor 94 of the
  control draw (the statement of mutant 92 in the draws of release 1.6)
  are proved to change no output, and the hand-made mutants 1, 5, 16 and 3f
  are caught, on the RTL of commit `980646c` (`make -f tools/sim.mk
  mutants-tb`, run mutants-tb-03, verification plan, section Surviving
  mutants). With the bench of commit `1c7c0c8`, `mutants-caught` catches
  those four and mutant `idle` in base and final (run mutants-tb-04); the
  proofs were not run again, as the RTL that they read is unchanged.
- The run `laps` (`make bench-long`, outside the sign-off list) fails, as it
  did on the RTL of release 1.5: its tracks lag by up to 2.5 codewords at
  `DS_LEN` 1, beyond the skew bound. The run `laps_aligned` sends the same
  data sets within the bound at `DS_LEN` 1 and 2 and passes (commit
  `7daca48`, run bench-laps-01), but never reads a stale word, so the lap
  bits of the slot compare have no run. The reference model
  (`model/rsd_model.py`) was not brought to the rules of releases 1.6 and
  1.7, so the repair cases rest on the bench's own expectations.
- A track that jumps or returns again before the hand-over has passed the
  slots that it skipped at its last start is erased also in the slots that
  it delivered between the two starts (specification, section Data sets and
  slots). No case runs it, and `absent_long` covers one track at one
  `DS_LEN`.
- The skew between tracks must stay below `DS_LEN` − 1/2 codewords
  (interface, register `SKEW_LIMIT`): no decoder can tell a late track from
  one that begins the next data set.
- The global routes end with gcell edges over their adjusted capacity, with
  free tracks beside them: 2 edges in base, 3 in final and 1 in `compact`,
  each one track over, and none in fast. Detailed routing leaves no marker,
  and sign-off's routing and DRC checks pass.
- The capture flops of base and final lie up to 190.0 µm and 188.5 µm from
  their read pins, against the specification's 50 µm (design review U3;
  `make check-capture` on the DEFs of run record-repaired-03, which only
  fast and `compact` must pass). They meet timing at 7.518 ns.
- `compact`'s decoupling cells come to about 1 nF, against the 3.5 nF that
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
fast revision. From a fresh clone of commit `d4e2e3f`, with an empty home
folder and a cleared environment, `.ci/run` passes in 21 minutes 29 seconds
with exit 0 (run ci-20). The
floorplan check after placement reports the base layout's 45.6% against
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
