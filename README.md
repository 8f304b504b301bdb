# Ondes-RSD

Ondes-RSD is the read-path Reed-Solomon decoder of a 32-track tape drive
controller. It collects the symbols of every track in a codeword buffer of 16
two-port SRAM banks, decodes each RS(64,54) codeword for errors and erasures
with one shared solver, and streams the 54 corrected data symbols out as
64-bit words with a row tag and status. It is one flat block in IHP SG13G2
at 133 MHz, with an AHB-Lite register port on a 100 MHz fabric clock.

Six layouts share one outline and pins. `base` is for early builds, `final`
adds erasure ranking, final 1.1 adds a fix of slot control by a functional
ECO, and `fast` is final 1.1 at 150 MHz. The chip takes `final_spare`, final
1.1 with spare and decoupling cells, and `final_metal` is a metal-only fix of
it that adds the register `REVISION`. Release 1.4 adds `compact`:
`final_metal`'s function laid out again in a die 15% smaller, with the same
pin order. The release notes describe each release.

<img src="doc/layout.png" width="320" alt="compact layout">

The picture is the routed `compact` layout (run signoff-compact-01), with the
banks in two columns between the track lanes (west) and the syndromes, Chien
search and output (east), and the solver above them.

## Targets and results

This is release 1.4, commit `3fbc784`. The figures below come from one
`make signoff` from a clean checkout of that commit (run handoff-09), which
also rebuilt and signed off final 1.0 (run signoff-final-07). Every layout
came out to the DEF of the runs before. Flat timing across a hierarchy does
not apply.

| target | limit | base | final 1.1 | fast | `final_spare` | `final_metal` | `compact` | source |
|---|---|---|---|---|---|---|---|---|
| run, from commit `3fbc784` | | signoff-base-10 | signoff-final_eco-06 | signoff-fast-08 | signoff-final_spare-03 | signoff-final_metal-03 | signoff-compact-02 | run handoff-09 |
| core clock | 133 MHz; fast 150 MHz | 7.518 ns | 7.518 ns | 6.667 ns | 7.518 ns | 7.518 ns | 7.518 ns | SDC, sign-off |
| sustained rate | 16 cycles a codeword at most | 16.00 | 16.00 | 16.00 | 16.00 | 16.00 | 16.00 | bench `test=workload` |
| latency, last symbol to word 0 | 48 cycles at most, fixed | 40 on every codeword | 40 | 41 | 40 | 40, and `REVISION` reads 40 | 40, and `REVISION` reads 40 | bench, every run |
| setup slack, every mode and corner (worst in func, slow) | 0 ns or more | +0.392 ns | +0.336 ns | +0.415 ns | +0.337 ns | +0.337 ns | +0.182 ns | sign-off slack |
| hold and removal slack, every mode and corner (worst in capture, fast) | 0 ns or more | +0.027 ns | +0.062 ns | +0.061 ns | +0.062 ns | +0.061 ns | +0.052 ns | sign-off slack |
| crossing bound | one core period at most (7.5 ns limit) | 7.5 ns | 7.5 ns | 6.667 ns | 7.5 ns | 7.5 ns | 7.5 ns | sign-off sdc |
| `clk` latency and skew, slow corner | | 2.166 ns, 0.242 ns | 2.185 ns, 0.250 ns | 1.906 ns, 0.241 ns | 2.185 ns, 0.250 ns | 2.185 ns, 0.250 ns | 2.092 ns, 0.220 ns | sign-off clocks |
| port registers against the mean clock arrival | 0.5 ns | 0.114 ns | 0.127 ns | 0.150 ns | 0.127 ns | 0.127 ns | 0.103 ns | sign-off clocks |
| static IR drop | 3% per rail | 0.23% at 67.81 mW | 0.18% at 67.87 mW | 0.19% at 76.50 mW | 0.22% at 67.93 mW | 0.22% at 67.93 mW | 0.22% at 67.99 mW | sign-off ir, power |
| utilization (cells and spares over core less banks) | 44% base, 48% at most in the released outline | 44.7% | 46.0% | 47.0% | 46.6% | 46.6% | 60.1% (its target 60%) | `make check-utilization` |
| capture flops from their read pins | 50 µm | up to 984 µm | up to 984 µm | 19 µm | up to 984 µm | up to 984 µm | 19.0 µm | `make check-capture` (fast, compact); run records |
| spare cells (clusters, spares and ties) | 1 to 2% of the logic | none | none | none | 48, 672 (1.55%) and 192 | 16 used, 656 left | 48, 672 (1.55%) and 192 | spare and metal stages |
| decoupling cells | the free rows | none | none | none | 79,061, 947,050 µm² | same | 40,597, 472,194 µm² | spare stage |
| ranking logic | about 8% of the base logic | none | 1.98% | 1.98% | 1.98% | 2.03% | 2.03% | `make check-ranking` |
| outline | die at most 3,127,700 µm² (`compact` 2,650,000), 1.2 to 1.3 tall | 1,582.08 x 1,976.94 µm (1.250) | same, frozen | same, frozen | same, frozen | same, frozen | 1,484.16 x 1,784.16 µm (1.202), 2,647,979 µm², at most 2,650,000 | sign-off goals, frozen |
| logic cells | about 31,000 planned, 62,000 ceiling | 42,185 | 43,339 | 43,533 | 43,339 | 43,339 in the layout (42,918 synthesized again) | 42,918 synthesized | sign-off size |
| wire length | | 3.81 m | 3.95 m | 3.84 m | 3.96 m | 3.97 m | 3.65 m | sign-off routing |
| global route overflow before detailed routing | none | 3 edges one track over | none (final 1.0's route) | none | none (final 1.1's) | none (final 1.1's) | none | flow's global route |
| coverage, lines and branches | 90% | 99.6% and 99.8% | 99.6% and 99.8% | 99.6% and 99.8% | 99.6% and 99.8% | 99.6% and 99.8% | 99.6% and 99.8% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | sign-off mutants |
| DRC and LVS, with the kit's extra rules in every layout but base (in the record runs) | clean | clean | clean | clean | clean | clean | clean | sign-off drc, lvs |

## Status

Closed, at commit `3fbc784` (run handoff-09) unless another is named:

- All seven layouts pass the whole sign-off at the release bars, frozen
  checks included, and the own checks. Their hand-off views give the
  sign-off slack; the pins are identical to their references, and
  `compact`'s keep final 1.1's order in its own outline. `signoff/pending`
  is empty.
- Design-review findings D5 to D7 are fixed in every revision, and D8 in
  final 1.1 and its derivatives.
- At commit `ccb9483` the testbench also reads `REVISION` after a reset of
  one domain alone and at the end of every run, and passes all twelve runs
  (without a new `make signoff`).
- At commit `06e6d48` a unit test of the patched register file
  (`make check-regs-test`) shows that a write to `REVISION` changes no other
  register, counter or output, and fails on six mutants that let such a
  write through (verification plan, section Register file unit test).
- Revision `compact` meets its die goal of 2,650,000 µm² and passed the
  kit's extra DRC rules in its record run (signoff-compact-01, commit
  `247eefc`); its capture flops lie within 19.0 µm of their read pins.
- The drop rise of `final_spare` (0.171% to 0.219% on VDD) is the drop
  model's reading of the decoupling cells' supply pins; with them deleted
  the same database reads final 1.1's figure (run drop-final_spare-01).

Open, none of them a sign-off item:

- `compact`'s decoupling cells come to about 1 nF, against the 3.5 nF that
  the usual rule asks for its switched load (an estimate; no dynamic drop is
  signed off).
- The fast revision has no spare cells, decoupling cells or revision
  register.
- Sign-off's drop figure includes the model's reading of the decoupling
  cells, about 0.05% on the safe side in `final_spare` and `compact`.
- The base revision's last global route ends with 3 gcell edges one track
  over (run signoff-base-09). Detailed routing leaves no marker.
- Design review D8 stays in the base revision and in final 1.0 (correctable,
  never silent).
- A track that starts its next data set before a flush jumps past open
  slots that it has not written, and its words there are judged by their
  lap alone (specification, section Release).
- The capture flops of every layout but fast and `compact` lie up to 984 µm from their
  read pins, against the specification's 50 µm (design review U3). They
  meet timing at 7.518 ns.
- At `ERASE_LIMIT` 8, 1.8% of ranked codewords with two wrong symbols left
  unerased decode to another codeword within the bound, which no decoder can
  flag (specification, section Final revision).

## Building and testing

The test command is

    make ci

It runs signoff's checks on the base revision and the flow to global
placement, the register file's unit test with its mutants, then signoff's
design and bench checks on final 1.1, fast and `final_metal` (whose RTL
`compact` shares). From a fresh clone of commit `529241c`, with an empty
home folder, `.ci/run` passed in 4 minutes 12 seconds on an idle 15-core
machine.
`make signoff` rebuilds and signs off every layout, and the integration
notes (section Make targets) list every target.

The sign-off is the machine's `signoff` command, configured in `signoff/`,
and only SIGNOFF PASS counts. The project also needs OpenROAD-flow-scripts
with the IHP SG13G2 platform and PDK, OpenROAD, Verilator, KLayout,
SymbiYosys and Python 3. `tools/README.rst` names the synthesis, layout,
simulation and equivalence tools with their versions and steps.
