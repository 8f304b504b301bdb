# Ondes-RSD

Ondes-RSD is the read-path Reed-Solomon decoder of a 32-track tape drive
controller. It collects the symbols of every track in a codeword buffer of 16
two-port SRAM banks, decodes each RS(64,54) codeword for errors and erasures
with one shared solver, and streams the 54 corrected data symbols out as
64-bit words with a row tag and status. It is one flat block in IHP SG13G2
at 133 MHz, with an AHB-Lite register port on a 100 MHz fabric clock. Two
revisions share one outline and pin placement: `base`, for early builds, and
`final`, which adds erasure ranking as a patch to one module.

<img src="doc/layout.png" width="320" alt="routed base revision">

The picture is the routed base revision (run signoff-base-04): two bank
columns of four facing pairs, the track lanes in the west strip, the solver,
bridge and registers in the north band, and the syndromes and output in the
east strip. TopMetal1 straps, the block's supply pins, run north and south.
The final revision's layout is in `runs/signoff-final-01.png`.

## Release 1.0

This is release 1.0, and both revisions are signed off. One `make signoff`
from a clean checkout of commit `50c1c56` rebuilt both from their sources to
GDS in 54 minutes and gave SIGNOFF PASS at the release bars
(`signoff run --release`) for each, with every own check passing and the
hand-off views of both revisions checked (runs signoff-base-04,
signoff-final-01 and handoff-02). The figures below come from those runs of
commit `50c1c56`, which carries the tag `v1.0`. Later commits change only
documents and run records.

## Targets and results

| target | limit | base | final | source |
|---|---|---|---|---|
| sustained rate | 16 cycles a codeword at most | 16.00 | 16.00 | bench `test=workload` |
| latency, last symbol to word 0 | 48 cycles at most, fixed | 40 on every codeword | 40 | bench, every run |
| setup slack, every mode and corner | 0 ns or more | +0.392 ns (func, slow) | +0.336 ns (func, slow) | sign-off slack |
| hold slack, every mode and corner | 0 ns or more | +0.101 ns (fast) | +0.119 ns (fast) | sign-off slack |
| port registers against the mean clock arrival | 0.5 ns | 0.080 ns | 0.113 ns | sign-off clocks |
| static IR drop | 3% per rail | 0.23% at 67.96 mW | 0.18% at 67.90 mW | sign-off ir, power |
| utilization (cells over core less banks) | 44% base, about 48% final | 44.7% | 45.9% | `make check-utilization` |
| ranking logic | about 8% of the base logic | none | 1.95% (883 cells by unit) | `make check-ranking` |
| outline, both revisions | die at most 3,127,700 µm², 1.2 to 1.3 tall | 1,582.08 x 1,976.94 µm (1.250) | same, frozen | sign-off goals, frozen |
| logic cells | about 31,000 planned, 62,000 ceiling | 42,185 | 43,110 | sign-off size |
| coverage, lines and branches | 90% | 99.6% and 99.8% | 99.6% and 99.8% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 30 of 30, 18 of 20 | sign-off mutants |
| scan shift, 8 chains | every bit through | 7 x 1,059 to 1,060 and 93 flops, 0 wrong | 7 x 1,080 to 1,081 and 93 flops, 0 wrong | `make check-scan` |
| control outputs known after reset | no X | none | none | `make check-fourstate` |
| DRC and LVS | clean | clean | clean | sign-off drc, lvs |

The block is flat, so flat timing across a hierarchy does not apply.

## Status

Closed:

- Both revisions pass the whole sign-off at the release bars and the
  project's own checks (scan shift, four-state, utilization, clock report,
  and the ranking share for the final revision) from one `make signoff`.
- The final revision passes the frozen check against the base revision's
  routed layout: ports, pin shapes, pin order and outline are unchanged.
- The hand-off views of both revisions (`make handoff-all`) read alone in a
  fresh timing session give the sign-off slack, and both revisions' pins are
  identical (`make handoff-check`, run handoff-02).
- The kit's extra DRC rules, which a release of this size leaves out, pass
  on both layouts, run on their own (recorded in runs signoff-base-04 and
  signoff-final-01).
- Design-review findings D5 to D7 in the slot rules are fixed, each with the
  directed test that failed before the fix (run `slots` of the testbench).

Open, none of them a sign-off item:

- The last global route before detailed routing ends with a few gcell edges
  one track over their adjusted capacity, with free tracks beside them: 4 in
  the base revision and 1 in the final (runs signoff-base-04 and
  signoff-final-01). In the base revision they lie in the east strip beside
  the TopMetal1 strap pair at x 1,350 µm, and at the corner above the top bank
  of column A. The strap pairs' rail stacks take 4 to 5 of the 23 tracks of a
  grid cell, and the final revision's edge lies in the west strip, whose width
  against the 32 lanes the frozen outline fixes. Cutting the rows under one
  pair (run grt-base-10) moved the overflow without removing it and was not
  kept. Detailed routing of both revisions leaves no marker, and the routing
  check passes.
- Design review D8: a data-set start sampled exactly one edge before the
  tracks hear of an idle flush is ended by the flush, and that track is
  erased for the whole data set (correctable, never silent).
- Capture with `test_mode` at 1 is timed by neither sign-off mode.
- At `ERASE_LIMIT` 8, 1.8% of ranked codewords with two wrong symbols left
  unerased decode to another codeword within the bound, which no decoder can
  flag (specification, section Final revision).

## Building and testing

The test command is

    make ci

It runs signoff's lock, design, bench, mutant and coverage checks, the flow
through global placement with its checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), the
equivalence of the placed netlist against the RTL, signoff's early run on the
placed design, and the floorplan check with its failing case. From a fresh
clone of commit 9965c42 it passed in 8 minutes 35 seconds on this machine's
15 cores.

`make signoff` rebuilds the base revision to GDS and signs it off, then
applies the final patch (`eco/`) to a copy of the RTL, rebuilds the final
revision in the same outline and signs it off against the base layout, runs
the own checks on each, writes and checks the hand-off views of both, and
fails if anything fails. Other targets: `make handoff VARIANT=base|final`
writes one revision's views (GDS, LEF, Liberty and SPEF for the slow and fast
corners, netlist, SDC of both modes with plain port budgets, pin order),
`make bench` and `make bench-final` run the testbench, `make bench-long` the
run that is too long for the sign-off list, `make checks` the own checks, and
`make checks-test` shows each own check failing on its bad input.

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
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | floorplan, pins, banks, grid, scan, clock tree, routing, ECO and hand-off scripts |
| `tools/` | everything that names a tool |
| `scripts/` | the project's own checks |
| `eco/` | the final revision's patch |
| `signoff/` | sign-off configuration of each revision, locked limits and open items |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | table of runs, a record of each run that decided something, sign-off figures |
