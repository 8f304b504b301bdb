# Ondes-RSD

Ondes-RSD is the read-path Reed-Solomon decoder of a 32-track tape drive
controller. It collects the symbols of every track in a codeword buffer of 16
two-port SRAM banks, decodes each RS(64,54) codeword for errors and erasures
with one shared solver, and streams the 54 corrected data symbols out as
64-bit words with a row tag and status. It is one flat block in IHP SG13G2
at 133 MHz, with an AHB-Lite register port on a 100 MHz fabric clock. Two
revisions share one outline and pin placement: `base`, for early builds, and
`final`, which adds erasure ranking as a patch to one module. The final
revision goes to the chip. In release 1.1 it carries a late fix of slot
control, brought into its signed-off layout by a functional ECO.

<img src="doc/layout.png" width="320" alt="routed final revision, release 1.1">

The picture is the routed final revision of release 1.1 (run
signoff-final_eco-01): two bank columns of four facing pairs, the track lanes
in the west strip, the solver, bridge and registers in the north band, and the
syndromes and output in the east strip. TopMetal1 straps, the block's supply
pins, run north and south. The cells of the ECO are marked in
`runs/signoff-final_eco-01.png`.

## Release 1.1

This is release 1.1. One `make signoff` from a clean checkout of commit
`a440772` rebuilt the base and final revisions from their sources as at
release 1.0, applied the functional ECO to the final revision's routed
layout, ran the whole sign-off of all three layouts at the release bars
(`signoff run --release`) in the modes `func`, `shift` and `capture`, the
project's own checks on each, and wrote and checked the hand-off views of
all three, in 82 minutes. Each gave SIGNOFF PASS (runs
signoff-base-05, signoff-final-02, signoff-final_eco-01 and handoff-03). The
figures below come from those runs. Later commits change documents, run
records, the tools' notes and the CI target only. Release 1.0 is commit
`50c1c56`; its layouts are those that this command rebuilds before the
changes below.

What changed from 1.0, and why:

- The final revision that goes to the chip carries the fix of design review
  D8 (a data-set start one edge before the tracks hear of an idle flush was
  ended by it, and the track was erased for its data set). The fix is a
  patch of slot control and the track front end on top of the ranking patch
  (specification, section Release). It entered the final revision's routed
  1.0 layout as a functional ECO (`make patch VARIANT=final_eco`, then the
  ECO stage, both within `make signoff`): 509 gates of the 19 changed registers' cones from the
  resynthesized netlist, placed with every other cell locked, 186 gates of
  the old cones removed, only the nets whose pins changed routed again, then
  the existing ECO stage confined to the patch. The sign-off proves the
  patched layout equal to the resynthesized netlist and to the RTL, and its
  frozen check finds the placement, clock tree, pins and outline of the 1.0
  layout unchanged.
- Scan capture is timed: the locked limits gained the mode `capture`, and
  `constraints/ondes_rsd_capture.sdc` follows the tester's conditions
  (specification, section Clocks, resets and test). In the base revision the
  removal of the port reset at the core reset synchronizer missed in capture
  by 0.056 ns at the fast corner. The ECO stage now checks capture after its
  timing repair and put one delay cell in front of each of the two flops, so
  the base layout differs from 1.0 by those two cells. The final revision's
  1.0 layout met capture as it was and is unchanged (DEF sha256 0a6ea659).
- The base revision keeps the D8 behaviour, since it does not go to the chip
  and its testbench expectation stays its own.
- The delivered SDC of the hand-off views is written by the timer itself,
  which gives the project SDC's slack exactly where the earlier writer was
  1.45 ns off in capture.

## Targets and results

Base is the base revision of release 1.1, final 1.0 the final revision's
layout of release 1.0, and final 1.1 the same layout with the ECO.

| target | limit | base | final 1.0 | final 1.1 | source |
|---|---|---|---|---|---|
| run, from commit `a440772` | | signoff-base-05 | signoff-final-02 | signoff-final_eco-01 | `make signoff` |
| sustained rate | 16 cycles a codeword at most | 16.00 | 16.00 | 16.00 | bench `test=workload` |
| latency, last symbol to word 0 | 48 cycles at most, fixed | 40 on every codeword | 40 | 40 | bench, every run |
| setup slack, every mode and corner | 0 ns or more | +0.392 ns (func, slow) | +0.336 ns (func, slow) | +0.336 ns (func, slow) | sign-off slack |
| hold and removal slack, every mode and corner | 0 ns or more | +0.027 ns (capture removal, fast) | +0.062 ns (capture removal, fast) | +0.062 ns (capture removal, fast) | sign-off slack |
| hold slack in func | 0 ns or more | +0.101 ns (fast) | +0.119 ns (fast) | +0.119 ns (fast) | sign-off slack |
| port registers against the mean clock arrival | 0.5 ns | 0.114 ns | 0.114 ns | 0.127 ns | sign-off clocks |
| static IR drop | 3% per rail | 0.23% at 67.96 mW | 0.18% at 67.90 mW | 0.18% at 68.01 mW | sign-off ir, power |
| utilization (cells over core less banks) | 44% base, about 48% final | 44.7% | 45.9% | 46.0% | `make check-utilization` |
| ranking logic | about 8% of the base logic | none | 1.95% | 1.98% | `make check-ranking` |
| outline, every layout | die at most 3,127,700 µm², 1.2 to 1.3 tall | 1,582.08 x 1,976.94 µm (1.250) | same, frozen | same, frozen | sign-off goals, frozen |
| logic cells | about 31,000 planned, 62,000 ceiling | 42,185 | 43,110 | 43,339 | sign-off size |
| ECO against final 1.0 | placement and clock tree kept | | | 488 cells added, 186 removed, 0 resized, 0 moved, 1,374 nets rerouted | sign-off frozen |
| coverage, lines and branches | 90% | 99.6% and 99.8% | 99.6% and 99.8% | 99.6% and 99.8% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | sign-off mutants |
| scan shift, 8 chains | every bit through | 7 x 1,059 to 1,060 and 93 flops, 0 wrong | 7 x 1,080 to 1,081 and 93 flops, 0 wrong | same as final 1.0 | `make check-scan` |
| control outputs known after reset | no X | none | none | none | `make check-fourstate` |
| DRC and LVS | clean | clean | clean | clean | sign-off drc, lvs |

The block is flat, so flat timing across a hierarchy does not apply.

## Status

Closed:

- All three layouts pass the whole sign-off at the release bars in all three
  modes and the project's own checks (scan shift, four-state, utilization,
  clock report, and the ranking share for the final revision) from one
  `make signoff`. `signoff/pending` is empty.
- The final revision of release 1.1 passes the frozen check against the
  final revision's 1.0 layout (ports, pins, pin order, outline, placement and
  clock tree, with the 186 removed gates listed). The final revision of 1.0
  passes its frozen check against the base layout.
- The hand-off views of all three layouts (`make handoff-all`) read alone in
  a fresh timing session give the sign-off slack in all three modes at both
  corners, the delivered SDC gives the project SDC's slack at 14 sample
  ports, and the pins of all three are identical (`make handoff-check`, run
  handoff-03).
- Design-review findings D5 to D7 are fixed in every revision, D8 in the
  final revision of release 1.1, each with the directed test that failed
  before the fix (run `slots` of the testbench).

Open, none of them a sign-off item:

- Design review D8 stays in the base revision and in the final revision of
  release 1.0: a data-set start sampled exactly one edge before the tracks
  hear of an idle flush is ended by the flush, and that track is erased for
  the whole data set (correctable, never silent).
- A track that starts its next data set before a flush, while slots that it
  has not written are still open, jumps past them, and its words there are
  judged by their lap alone (specification, section Release). Bank words
  never written since power-up can carry a matching lap. The testbench
  writes every slot once before it checks this; gate simulation from random
  states does not cover it.
- The last global route before detailed routing of the 1.0 layouts ends with
  a few gcell edges one track over their adjusted capacity, with free tracks
  beside them: 4 in the base revision and 1 in the final (runs
  signoff-base-04 and signoff-final-01), beside the TopMetal1 strap pairs'
  rail stacks and in the west strip. Detailed routing leaves no marker, and
  the routing check passes.
- At `ERASE_LIMIT` 8, 1.8% of ranked codewords with two wrong symbols left
  unerased decode to another codeword within the bound, which no decoder can
  flag (specification, section Final revision).

## Building and testing

The test command is

    make ci

It runs signoff's lock, design, bench, mutant and coverage checks on the base
revision, then its design and bench checks on the final revision of release
1.1 beside the flow through global placement with its checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies), the equivalence of the placed netlist against the RTL, signoff's
early run on the placed design, and the floorplan check with its failing
case. From a fresh clone of commit 3e29765, with an empty home folder, it
passed in 9 minutes 25 seconds on this machine's 15 cores.

`make signoff` rebuilds the base revision to GDS and signs it off, applies
the ranking patch (`eco/`) to a copy of the RTL, rebuilds the final revision
in the same outline and signs it off against the base layout, applies the D8
patch on top and carries it into the final layout by the functional ECO
(`VARIANT=final_eco`), signs that off against the final layout, runs the own
checks on each, writes and checks the hand-off views of all three, and fails
if anything fails. Other targets: `make handoff VARIANT=base|final|final_eco`
writes one layout's views (GDS, LEF, Liberty and SPEF for the slow and fast
corners, netlist, SDC of each mode, pin order), `make eco-picture
VARIANT=final_eco RUN=name` draws the ECO's cells, `make bench` and
`make bench-final` run the testbench, `make bench-long` the run that is too
long for the sign-off list, `make checks` the own checks, `make checks-test`
shows each own check failing on its bad input, and `make mutants-tb` the
runs and proofs for the mutants that the sign-off's draw leaves.

The project needs the `signoff` command (the sign-off, configured in
`signoff/`; only SIGNOFF PASS counts), OpenROAD-flow-scripts with the IHP
SG13G2 platform and PDK, OpenROAD, Verilator, KLayout, SymbiYosys and
Python 3, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions and steps.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/`, `tests/` | testbench, reference model, unit tests, proofs and test inputs |
| `constraints/` | SDC for modes `func`, `shift` and `capture` |
| `flow/` | floorplan, pins, banks, grid, scan, clock tree, routing, ECO and hand-off scripts |
| `tools/` | everything that names a tool |
| `scripts/` | the project's own checks |
| `eco/` | the final revision's patches (ranking, and the D8 fix of release 1.1) and the ECO's register list |
| `signoff/` | sign-off configuration of each revision, locked limits and open items |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | table of runs, a record of each run that decided something, sign-off figures |
