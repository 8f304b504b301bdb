# Ondes-RSD

Ondes-RSD is the read-path Reed-Solomon decoder of a 32-track tape drive
controller. It collects the symbols of every track in a codeword buffer of 16
two-port SRAM banks, decodes each RS(64,54) codeword for errors and erasures
with one shared solver, and streams the 54 corrected data symbols out as
64-bit words with a row tag and status. It is one flat block in IHP SG13G2
at 133 MHz, with an AHB-Lite register port on a 100 MHz fabric clock.

Release 1.6 mends the start, end and jump rules of slot control and the track
front end, and hands off four layouts, each built from its own RTL to GDS. `base` is for
early builds. `final` adds erasure ranking and the register `REVISION`, and
carries spare and decoupling cells: it is the layout that goes to the chip.
`fast` is the final revision's function at 150 MHz (latency 41), and
`compact` is the final revision in a die 15% smaller with the same pin order.
Base, final and fast share one outline and pins. The release notes describe
each release.

<img src="doc/layout.png" width="320" alt="final layout">

The picture is the routed `final` layout (DEF `72a8623a`, run
record-repaired-02), with the track lanes in the west strip, two columns of
four facing bank pairs, the solver, bridge and registers in the north band,
and the syndromes, Chien search and output in the east strip.

## Targets and results

This is release 1.6. The figures below come from one `make signoff` from a
clean checkout of commit `9a9865f` (run handoff-12); the commits after it
change documents, run records and CI's entry script, and add the testbench
run `laps_aligned`, which is outside the sign-off list. Flat timing across a hierarchy does
not apply.

| target | limit | base | final | fast | `compact` | source |
|---|---|---|---|---|---|---|
| run, from commit `9a9865f` | | signoff-base-14 | signoff-final-11 | signoff-fast-11 | signoff-compact-05 | run handoff-12 |
| core clock | 133 MHz; fast 150 MHz | 7.518 ns | 7.518 ns | 6.667 ns | 7.518 ns | SDC, sign-off |
| sustained rate | 16 cycles a codeword at most | 16.00 | 16.00 | 16.00 | 16.00 | bench `test=workload` |
| latency, last symbol to word 0 | 48 cycles at most, fixed | 40 on every codeword | 40, and `REVISION` reads 40 | 41 | 40, and `REVISION` reads 40 | bench, every run |
| setup slack, every mode and corner (worst in func, slow) | 0 ns or more | +0.118 ns | +0.155 ns | +0.278 ns | +0.343 ns | sign-off slack |
| hold and removal slack, every mode and corner (worst in capture, fast) | 0 ns or more | +0.062 ns | +0.037 ns | +0.091 ns | +0.092 ns | sign-off slack |
| crossing bound | one core period at most (7.5 ns limit) | 7.5 ns | 7.5 ns | 6.667 ns | 7.5 ns | sign-off sdc |
| `clk` latency and skew, slow corner | | 2.225 ns, 0.236 ns | 2.077 ns, 0.268 ns | 2.074 ns, 0.244 ns | 1.851 ns, 0.242 ns | sign-off clocks |
| port registers against the mean clock arrival | 0.5 ns | 0.091 ns | 0.118 ns | 0.085 ns | 0.096 ns | sign-off clocks |
| static IR drop | 3% per rail | 0.22% at 67.72 mW | 0.26% at 67.50 mW | 0.21% at 75.97 mW | 0.22% at 66.56 mW | sign-off ir, power |
| utilization (cells and spares over core less banks) | 44% base, 48% at most in the released outline | 45.9% | 47.4% | 47.5% (no spares) | 60.1% (its target 60%) | `make check-utilization` |
| capture flops from their read pins | 50 µm | up to 200.9 µm | up to 191.6 µm | 19.0 µm | 19.0 µm | `make check-capture` (fast, `compact`); run record-repaired-02 |
| spare cells (clusters, spares and ties) | 1 to 2% of the logic | none | 48, 672 (1.53%) and 192 | none | 48, 672 (1.53%) and 192 | spare stage |
| decoupling cells | the free rows | none | 77,541, 926,297 µm² | none | 40,728, 471,349 µm² | spare stage |
| ranking logic | about 8% of the base logic | none | 2.02% | 1.99% | 2.02% | `make check-ranking` |
| outline | die at most 3,127,700 µm² (`compact` 2,650,000), 1.2 to 1.3 tall | 1,582.08 x 1,976.94 µm (1.250) | same | same | 1,484.16 x 1,784.16 µm (1.202), 2,647,979 µm² | sign-off goals |
| logic cells | about 31,000 planned, 62,000 ceiling | 43,091 | 43,910 | 44,463 | 43,910 | sign-off size |
| wire length | | 3.99 m | 4.05 m | 3.97 m | 3.65 m | sign-off routing |
| global route overflow before detailed routing | none | 3 edges one track over | 9 edges one track over | none | 1 edge one track over | flow's global route |
| coverage, lines and branches | 90% | 99.6% and 99.8% | 99.6% and 99.8% | 99.6% and 99.8% | 99.6% and 99.8% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off mutants |
| DRC (590 rules of the kit's deck) and LVS | clean | clean | clean | clean | clean | sign-off drc, lvs |

## Status

Closed, at commit `9a9865f` (run handoff-12) unless another is named:

- All four layouts pass the whole sign-off at the release bars and the own
  checks. Their hand-off views give the sign-off slack, base, final and
  fast have identical pins, and `compact` keeps the final layout's pin order
  in its own outline. `signoff/pending` is empty.
- Four cases in which the start, end and jump rules of release 1.5 lost or
  misfiled codewords are mended in the RTL of every layout (release notes,
  section Release 1.6): a base compared with the head base modulo 256, a
  track silent through a data set that then misses a start flag, an absent
  track at `DS_LEN` above 256, and a start that left a track absent in
  queued slots that it had delivered. The run `slots` has a case for each,
  and each failed on the RTL of release 1.5 (run bench-repairs-02). A fifth
  case, `flush_after_jump`, catches survivor 102 of the control draw of the
  first layouts of the mend (run record-repaired-02); every draw of
  handoff-12 catches it.
- The six faults of releases 1.0 to 1.4 stay repaired in every layout (release
  notes, section Release 1.5), with their cases in `slots` and the bridge
  unit test (`make check-bridge-test`).
- Design-review findings D5 to D9 are fixed in every layout.
- The unit test of the register file (`make check-regs-test`) shows that a
  write to `REVISION` changes no other register, counter or output.
- `compact` meets its die goal of 2,650,000 µm², and its capture flops and
  the fast layout's lie within 50 µm of their read pins.

Open, none of them a sign-off item:

- Final 1.0, final 1.1 (`final_eco`), its tapeout database `final_spare`
  and its metal fix `final_metal`, handed off in releases 1.1 to 1.4, carry
  the faults of release 1.5 and of this release. They are no longer built or
  handed off; their ECO scripts, patches and sign-off configurations stay in
  `eco/`, `flow/` and `signoff/`, outside the build and CI, and build at
  commit `a735532`. The layouts of release 1.5 carry this release's four
  faults and build at commit `d665453`.
- `REVISION` reads 0x0000_0728 in final and `compact`, as in release 1.5, so
  software cannot tell the layouts of the two releases apart by it.
- Mutant `fresh_jump` of track 13 stuck at 1 (24 in the draws of this
  release, 25 in fast's) survives every run. It can only mark a track without a base
  absent in slots queued before its start, where such a track never counts
  as present: an argument, not a proof. Survivor 4 of the base draw (a bit of
  the syndrome unit's erasure class) and survivor 92 of the control draw
  are proved to change no output, and the hand-made mutants 1, 5, 16 and 3f
  are caught, on the RTL of commit `9a9865f` (`make -f tools/sim.mk
  mutants-tb`, verification plan, section Surviving mutants).
- The run `laps` (`make bench-long`, outside the sign-off list) fails, as it
  did on the RTL of release 1.5: its tracks lag by up to 2.5 codewords at
  `DS_LEN` 1, beyond the skew bound. The run `laps_aligned` sends the same
  data sets within the bound at `DS_LEN` 1 and 2 and passes (commit
  `7daca48`, run bench-laps-01), but never reads a stale word, so the lap
  bits of the slot compare have no run. The reference model (`model/rsd_model.py`) was not brought
  to the repaired rules, so the repair cases rest on the bench's own
  expectations.
- An absent track at `DS_LEN` above 256 does not look for the end of its
  data set, so if it also misses its start flag its rotation runs on into
  other tracks' positions until its next flagged start (specification,
  section Data sets and slots). A track whose base falls three data sets
  behind the head before the hand-over reaches it stays absent longer than
  its skipped slots.
- The skew between tracks must stay below `DS_LEN` − 1/2 codewords
  (interface, register `SKEW_LIMIT`): no decoder can tell a late track from
  one that begins the next data set.
- The global routes end with gcell edges over their adjusted capacity, with
  free tracks beside them: 3 edges in base, 9 in final and 1 in `compact`,
  each one track over, and none in fast. Detailed routing leaves no marker,
  and sign-off's routing and DRC checks pass.
- The capture flops of base and final lie up to 200.9 µm and 191.6 µm from
  their read pins, against the specification's 50 µm (design review U3;
  `make check-capture` on the DEFs of run record-repaired-02, which only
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
placement, the unit tests of the register file and of the bridge with their
failing cases, then signoff's design and bench checks on the final revision
(whose RTL `compact` shares) and on the fast revision. From a fresh clone
of commit `7daca48`, with an empty home folder and a cleared environment,
`.ci/run` passed in 17 minutes 14 seconds on a 15-core machine, with a
three-core bench run beside it (run ci-17;
signoff's `lock` check is not applicable there, as no locked limits lie
beside a fresh clone).
`make signoff` rebuilds and signs off every layout, and the integration
notes (section Make targets) list every target.

The sign-off is the machine's `signoff` command, configured in `signoff/`,
and only SIGNOFF PASS counts. The project also needs OpenROAD-flow-scripts
with the IHP SG13G2 platform and PDK, OpenROAD, Verilator, KLayout,
SymbiYosys and Python 3. `FLOW_HOME` names the flow scripts' folder and
`PDK_ROOT` the kit's; `.ci/run` takes `/opt/orfs/flow` and `/opt/pdk` when
they are unset and stops if either folder is missing. `tools/README.rst` names the synthesis, layout,
simulation and equivalence tools with their versions and steps.
