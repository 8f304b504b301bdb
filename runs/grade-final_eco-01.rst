grade-final_eco-01: the final revision's 1.1 layout timed at 6.667 ns
======================================================================

The routed layout of the final revision of release 1.1 (DEF sha256 8858ffcf,
run signoff-final_eco-01), unchanged, timed by sign-off with the core clock
at 6.667 ns: the fast revision's configuration with the final_eco layout's
files, and the speed report of the same database and parasitics.

::

   signoff run signoff/ondes_rsd_fast.toml -D variant=final_eco \
       --only slack,clocks,sdc,exceptions -j 8 --out build/signoff/fast-r01
   make speed-report VARIANT=fast SPEED_RUN=build/signoff/fast-r01 \
       SPEED_OUT=build/signoff/grade-final_eco-01

.. code-block:: text

   FAIL  slack        56 of 57 items passed, 193 s
           fail setup/func/slow_1p08V_125C: -0.51534 ns (at least 0),
           u_syndrome.pass1_sym[22]$_DFF_P_/Q to u_syndrome.synd[45]$_DFF_P_/D;
           89 of 15951 endpoints miss, by 18.1 ns in all
   PASS  exceptions   3 of 3 items passed, 440 s
   PASS  clocks       24 of 24 items passed, 440 s
   PASS  sdc          33 of 33 items passed, 442 s
   figures: period_ns=6.667 setup_slack_ns=-0.51534 hold_slack_ns=0.061512
            exceptions=17 excepted_endpoints=6153 max_delays_ns=6.667

Setup at the slow corner is the only miss. Hold at every corner, shift,
capture, and the crossings at the bound of 6.667 ns pass.

Endpoints under 0.3 ns, by unit
-------------------------------

.. code-block:: text

   start -> end                       endpoints   worst ns
   u_syndrome -> u_syndrome                  65     -0.515
   gen_track -> u_slot                       28     -0.429
   u_regs -> gen_track                       16     -0.273
   u_slot -> gen_bank                        14     -0.187
   gen_track -> gen_track                    18     -0.167
   u_slot -> gen_track                       10     -0.121
   gen_bank -> gen_bank                      13     -0.031
   u_slot -> u_slot                          17     -0.006
   u_chien -> u_chien                         4      0.092
   u_regs -> u_slot                           1      0.169
   u_ahb -> u_regs                            1      0.290
   endpoints under 0 ns: 89

Worst paths
-----------

The worst path of each group, from the slow corner's report:

.. code-block:: text

   gen_track[20].u_track.ev_accept  ->  u_slot.head_base[4]          -0.429
     ev_accept/Q (sdfrbpq_1)   141 fF  0.870 ns
     eco_d8_68138/Y (a22oi_1)   88 fF  1.281 ns
     remap24379/Y (nand4_1)     31 fF  1.000 ns
     ... 10 more gates to head_base[4]/D
   u_regs.cfg_ds_len[0]  ->  gen_track[5].u_track.ptr[7]             -0.273
     _63514_/Y (o21ai_1)        88 fF  1.178 ns, after a 16-gate compare
   u_slot.bank_phase[0]  ->  gen_bank[3].u_bank_write.wr_en          -0.187
     _59090_/Y (nor2b_2)       196 fF  1.092 ns
     remap20227/X (a21o_2)     281 fF  0.700 ns
   gen_bank[1].u_bank.u_ram/B_DOUT[2]  ->  rd_word[2]                -0.031
     B_DOUT[2]                  15 fF  5.391 ns (access, derated)
     max_cap17514/X (buf_1)    194 fF  0.950 ns, slew 1.22 ns
     rd_word[2]/D: setup 0.597 ns at that slew

Every miss but the syndromes' is a long wire behind a weak driver that the
repair had sized for 7.518 ns, among them the D8 patch's gates, which were
repaired on placement estimates.

Bank read paths
---------------

.. code-block:: text

   # slow corner: B_DOUT to the capture flops of each bank, max paths
   bank    worst ns    longest um     B_CLK ns     capture ns    skew ns
   0          0.150         855.2        1.670          2.344      0.673
   1         -0.031         950.0        1.647          2.317      0.670
   2          0.215         984.0        1.678          2.272      0.594
   3          0.193         890.6        1.678          2.271      0.592
   4          0.270         690.8        1.693          2.370      0.676
   5          0.346         666.6        1.695          2.326      0.631
   6          0.551         491.9        1.701          2.357      0.656
   7          0.673         591.0        1.726          2.341      0.615
   8          0.988         228.9        1.669          2.375      0.706
   ...
   15         1.202         166.8        1.767          2.402      0.634

The capture flops of column A (banks 0 to 7) sit up to 984 µm from their
``B_DOUT`` pins, where the placer pulled them toward the syndrome unit, and
those reads keep 0.15 to 0.67 ns at 6.667 ns. Column B keeps 0.93 to 1.28 ns
with its flops within 350 µm. The capture flops' clock arrives 0.59 to
0.72 ns after the bank's, which the reads use. At the fast corner every read
holds by 1.42 ns or more.

What it decided
---------------

The plan of the specification's section Speed grade. Not checked in this run:
the sign-off checks other than the four above, which need the fast
revision's own layout.
