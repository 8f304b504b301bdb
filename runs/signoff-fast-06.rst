signoff-fast-06: the fast revision's release run, SIGNOFF PASS at the release bars
==================================================================================

The fourth layout of the ``make signoff`` of run handoff-07 (commit
12c0f84, a clean checkout on a new machine): the fast revision, the final
revision of release 1.1 with the pipeline patch at 6.667 ns (specification,
section Speed grade). It came out to routed DEF sha256 ``6873857e`` and
global-routed DEF ``2184e806``, those of runs grt-fast-05, handoff-06 and
signoff-fast-05. Run handoff-06 failed this layout only at the record
check, since the recorded rows were still those of the layout before; run
signoff-fast-05 wrote this layout's rows, and with them this release run
passes every check at the release bars in the modes ``func``, ``shift``
and ``capture``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  placement    3 of 3 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 99 s
   PASS  antenna      1 of 1 items passed, 109 s
   PASS  frozen       4 of 4 items passed, 185 s
   PASS  grid         7 of 7 items passed, 205 s
   PASS  crossings    10 of 10 items passed, 248 s
   PASS  bench        16 of 16 items passed, 296 s
   PASS  coverage     3 of 3 items passed, 322 s
   PASS  parasitics   3 of 3 items passed, 350 s
   PASS  electrical   28 of 28 items passed, 351 s
   PASS  corners      15 of 15 items passed, 351 s
   PASS  slack        57 of 57 items passed, 352 s
   PASS  macros       7 of 7 items passed, 364 s
   PASS  gatesim      24 of 24 items passed, 384 s
   PASS  power        4 of 4 items passed, 397 s
   PASS  rtl          7 of 7 items passed, 478 s
   PASS  routing      6 of 6 items passed, 574 s
   PASS  lvs          10 of 10 items passed, 631 s
   PASS  drc          3 of 3 items passed, 657 s
   PASS  ir           2 of 2 items passed, 664 s
   PASS  constrained  26 of 26 items passed, 704 s
   PASS  clocks       24 of 24 items passed, 704 s
   PASS  exceptions   3 of 3 items passed, 704 s
   PASS  sdc          33 of 33 items passed, 704 s
   PASS  mutants      2 of 2 items passed, 772 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_cycles_per_codeword=16 bench_latency_cycles=41 bench_skew_latency_cycles=41
            bench_recovery_cycles=2259 synth_cells=45194 die_area_um2=3.1277e+06
            core_area_um2=3.0524e+06 cell_area_um2=1.0025e+06 wire_length_um=3.8449e+06
            power_mw=76.663 period_ns=6.667 setup_slack_ns=0.41546 hold_slack_ns=0.060538
            timed_endpoints=54817 exceptions=17 excepted_endpoints=6155 max_delays_ns=6.667
            die_aspect=1.2496
   SIGNOFF PASS ondes_rsd-fast: 31 passed; not applicable: rebuilt, levels, faults

The frozen check holds ports, pins, pin order and outline against final
1.1's DEF (8858ffcf, built in the same command), and the record check
compared the figures with the rows of run signoff-fast-05. The figures
equal that run's, so its before-and-after table against final 1.1 (run
signoff-final_eco-01) and its worst paths stand for this layout.

The project's targets, from the same command:

.. code-block:: text

   Target                                Limit                                   Measured                                    Result
   Core clock, setup at the slow corner  slack >= 0 ns at 6.667 ns               0.415458                                    met
   Hold at the fast corner               slack >= 0 ns                           0.060538                                    met
   Sustained rate                        <= 16 cycles a codeword                 16                                          met
   Latency                               <= 48 cycles                            41                                          met
   Logic cells                           about 31,000, at most 62,000            43533                                       met
   Utilization                           at most 50% (about 48%)                 47.02%                                      met
   Static IR drop                        <= 3% a rail                            0.191917                                    met
   Port register skew                    <= 0.5 ns from the mean                 0.149876                                    met
   Bank clock against capture            <= 0.1 ns later                         -0.202 ns at the fast corner                met
   Scan shift                            every chain shifts                      8 chains of 93 to 1104 flops, 0 bits wrong  met
   Four-state after reset                no unknown control output               0 unknown or non-zero outputs, 21 words     met
   Ranking logic                         about 8% of the base logic, at most 8%  1.98%                                       met

The floorplan check passed (placed 44.0% against 44.5 +/- 2). The last
global route before detailed routing (``flow/grt_post.tcl``) printed no
overflow line; the routes before it, after the timing repairs, left one
gcell edge one track over, which that route clears (GRT-1279: its
congestion report holds only that earlier marker).

Layout
------

``signoff-fast-06.png``, drawn from this run's DEF by ``make
layout-picture VARIANT=fast``. The DEF is that of ``signoff-fast-05.png``;
the two pictures differ in the viewer's drawing order on the two machines,
not in the layout.

.. image:: signoff-fast-06.png

Not checked here: the kit's extra DRC rules, which the release bars leave
out; they ran on the same DEF in run signoff-fast-05 with no marker.
