# Ondes-RSD

Ondes-RSD is the read-path Reed-Solomon decoder of a 32-track tape drive
controller. It collects the symbols of every track in a codeword buffer of 16
two-port SRAM banks, decodes each RS(64,54) codeword for errors and erasures
with one shared solver, and streams the 54 corrected data symbols out as
64-bit words with a row tag and status. It is one flat block in IHP SG13G2
at 133 MHz, with an AHB-Lite register port on a 100 MHz fabric clock. Two
revisions share one outline and pin placement: `base`, and `final`, which
adds erasure ranking as a patch to one module.

<img src="doc/layout.png" width="320" alt="routed base revision">

The picture is the routed base revision (run signoff-base-03): two bank
columns of four facing pairs, the track lanes in the west strip, the solver,
bridge and registers in the north band, and the syndromes and output in the
east strip. TopMetal1 straps, the block's supply pins, run north and south.

## Targets and results

Figures come from run signoff-base-03 on the flow inputs of commit `e07b9a3`
and the RTL of commit `2a215f8`, recorded in commit `77bfc89`, and from the
testbench on the same RTL.

| target | limit | measured | source |
|---|---|---|---|
| sustained rate | 16 cycles a codeword at most | 16.00 | bench `test=workload` |
| latency, last symbol to word 0 | 48 cycles at most, fixed | 40 on every codeword | bench, every run |
| backlog recovery after a stalled track | 2,256 cycles (specification) | 2,275 | bench `test=stall` |
| setup slack, every mode and corner | 0 ns or more | +0.463 ns (func, slow corner); shift +5.869 ns | signoff-base-03 |
| hold slack, every mode and corner | 0 ns or more | +0.114 ns (fast corner) | signoff-base-03 |
| static IR drop | 3% per rail | 0.20% worst rail at 66.2 mW, fed over the TopMetal1 pins | signoff-base-03 |
| utilization (standard cells over core less banks) | 44% | 43.6% | `make check-utilization`, signoff-base-03 |
| outline | 1.25 times as tall as wide | core 1,561.92 x 1,954.26 µm (1.251) | specification, section Floorplan |
| logic cells | about 31,000 planned, 62,000 ceiling | 40,677 at `CHIEN_W` 6 | signoff size |
| coverage, lines and branches | 90% | 99.6% and 99.7% | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | signoff mutants |
| scan shift, 8 chains | every bit through | 7 x 1,034 and 93 flops, 0 wrong | `make check-scan` |
| control outputs known after reset | no X | none | `make check-fourstate` |
| bank clock against capture flops | not later | 0.47 to 0.70 ns earlier (slow) | `make check-clocks` |
| DRC and LVS | clean | clean, clean | signoff-base-03 |

Flat timing across a hierarchy does not apply: the block is flat.

## Status

The base revision is signed off: the whole sign-off run signoff-base-03 gave
SIGNOFF PASS (29 checks, DRC and LVS included), and the project's own checks
pass on the same database. The specification, interface, reference model and
testbench (ten runs, passing on both revisions), the whole RTL, constraints for
both modes, synthesis, floorplan, scan, clock trees, routing, GDS and the
hand-off views are in place. The final revision is not signed off.

RTL freeze: the RTL is frozen at commit `2a215f8`. A later RTL change needs a
reason from a report, a review finding or a failing test, given in its commit.

Open:

- The final revision is routed in the fixed outline (route-final-01: setup
  +0.196 ns, hold +0.116 ns, utilization 44.7%, no router marker, with the
  placement, slack, electrical, clock and routing checks passing). Its whole
  sign-off, with a [frozen] table against the base layout, is not done.
- Two corner cases of the slot rules are known and not fixed (design review
  D5 and D6). `signoff/pending` lists them.
- The last global route before detailed routing ends with two gcell edges
  one track over their adjusted capacity (both with free tracks). Detailed
  routing leaves no marker, but the flow's rule of no overflow before detailed
  routing is not met.
- At `ERASE_LIMIT` 8, 2.1% of ranked codewords with two wrong symbols left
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
clone it took 7 minutes 11 seconds on this machine's 15 cores.

Other targets: `make signoff` rebuilds the base revision to GDS and runs the
whole sign-off and the project's own checks (`VARIANT=final` selects the final
revision), `make handoff` writes the hand-off views (GDS, LEF, Liberty for each
corner, netlist, SPEF, SDC and pin order), `make bench` runs the testbench,
`make checks` the own checks, and `make checks-test` shows each own check
failing on its bad input.

The project needs the `signoff` command (the sign-off, configured in
`signoff/`; only SIGNOFF PASS counts), OpenROAD-flow-scripts with the IHP
SG13G2 platform and PDK, OpenROAD, Verilator, KLayout and Python 3, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions and steps.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/`, `tests/` | testbench, reference model, unit tests and test inputs |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | floorplan, pins, banks, grid, scan, clock tree, routing, ECO and hand-off scripts |
| `tools/` | everything that names a tool |
| `scripts/` | the project's own checks |
| `eco/` | the final revision's patch |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | table of runs, a record of each run that decided something, sign-off figures |
