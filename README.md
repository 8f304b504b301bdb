# Ondes-RSD

Ondes-RSD is the read-path Reed-Solomon decoder of a 32-track tape drive
controller. It collects the symbols of every track in a codeword buffer of 16
two-port SRAM banks, decodes each RS(64,54) codeword for errors and erasures
with one shared solver, and streams the 54 corrected data symbols out as
64-bit words with a row tag and status. It is one flat block in IHP SG13G2
at 133 MHz, with an AHB-Lite register port on a 100 MHz fabric clock. Two
revisions share one outline and pin placement: `base`, for early builds, and
`final`, which adds erasure ranking as a patch to one module. In release 1.1
the final revision carries a late fix of slot control, brought into its
signed-off layout by a functional ECO. Release 1.2 adds `fast`, that final
revision closed at 150 MHz in the same outline and pins. Release 1.3 makes
the chip's tapeout database, `final_spare`, which is final 1.1 with spare and
decoupling cells, and `final_metal`, a metal-only fix of it that adds a
revision register.

<img src="doc/layout.png" width="320" alt="routed final_spare layout, release 1.3">

The picture is the routed `final_spare` layout (run signoff-final_spare-02): two bank
columns of four facing pairs, the track lanes in the west strip, the solver,
bridge and registers in the north band, and the syndromes and output in the
east strip. TopMetal1 straps, the block's supply pins, run north and south.
Its spare clusters are marked in `runs/signoff-final_spare-01.png`, the
spares that the metal fix uses in `runs/signoff-final_metal-01-area.png`,
the cells of the functional ECO of release 1.1 in
`runs/signoff-final_eco-01.png`, and the fast revision's layout is in
`runs/signoff-fast-06.png`.

## Release 1.3

This is release 1.3. It adds two layouts of the final revision of release 1.1
in its outline, pins and pin order. `final_spare` is the tapeout database:
final 1.1's routed layout with 48 clusters of spare cells and 79,061
decoupling cells in its free rows, with its placement, clock tree and
function kept. `final_metal` is the first fix on it made in the metal layers
alone: a read-only register `REVISION` at 0x038 that gives the layout's
latency, its function and a metal revision number (0x0001_0328: 40 cycles,
ranking, the D8 fix, metal revision 1), mapped onto 16 of the spares. Every
other layout reads 0 there.

The figures below come from one `make signoff` from a clean checkout of
commit `bb4e551` (run handoff-08), which rebuilt the base and final revisions
from their sources, applied the functional ECO of release 1.1, built the
fast revision, then `final_spare` and `final_metal`, ran the whole sign-off
of all six layouts at the release bars (`signoff run --release`) in the modes
`func`, `shift` and `capture`, the project's own checks on each, and wrote
and checked the hand-off views of all six, in 121 minutes with its 8
threads held to 14 of the machine's 15 cores, and exited 0. All six layouts
gave SIGNOFF PASS (runs signoff-base-09, signoff-final-06,
signoff-final_eco-05, signoff-fast-07, signoff-final_spare-02 and
signoff-final_metal-02), each at the DEF of the runs before, and the views
of all six equal sign-off to 0.0 ps with identical pins. The whole
sign-offs of `final_spare` and `final_metal` with the record and the kit's
extra DRC rules passed before it (runs signoff-final_spare-01 and
signoff-final_metal-01). After the run, the own utilization check of the two
new layouts was tightened from the final revisions' 50% to the 48% that
release 1.3 asks, and passed on the same DEFs (46.56%). Release 1.2 is
commit `74df419`.

What changed from 1.2, and why:

- Final 1.1's layout had fill cells only, so any fix after the base layers
  needed every mask again, and the banks and the 68 mW of switching had no
  decoupling beside them. `final_spare` (specification, section Spare and
  decoupling cells) adds 48 clusters of 14 spare gates and flops with 4 tie
  cells each, 672 spares or 1.55% of the logic, on a 7 x 8 grid with the
  points on the banks dropped and two clusters in each bank channel that the
  grid misses; every placed cell lies within 225 µm of one. The mix follows
  the control logic's cells. Inputs are tied, outputs open, and the spare
  flops are held in reset with their clock tied low, out of every scan chain.
  Decoupling cells fill every gap of four sites or more (947,050 µm²), fill
  cells the rest. Utilization, which counts the spares, goes from 46.00% to
  46.56%.
- Software could not tell the layouts apart, although they differ in latency
  (40 cycles, 41 in the fast revision) and function. `final_metal`
  (specification, section Metal-only fix) adds `REVISION` as a patch on
  final 1.1's RTL (`eco/final_metal_revision.patch`), so the released
  revisions keep their RTL. A scripted stage maps it onto spares from a
  committed change list, which it checks whole before any change, and
  stops on a cell that is not a spare, a spare in use, a bad line and the
  other cases that the review found (`make metal-eco-test`, seven bad lists).
  Sign-off holds the base layers, pins and clock tree to `final_spare`'s and
  proves the netlist equal to the patched RTL synthesized again. The new
  paths keep +1.528 ns of setup and +0.399 ns of hold.
- The testbench is no longer locked, since the register is new function. Its
  register run reads `REVISION` in every revision and catches nine hand
  mutants of the register; none of its checks was removed or weakened.
  After the release run, commit `ccb9483` added reads of `REVISION` after a
  reset of one domain alone and at the end of every run, where it must agree
  with the latency that the run measured. At that commit the bench passes
  all twelve runs on the five RTLs, and sign-off's bench check passed in CI
  on base, final 1.1, fast and `final_metal`, with coverage and mutants on
  base. The whole `make signoff` was not run again at that commit.
- The plan was reviewed against the built layouts before they were signed
  off (design review, section Spare cells and metal-only fix): the ECO's list
  check was widened, one OR moved to a nearer cluster, and the plan's figures
  corrected.

Release 1.2 added the fast revision (specification, section Speed grade): the
final revision of release 1.1 closed at 6.667 ns with the syndrome update
registered (latency 41), its bank columns 86.4 µm further east, its capture
flops under their bank's read pins, and final 1.1's supply pins (runs
signoff-fast-05 and handoff-07).

## Targets and results

Base is the base revision and final 1.1 the final revision of release 1.1.
Fast is its 150 MHz speed grade. `final_spare` is final 1.1's tapeout
database, which goes to the chip, and `final_metal` the metal-only fix on it.
The final revision of release 1.0 is rebuilt and signed off as well (run
signoff-final-06).

| target | limit | base | final 1.1 | fast | `final_spare` | `final_metal` | source |
|---|---|---|---|---|---|---|---|
| run, from commit `bb4e551` | | signoff-base-09 | signoff-final_eco-05 | signoff-fast-07 | signoff-final_spare-02 | signoff-final_metal-02 | `make signoff` (run handoff-08) |
| core clock | 133 MHz; fast 150 MHz | 7.518 ns | 7.518 ns | 6.667 ns | 7.518 ns | 7.518 ns | SDC, sign-off |
| sustained rate | 16 cycles a codeword at most | 16.00 | 16.00 | 16.00 | 16.00 | 16.00 | bench `test=workload` |
| latency, last symbol to word 0 | 48 cycles at most, fixed | 40 on every codeword | 40 | 41 | 40 | 40, and `REVISION` reads 40 | bench, every run |
| setup slack, every mode and corner | 0 ns or more | +0.392 ns (func, slow) | +0.336 ns (func, slow) | +0.415 ns (func, slow) | +0.337 ns (func, slow) | +0.337 ns (func, slow) | sign-off slack |
| hold and removal slack, every mode and corner | 0 ns or more | +0.027 ns (capture, fast) | +0.062 ns (capture, fast) | +0.061 ns (capture, fast) | +0.062 ns (capture, fast) | +0.061 ns (capture, fast) | sign-off slack |
| crossing bound | one core period at most (7.5 ns limit) | 7.5 ns | 7.5 ns | 6.667 ns | 7.5 ns | 7.5 ns | sign-off sdc |
| `clk` latency and skew, slow corner | | 2.166 ns, 0.242 ns | 2.185 ns, 0.250 ns | 1.906 ns, 0.241 ns | 2.185 ns, 0.250 ns | 2.185 ns, 0.250 ns | sign-off clocks |
| port registers against the mean clock arrival | 0.5 ns | 0.114 ns | 0.127 ns | 0.150 ns | 0.127 ns | 0.127 ns | sign-off clocks |
| static IR drop | 3% per rail | 0.23% at 67.96 mW | 0.18% at 68.01 mW | 0.19% at 76.66 mW | 0.22% at 68.08 mW | 0.22% at 68.08 mW | sign-off ir, power |
| utilization (cells and spares over core less banks) | 44% base, 48% at most otherwise | 44.7% | 46.0% | 47.0% | 46.6% | 46.6% | `make check-utilization` |
| spare cells (clusters, spares and ties) | 1 to 2% of the logic | none | none | none | 48, 672 (1.55%) and 192 | 16 used, 656 left | spare and metal stages |
| decoupling cells | the free rows | none | none | none | 79,061, 947,050 µm² | same | spare stage |
| ranking logic | about 8% of the base logic | none | 1.98% | 1.98% | 1.98% | 2.03% | `make check-ranking` |
| outline, every layout | die at most 3,127,700 µm², 1.2 to 1.3 tall | 1,582.08 x 1,976.94 µm (1.250) | same, frozen | same, frozen | same, frozen | same, frozen | sign-off goals, frozen |
| logic cells | about 31,000 planned, 62,000 ceiling | 42,185 | 43,339 | 43,533 | 43,339 | 43,339 in the layout (42,918 synthesized again) | sign-off size |
| wire length | | 3.81 m | 3.95 m | 3.84 m | 3.96 m | 3.97 m | sign-off routing |
| global route overflow before detailed routing | none | 3 edges one track over | none (the final revision's route of 1.0) | none | none (final 1.1's route) | none (final 1.1's route) | flow's global route |
| coverage, lines and branches | 90% | 99.6% and 99.8% | 99.6% and 99.8% | 99.6% and 99.8% | 99.6% and 99.8% | 99.6% and 99.8% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | sign-off mutants |
| DRC and LVS | clean | clean | clean, and the kit's extra rules | clean, and the kit's extra rules | clean, and the kit's extra rules | clean, and the kit's extra rules | sign-off drc, lvs |

The block is flat, so flat timing across a hierarchy does not apply.

## Status

Closed:

- All six layouts, base, final 1.0, final 1.1, fast, `final_spare` and
  `final_metal`, pass the whole sign-off at the release bars in all three
  modes and the project's own checks (floorplan, scan shift, four-state,
  utilization, clock report, the ranking share for the final revisions, and
  the metal ECO's bad lists for `final_metal`) from one `make signoff` (run
  handoff-08). Base, final 1.0, final 1.1 and fast came out to the DEFs of run
  handoff-07. The whole sign-offs of `final_spare` and `final_metal` with the
  record and the kit's extra DRC rules pass too (runs signoff-final_spare-01
  and signoff-final_metal-01). `signoff/pending` is empty.
- `final_spare` passes the frozen check against final 1.1's DEF (ports,
  pins, pin order, outline, placement and clock tree, with the 96 spare
  flops excepted since the check counts an added flop as a change of the
  tree), and its netlist is proved equal to final 1.1's. `final_metal`
  passes it against `final_spare`'s DEF with the base layers kept (no cell
  added, removed, resized or moved, fill and decoupling cells included), and
  its netlist is proved equal to the patched RTL synthesized again.
- The fast revision closes at 6.667 ns (150 MHz), with ports, pins, pin order
  and outline unchanged from the final revision of release 1.1, checked by its
  frozen table, and supply pins identical to final 1.1's, checked by the
  hand-off's pin check. Its last global route before detailed routing ends
  with no overflow (run grt-fast-05).
- The final revision of release 1.1 passes the frozen check against the
  final revision's 1.0 layout (ports, pins, pin order, outline, placement and
  clock tree, with the 186 removed gates listed), and the final revision of
  1.0 against the base layout.
- The hand-off views of all six layouts (`make handoff-all`) read alone in
  a fresh timing session give the sign-off slack in all three modes at both
  corners, the delivered SDC gives the project SDC's slack at 14 sample
  ports, and the pins of all six are identical (`make handoff-check`, run
  handoff-08). Each corner's timing model is written in a session that loads
  that corner's libraries alone.
- Design-review findings D5 to D7 are fixed in every revision, D8 in the
  final revision of release 1.1 and the layouts built on it, each with the
  directed test that failed before the fix (run `slots` of the testbench).

Open, none of them a sign-off item:

- The fast revision has no spare cells, no decoupling cells and no revision
  register: it reads 0 at 0x038, like every layout but `final_metal`.
- A write to `REVISION` that also reached a counter or `ERASE_LIMIT` would
  not show in the bench (verification plan, section Revision register).
  Sign-off's mutant draw covers the register file like
  any unit but drew none of the register's own lines in `final_metal`; the
  nine hand mutants of the register are caught.
- In `final_spare` the static drop read on VDD rose from 0.171% to 0.219%,
  with its worst node moved to the west strip. The decoupling cells' leakage
  cannot account for it; their supply pins more than double the branches of
  the drop's grid model. We did not find which of the two moved the node
  (run signoff-final_spare-01).
- The base revision's last global route before detailed routing still ends
  with 3 gcell edges one track over their adjusted capacity, with free
  tracks beside them (run signoff-base-09); detailed routing leaves no
  marker, and the routing check passes. The base layout stays as released.
  The final revision's route has none, and final 1.1, `final_spare` and
  `final_metal` keep it. The fast revision's zero has no edge to spare: with
  its west strip 14.4 µm narrower one edge stayed over (run grt-fast-04).
- Design review D8 stays in the base revision and in the final revision of
  release 1.0: a data-set start sampled exactly one edge before the tracks
  hear of an idle flush is ended by the flush, and that track is erased for
  the whole data set (correctable, never silent).
- A track that starts its next data set before a flush, while slots that it
  has not written are still open, jumps past them, and its words there are
  judged by their lap alone (specification, section Release). Bank words
  never written since power-up can carry a matching lap. The testbench
  writes every slot once before it checks this; gate simulation from random
  states does not cover it. The fast revision and the release 1.3 layouts
  keep this.
- The capture flops of the base and final layouts, and so of `final_spare`
  and `final_metal`, lie up to 984 µm from their read pins, against the
  specification's 50 µm (design review U3). They meet timing at 7.518 ns and
  stay as signed off.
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
revision of release 1.1, on the fast revision and on `final_metal`. From a
fresh clone of commit `ccb9483`, with an empty home folder and nothing else
running on the machine's 15 cores, `.ci/run` passed in 3 minutes 54 seconds
(4 minutes 6 seconds at commit `c0db630`, 4 minutes 11 seconds at commit `934881f` on all 15 cores, before
`final_metal`'s checks were added, 8 minutes 0 seconds at commit `9ea4c7c` on
6 cores beside a `make signoff`, and 13 minutes 21 seconds at commit
`1c9c0c1`, with the base revision's checks ahead of the flow).

`make signoff` rebuilds the base revision to GDS and signs it off, applies
the ranking patch (`eco/`) to a copy of the RTL, rebuilds the final revision
in the same outline and signs it off against the base layout, applies the D8
patch on top and carries it into the final layout by the functional ECO
(`VARIANT=final_eco`), signs that off against the final layout, applies the
pipeline patch on top of that and builds the fast revision at 6.667 ns
(`VARIANT=fast`), signs it off against the final layout of release 1.1, adds
the spare and decoupling cells to final 1.1's routed database
(`VARIANT=final_spare`) and signs that off against it, applies the register
patch to final 1.1's RTL and maps it onto the spares by the metal ECO
(`VARIANT=final_metal`) and signs that off against `final_spare`, runs the
own checks on each, writes and checks the hand-off views of all six, and
fails if anything fails. Other targets: `make handoff
VARIANT=base|final|final_eco|fast|final_spare|final_metal`
writes one layout's views (GDS, LEF, Liberty and SPEF for the slow and fast
corners, netlist, SDC of each mode, pin order), `make eco-picture
VARIANT=final_eco RUN=name` draws the ECO's cells, `make bench` and
`make bench-final` run the testbench, `make metal-eco-test` the metal
ECO's seven bad change lists, `make metal-paths VARIANT=final_metal
SPEED_RUN=folder` the new register's paths in a sign-off run's layout, `make
spare-picture VARIANT=final_spare|final_metal RUN=name` the pictures with
the spares marked, `make bench-long` the run that is too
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
| `eco/` | the final revision's patches (ranking, and the D8 fix of release 1.1), the fast revision's pipeline patch, the revision register's patch, the functional ECO's register list and the metal ECO's change list |
| `signoff/` | sign-off configuration of each revision, locked limits and open items |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | table of runs, a record of each run that decided something, sign-off figures |
