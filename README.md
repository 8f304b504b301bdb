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
control, brought into its signed-off layout by a functional ECO. Release 1.2
adds `fast`, the final revision closed at 150 MHz in the same outline and
pins.

<img src="doc/layout.png" width="320" alt="routed final revision, release 1.1">

The picture is the routed final revision of release 1.1 (run
signoff-final_eco-01): two bank columns of four facing pairs, the track lanes
in the west strip, the solver, bridge and registers in the north band, and the
syndromes and output in the east strip. TopMetal1 straps, the block's supply
pins, run north and south. The cells of the ECO are marked in
`runs/signoff-final_eco-01.png`, and the fast revision's layout is in
`runs/signoff-fast-06.png` (run signoff-fast-06).

## Release 1.2

This is release 1.2. It adds the fast revision, a 150 MHz speed grade of the
final revision of release 1.1, in the same outline, pins and pin order, so
that the chip can take either one in the same place. The figures below come
from one `make signoff` from a clean checkout of commit `12c0f84` (run
handoff-07), which rebuilt the base and final revisions from their sources,
applied the functional ECO of release 1.1 to the final revision's layout,
built the fast revision, ran the whole sign-off of all four layouts at the
release bars (`signoff run --release`) in the modes `func`, `shift` and
`capture`, the project's own checks on each, and wrote and checked the
hand-off views of all four, in 82 minutes with its 8 threads held to 14 of
the machine's 15 cores, and exited 0. All four layouts gave SIGNOFF PASS
(runs signoff-base-08, signoff-final-05, signoff-final_eco-04 and
signoff-fast-06). Base, final 1.0 and final 1.1 came out to their released
DEFs, and the fast revision to the DEF whose whole sign-off with the
record and the kit's extra DRC rules passed in run signoff-fast-05.
Release 1.1 is commit `3b26606`; the base, final and final 1.1 layouts of
this release are its layouts, rebuilt to the same DEFs.

What changed from 1.1, and why:

- The fast revision (specification, section Speed grade) closes `clk` at
  6.667 ns at the slow corner. Timed at that clock, the 1.1 layout missed
  setup on 89 endpoints by up to 0.515 ns (run grade-final_eco-01), mostly
  weak drivers on long wires sized for 7.518 ns, and the syndrome update,
  the one cone whose logic binds. The fast revision's RTL registers that
  cone's two 8-lane half sums (a patch in `eco/`, 163 flops), which takes
  the latency from 40 to 41 cycles, fixed, with the rate unchanged at one
  codeword per 16 cycles (about 506 MB/s of user data). The plan was worked
  through before the RTL changed (design review, section Speed grade).
- Its layout fixes each bank's capture flops under their read pins, within
  19 µm, as the specification's floorplan asks; in the released layouts the
  placer had pulled them up to 984 µm away. The bank reads now keep 1.13 to
  1.41 ns at 6.667 ns.
- Its two bank columns stand 86.4 µm further east than in the other
  revisions, which widens the west strip, where every track input runs north
  or south from its pin to its lane, from 263.6 to 350 µm. With two
  blockages at the north-west corner of the top bank of column A and a last
  global route without the critical nets' reserve, its last global route
  ends with no overflow (4 edges one track over in the first release 1.2
  builds; runs grt-fast-03 to grt-fast-05).
- After the grid, its TopMetal1 straps, the supply pins, take the ends of
  final 1.1's straps (`flow/supply_pins.tcl`). The grid ends a strap by what
  lies under it, and with the banks moved two VSS straps ended 0.41 µm off
  final 1.1's, which the hand-off's pin check caught (run handoff-05).
- After the timing ECO, a setup repair timed in the functional mode as
  sign-off times it repairs any end with less than 0.45 ns on the flow's
  extraction (none in this layout; the ECO itself times with the test
  controls free). Sign-off reads +0.415 ns of setup at the slow corner.
- Every SDC takes the core period from `CLK_PERIOD_NS` and bounds the
  crossings by 7.5 ns or one core period, whichever is less, so the fast
  revision's crossings are bounded by 6.667 ns. The released revisions' SDC
  read as before.
- The kit's extra DRC rules were run on the final revision's 1.1 layout and
  on the fast layout (no marker on either). The four-state bench target is
  named for its function (`bench-fourstate`).

## Targets and results

Base is the base revision and final 1.1 the final revision of release 1.1,
which goes to the chip. Fast is its 150 MHz speed grade. The final revision
of release 1.0 is rebuilt and signed off as well (run signoff-final-05).

| target | limit | base | final 1.1 | fast | source |
|---|---|---|---|---|---|
| run, from commit `12c0f84` | | signoff-base-08 | signoff-final_eco-04 | signoff-fast-06 | `make signoff` (run handoff-07) |
| core clock | 133 MHz; fast 150 MHz | 7.518 ns | 7.518 ns | 6.667 ns | SDC, sign-off |
| sustained rate | 16 cycles a codeword at most | 16.00 | 16.00 | 16.00 | bench `test=workload` |
| latency, last symbol to word 0 | 48 cycles at most, fixed | 40 on every codeword | 40 | 41 | bench, every run |
| setup slack, every mode and corner | 0 ns or more | +0.392 ns (func, slow) | +0.336 ns (func, slow) | +0.415 ns (func, slow) | sign-off slack |
| hold and removal slack, every mode and corner | 0 ns or more | +0.027 ns (capture, fast) | +0.062 ns (capture, fast) | +0.061 ns (capture, fast) | sign-off slack |
| crossing bound | one core period at most (7.5 ns limit) | 7.5 ns | 7.5 ns | 6.667 ns | sign-off sdc |
| `clk` latency and skew, slow corner | | 2.166 ns, 0.242 ns | 2.185 ns, 0.250 ns | 1.906 ns, 0.241 ns | sign-off clocks |
| port registers against the mean clock arrival | 0.5 ns | 0.114 ns | 0.127 ns | 0.150 ns | sign-off clocks |
| static IR drop | 3% per rail | 0.23% at 67.96 mW | 0.18% at 68.01 mW | 0.19% at 76.66 mW | sign-off ir, power |
| utilization (cells over core less banks) | 44% base, 48% at most otherwise | 44.7% | 46.0% | 47.0% | `make check-utilization` |
| ranking logic | about 8% of the base logic | none | 1.98% | 1.98% | `make check-ranking` |
| outline, every layout | die at most 3,127,700 µm², 1.2 to 1.3 tall | 1,582.08 x 1,976.94 µm (1.250) | same, frozen | same, frozen | sign-off goals, frozen |
| logic cells | about 31,000 planned, 62,000 ceiling | 42,185 | 43,339 | 43,533 | sign-off size |
| wire length | | 3.81 m | 3.95 m | 3.84 m | sign-off routing |
| global route overflow before detailed routing | none | 3 edges one track over | none (the final revision's route of 1.0) | none | flow's global route |
| coverage, lines and branches | 90% | 99.6% and 99.8% | 99.6% and 99.8% | 99.6% and 99.8% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | sign-off mutants |
| DRC and LVS | clean | clean | clean, and the kit's extra rules | clean, and the kit's extra rules | sign-off drc, lvs |

The block is flat, so flat timing across a hierarchy does not apply.

## Status

Closed:

- All four layouts, base, final 1.0, final 1.1 and fast, pass the whole
  sign-off at the release bars in all three modes and the project's own
  checks (floorplan, scan shift, four-state, utilization, clock report, and
  the ranking share for the final and fast revisions) from one `make
  signoff` (run handoff-07). The fast revision's whole sign-off with the
  record and the kit's extra DRC rules passes too (run signoff-fast-05).
  `signoff/pending` is empty.
- The fast revision closes at 6.667 ns (150 MHz), with ports, pins, pin order
  and outline unchanged from the final revision of release 1.1, checked by its
  frozen table, and supply pins identical to final 1.1's, checked by the
  hand-off's pin check. Its last global route before detailed routing ends
  with no overflow (run grt-fast-05). Its testbench is the locked one,
  unchanged, with `+revision=final_eco`.
- The final revision of release 1.1 passes the frozen check against the
  final revision's 1.0 layout (ports, pins, pin order, outline, placement and
  clock tree, with the 186 removed gates listed), and the final revision of
  1.0 against the base layout.
- The hand-off views of all four layouts (`make handoff-all`) read alone in
  a fresh timing session give the sign-off slack in all three modes at both
  corners, the delivered SDC gives the project SDC's slack at 14 sample
  ports, and the pins of all four are identical (`make handoff-check`, run
  handoff-07). Each corner's timing model is written in a session that loads
  that corner's libraries alone.
- Design-review findings D5 to D7 are fixed in every revision, D8 in the
  final revision of release 1.1 and the fast revision, each with the
  directed test that failed before the fix (run `slots` of the testbench).

Open, none of them a sign-off item:

- The base revision's last global route before detailed routing still ends
  with 3 gcell edges one track over their adjusted capacity, with free
  tracks beside them (run signoff-base-08); detailed routing leaves no
  marker, and the routing check passes. The base layout stays as released.
  The final revision's route has none, and the final revision of release 1.1
  keeps that route (runs signoff-final-05 and signoff-final_eco-04). Earlier records gave 4 and 1 for
  the 1.0 layouts, which were the router's routes before its last one. The
  fast revision's zero has no edge to spare: with its west strip 14.4 µm
  narrower one edge stayed over (run grt-fast-04).
- Design review D8 stays in the base revision and in the final revision of
  release 1.0: a data-set start sampled exactly one edge before the tracks
  hear of an idle flush is ended by the flush, and that track is erased for
  the whole data set (correctable, never silent).
- A track that starts its next data set before a flush, while slots that it
  has not written are still open, jumps past them, and its words there are
  judged by their lap alone (specification, section Release). Bank words
  never written since power-up can carry a matching lap. The testbench
  writes every slot once before it checks this; gate simulation from random
  states does not cover it. The fast revision keeps this.
- The capture flops of the base and final layouts lie up to 984 µm from their
  read pins, against the specification's 50 µm (design review U3). They meet
  timing at 7.518 ns and stay as signed off.
- At `ERASE_LIMIT` 8, 1.8% of ranked codewords with two wrong symbols left
  unerased decode to another codeword within the bound, which no decoder can
  flag (specification, section Final revision).

## Building and testing

The test command is

    make ci

It runs signoff's lock, design, bench, mutant and coverage checks on the base
revision beside the flow through global placement with its checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), the equivalence of the placed netlist against the
RTL, signoff's early run on the placed design, and the floorplan check with
its failing case, then signoff's design and bench checks on the final
revision of release 1.1 and on the fast revision. From a fresh clone of
commit `934881f`, with an empty home folder, on all 15 cores of a new
machine of the same kind with nothing else running, `.ci/run` passed in 4
minutes 11 seconds (8 minutes 0 seconds at commit `9ea4c7c` on 6 cores
beside a `make signoff`, 7 minutes 4 seconds at commit `9f81ee5` on all 15
cores of the machine before, and 13 minutes 21 seconds at commit `1c9c0c1`,
with the base revision's checks ahead of the flow).

`make signoff` rebuilds the base revision to GDS and signs it off, applies
the ranking patch (`eco/`) to a copy of the RTL, rebuilds the final revision
in the same outline and signs it off against the base layout, applies the D8
patch on top and carries it into the final layout by the functional ECO
(`VARIANT=final_eco`), signs that off against the final layout, applies the
pipeline patch on top of that and builds the fast revision at 6.667 ns
(`VARIANT=fast`), signs it off against the final layout of release 1.1, runs
the own checks on each, writes and checks the hand-off views of all four,
and fails if anything fails. Other targets: `make handoff
VARIANT=base|final|final_eco|fast`
writes one layout's views (GDS, LEF, Liberty and SPEF for the slow and fast
corners, netlist, SDC of each mode, pin order), `make eco-picture
VARIANT=final_eco RUN=name` draws the ECO's cells, `make bench` and
`make bench-final` run the testbench, `make bench-long` the run that is too
long for the sign-off list, `make speed-report SPEED_RUN=folder` the timing
of a sign-off run's layout by unit with the bank read paths, `make fast-rtl`
then `make grt VARIANT=fast RTL_DIR=build/fast/rtl PORT_BUFFERS_AT_PINS=1`
the port-buffer experiment of run grt-fast-03 (off in every released
layout), `make supply-pins VARIANT=final_eco`
writes the list of final 1.1's supply pins that the fast revision's grid
step reads, `make checks`
the own checks, `make checks-test`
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
| `constraints/` | SDC for modes `func`, `shift` and `capture`, and the core period of the speed grade |
| `flow/` | floorplan, pins, banks, grid, scan, clock tree, routing, ECO and hand-off scripts |
| `tools/` | everything that names a tool |
| `scripts/` | the project's own checks |
| `eco/` | the final revision's patches (ranking, and the D8 fix of release 1.1), the fast revision's pipeline patch, and the ECO's register list |
| `signoff/` | sign-off configuration of each revision, locked limits and open items |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | table of runs, a record of each run that decided something, sign-off figures |
