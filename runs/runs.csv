run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,util_pct,note
place-base-01,2026-12-20,none,place,-2.271,-162.415,-0.453,0.0984,,880777,44.9,first placement of the full RTL; no timing repair before the clock tree
place-base-02,2026-12-20,none,place,0.675,0.000,-0.458,0.0991,,868461,44.3,timing-driven global placement and setup repair after placement buffering
place-base-03,2026-12-20,none,place,0.916,0.000,-0.462,0.0998,,866528,42.5,core grown to 1538.88 x 1924.02 um so that the clock tree and hold repair end near 44%
cts-base-01,2026-12-20,none,cts,0.952,0.000,0.098,,,899182,44.1,tree and hold repair on place-base-03; parasitics estimated from placement
place-base-04,2026-12-20,none,place,0.954,0.000,-0.458,0.0996,,877954,43.0,later copy of rtl/ (42660 cells and 7326 flops); same flow as place-base-03
r01-synth,2026-12-20,01c238f,synth,-1.118,-104.307,,,,707000,,first synthesis; CHIEN_W 6; slack by ideal wires before repair; see r01_first_synthesis.rst
cts-base-02,2026-12-20,none,cts,0.240,0.000,0.100,,,910565,44.6,plain tree with clusters of 8 kept; skew bound and root buffer distance tried and rejected; flow view of the SDC; see cts-base-02.rst
grt-base-01,2026-12-20,none,grt,0.785,0.000,-0.000,946,,918487,45.0,first global route; overflow in the column gap and the top of the west strip; see grt-base-01.rst
grt-base-02,2026-12-20,none,grt,0.172,0.000,,2688,,911239,44.7,west strip 260 um and no rows in the column gap; Metal2 reserve of 0.65 overflows; flow view; see grt-base-02.rst
grt-base-03,2026-12-20,none,grt,0.500,0.000,,8,,920561,45.1,corner jogs 24 x 12 um and Metal2 at 0.5; flow view; see grt-base-03.rst
grt-base-04,2026-12-20,none,grt,0.490,0.000,,3,,916363,44.9,Metal2 at 0.45; three gcell edges one track over; flow view; see grt-base-04.rst
grt-base-05,2026-12-20,none,grt,0.746,0.000,,1,,914305,44.8,Metal2 at 0.4 and Metal4 at 0.05; one Metal3 edge over at the top bank corner; flow view; see grt-base-05.rst
grt-base-06,2026-12-20,none,grt,0.249,0.000,,1,,914155,44.8,channels of 61.5 um; first route clean; one edge over after the incremental reroute of the repairs; flow view; see grt-base-06.rst
grt-base-07,2026-12-20,none,grt,0.249,0.000,,1,,914155,44.8,full global route after the repairs; one Metal3 edge over in the east strip; flow view; see grt-base-07.rst
grt-base-08,2026-12-20,none,grt,0.285,0.000,,1,,915677,44.9,Metal3 at 0.45; one Metal4 edge over in the grid cell cut by the top bank's corner; flow view; see grt-base-08.rst
grt-base-09,2026-12-20,none,grt,0.139,0.000,,1,,916414,44.9,columns 3.6 um east; one Metal3 edge one track over; detailed routing started from here; flow view; see grt-base-09.rst
route-base-01,2026-12-20,none,route,,,,1,104,916414,44.9,first detailed route in 10 s; 104 Metal5 spacing markers between the Metal5 stripes over logic and the TopMetal1 via stacks; see route-base-01.rst
route-base-02,2026-12-20,none,route,0.710,0.000,0.100,2,0,913117,44.7,Metal5 stripes centred between rails; clean route; ECO mended 89 hold misses; drop analysis 16.7% at rail ends past the last strap and at rails in the bank halo; flow view extracted; see route-base-02.rst
signoff-base-01,2026-12-20,2a6bad4,signoff,0.420,0.000,0.078,2,4,915447,44.9,first whole sign-off; capacitance and scan port buffers; shift-mode reset recovery; NW.b1 at four channel rows; DRC stopped before its end; see signoff-base-01.rst
signoff-base-02,2026-12-20,797fb76,signoff,0.453,0.000,0.114,1,0,936911,45.9,second whole sign-off; all checks pass but crossings (a shift-mode entry that matched nothing) and record (no runs/signoff.csv); DRC and LVS clean; see signoff-base-02.rst
record-base-01,2026-12-20,797fb76,signoff,0.453,0.000,0.114,1,,936913,45.9,same layout; 15 checks with recorded figures run with --record after the crossing entry was removed; all pass; see signoff-base-02.rst
signoff-base-03,2026-12-20,e07b9a3,signoff,0.463,0.000,0.114,2,0,929343,43.6,fixed outline 1561.92 x 1954.26 um; SIGNOFF PASS; see signoff-base-03.rst
place-final-01,2026-12-20,e07b9a3,place,0.966,0.000,-0.456,,,894690,42.0,final revision placed in the fixed outline; see place-final-01.rst
route-final-01,2026-12-20,e07b9a3,route,0.196,0.000,0.116,1,0,953547,44.7,final revision routed in the fixed outline; partial sign-off (slack electrical routing placement clocks) passes; see route-final-01.rst
grt-base-10,2026-12-20,none,grt,-0.160,-0.700,,1,,914476,42.9,rows cut under the TopMetal1 pair above the top bank corner; corner band clear; one vertical edge left in the west strip; flow-view setup miss on the test_mode reset path; not kept; see grt-base-10.rst
grt-final-01,2026-12-20,none,grt,0.480,0.000,,12,,938152,44.0,final revision with the grt-base-10 notch; corner band clear; 12 vertical edges one track over across the west strip at y 1116 to 1145 um; not kept; see grt-base-10.rst
handoff-01,2026-12-20,none,handoff,0.196,0.000,0.114,,,,,views of base and final from the routed databases; the views alone give sign-off slack to 0.1 ps in both modes at both corners (setup 0.196 final func slow; hold 0.114 base fast); 224 port slacks equal under the delivered SDC; pins identical; see handoff-01.rst
record-base-02,2026-12-21,43a7c00,signoff,0.392,0.000,0.101,4,0,953144,44.7,base revision on the RTL with the slot fixes (D5 to D7); 15 checks that give the recorded figures pass; run with --record; flow view 4 gcell edges one track over at the end of global route
record-final-01,2026-12-21,43a7c00,signoff,0.336,0.000,0.119,1,0,978305,45.9,final revision on the same RTL in the base outline; 16 checks incl. frozen (ports pins pin order outline) pass; run with --record; 1 gcell edge one track over at the end of global route
signoff-base-04,2026-12-21,50c1c56,signoff,0.392,0.000,0.101,4,0,953144,44.7,base revision re-closed on the RTL with the slot fixes; make signoff from a clean checkout; SIGNOFF PASS at the release bars (30 checks) and own checks pass; see signoff-base-04.rst
signoff-final-01,2026-12-21,50c1c56,signoff,0.336,0.000,0.119,1,0,978305,45.9,final revision in the base outline from the same make signoff; SIGNOFF PASS at the release bars (31 checks incl. frozen ports pins pin order outline) and own checks pass; see signoff-final-01.rst
handoff-02,2026-12-21,50c1c56,handoff,0.336,0.000,0.101,,,,,views of both signed-off layouts from the same make signoff; fresh sessions equal sign-off in both modes at both corners; 224 port slacks equal under the delivered SDC; pins identical; see handoff-02.rst
cap-base-01,2026-12-21,d623b48,signoff,0.392,0.000,-0.056,,,953144,44.7,capture mode first timed on the release 1.0 base layout (slack constrained exceptions sdc clocks electrical crossings); removal at the core reset synchronizer misses by 0.056 ns (fast) and 0.030 ns (typical); func and shift as at 1.0; see signoff-base-05.rst
cap-final-01,2026-12-21,d623b48,signoff,0.336,0.000,0.062,,,978305,45.9,capture mode on the release 1.0 final layout; every capture check passes at every corner (removal +0.062 ns at the fast corner); func and shift as at 1.0
eco-final_eco-01,2026-12-21,a1cf0e9,signoff,0.336,0.000,0.119,,0,,,first functional ECO build with the repair left to the existing ECO stage unconfined; equiv and slack pass; frozen placement fails on 13 moved cells (485 resized); see signoff-final_eco-01.rst
eco-final_eco-02,2026-12-21,a1cf0e9,signoff,0.336,0.000,0.062,,0,,,repair confined to the patch; frozen placement passes but for the removed gates; electrical fails on four register outputs with nine readers
eco-final_eco-03,2026-12-21,d4c7fa4,signoff,,,,,0,,,patch repaired on placement estimates before routing (-4.19 to +0.64 ns) with overloaded outputs buffered; frozen placement fails on one tie cell moved 0.96 um by the repair's legalization; run stopped
eco-final_eco-04,2026-12-21,d4c7fa4,signoff,0.336,0.000,0.062,,0,980741,46.0,start cells locked through both repairs; frozen (7 items) equiv slack electrical routing antenna placement clocks pass
record-base-03,2026-12-21,eb6b262,signoff,0.392,0.000,0.027,,,953173,44.7,base revision with the two capture delay cells of the ECO stage; 15 checks that give the recorded figures pass in all three modes; run with --record
record-final-02,2026-12-21,eb6b262,signoff,0.336,0.000,0.062,,,978305,45.9,final revision layout as at release 1.0 (DEF 0a6ea659) in all three modes; 16 checks incl. frozen pass; run with --record
record-final_eco-01,2026-12-21,eb6b262,signoff,0.336,0.000,0.062,,,980741,46.0,final revision of release 1.1 (functional ECO); 17 checks incl. frozen (ports pins pin order outline placement clock tree) pass; run with --record
signoff-base-05,2026-12-21,a440772,signoff,0.392,0.000,0.027,4,0,953173,44.7,base revision with the capture mode and the two capture delay cells of the ECO stage; make signoff from a clean checkout (82 minutes for all three layouts and the views); SIGNOFF PASS at the release bars (30 checks) and own checks pass; see signoff-base-05.rst
signoff-final-02,2026-12-21,a440772,signoff,0.336,0.000,0.062,1,0,978305,45.9,final revision rebuilt as at release 1.0 (DEF 0a6ea659) from the same make signoff; SIGNOFF PASS at the release bars in three modes (31 checks incl. frozen) and own checks pass; see signoff-final-02.rst
signoff-final_eco-01,2026-12-21,a440772,signoff,0.336,0.000,0.062,,0,980741,46.0,final revision of release 1.1: the D8 fix as a functional ECO on the 1.0 final layout from the same make signoff; SIGNOFF PASS at the release bars (31 checks incl. frozen ports pins pin order outline placement clock tree) and own checks pass; 488 cells added 186 removed 0 resized 0 moved; see signoff-final_eco-01.rst
handoff-03,2026-12-21,a440772,handoff,0.336,0.000,0.027,,,,,views of the three signed-off layouts in three modes from the same make signoff; fresh sessions equal sign-off to 0.0 ps; 504 port slacks equal under the delivered SDC; pins identical to base; see handoff-03.rst
grade-final_eco-01,2026-12-21,3b26606,signoff,-0.515,,0.062,,,980741,46.0,final revision's 1.1 layout unchanged timed by sign-off with clk at 6.667 ns; 89 setup endpoints miss (syndrome update and weak drivers on long wires); capture flops up to 984 um from their read pins; see grade-final_eco-01.rst
probe-fast-01,2026-12-21,3b26606,signoff,0.043,0.000,0.053,5,,,,1.1 RTL laid out with clk at 6.667 ns by the final revision's flow; slack electrical clocks frozen pass; syndrome update the only cone under 0.42 ns; see probe-fast-01.rst
grt-fast-01,2026-12-21,none,grt,0.260,0.000,0.072,1,,,,working builds a1 to a4 of the fast layout with the 1.1 RTL: capture flops at the read pins; overflow from the router's reserve for critical nets; a4 routes globally with no overflow; see grt-fast-01.rst
grt-fast-02,2026-12-21,none,grt,0.091,0.000,0.074,4,,993453,46.6,working builds b2 to b5 of the fast RTL: b3 wider west strip moved the overflow; b4 blockage above the corner cleared it there; b5 capture flops fixed to the end within 19 um; 4 vertical edges left in the west strip; see grt-fast-02.rst
record-fast-01,2026-12-21,d933109,signoff,0.091,0.000,0.074,4,,993453,46.6,checks that give the recorded figures on build b5 of the fast revision with --record; all 15 pass; runs/signoff.csv rows for ondes_rsd-fast
signoff-fast-01,2026-12-21,d933109,signoff,0.091,0.000,0.074,4,0,993453,46.6,fast revision at 6.667 ns (150 MHz) build b5; SIGNOFF PASS at the release bars in three modes (31 checks incl. frozen ports pins pin order outline against final 1.1); latency 41; see signoff-fast-01.rst
signoff-base-06,2026-12-21,a6f26d9,signoff,0.392,0.000,0.027,3,0,953173,44.7,release 1.2 make signoff from a clean checkout: base rebuilt to DEF 5f575e06 as at 1.1; SIGNOFF PASS at the release bars (29 checks; lock not applicable in that checkout) and own checks pass; last global route 3 edges over; see signoff-base-06.rst
signoff-final-03,2026-12-21,a6f26d9,signoff,0.336,0.000,0.062,0,0,978305,45.9,final revision rebuilt as at release 1.0 (DEF 0a6ea659) in the same make signoff; SIGNOFF PASS (31 checks incl. frozen) and own checks pass; last global route without overflow; see signoff-final-03.rst
signoff-final_eco-02,2026-12-21,a6f26d9,signoff,0.336,0.000,0.062,,0,980741,46.0,final revision of release 1.1 by the functional ECO (DEF 8858ffcf) in the same make signoff; SIGNOFF PASS (31 checks incl. frozen) and own checks pass; see signoff-final_eco-02.rst
signoff-fast-02,2026-12-21,a6f26d9,signoff,0.091,0.000,0.074,4,0,993453,46.6,fast revision at 6.667 ns rebuilt in the same make signoff to DEF 97055190 as in signoff-fast-01; SIGNOFF PASS at the release bars (31 checks incl. frozen against final 1.1) and own checks pass; see signoff-fast-02.rst
grt-fast-03,2026-12-21,a6f26d9,grt,0.140,0.000,,5,,,,working builds of the fast revision: b5 again (4 edges over; their nets are track input ports running north-south from pins to lanes placed by the write map); c1 track port buffers at their pins (PORT_BUFFERS_AT_PINS=1): 5 edges at the same place on the buffers own nets; left out; see grt-fast-03.rst
handoff-04,2026-12-21,a6f26d9,handoff,0.091,0.000,0.027,,,,,release 1.2 make signoff from a clean checkout: 174 minutes exit 0 all four SIGNOFF PASS; views of the four layouts in three modes equal sign-off to 0.0 ps in fresh sessions; 672 port slacks equal under the delivered SDC; pins of fast identical to final 1.1; see handoff-04.rst
grt-fast-04,2026-12-21,996c607,grt,0.031,0.000,,0,,,,working builds d1 to d11 of the fast revision: bank columns 14.4 to 86.4 um east widen the west strip (die fuller than routing can fill 1.7% to 0.2 to 0.4%) with 0 to 3 edges over; d9 (86.4 um and a blockage beside the top bank corner) ends with no overflow; routed it met setup by 0.00003 ns at sign-off; d11 adds a setup repair after the ECO in the sign-off functional mode: +0.263 ns; see grt-fast-04.rst
signoff-fast-03,2026-12-21,bb04a42,signoff,0.263,0.000,0.089,0,0,1011566,47.5,"fast revision build d11 (bank columns 86.4 um east; blockage beside the top bank corner; setup repair after the ECO): whole sign-off with --record and the kit's extra DRC rules: SIGNOFF PASS 30 checks; last global route with no overflow; own checks pass but the ranking share (no base synthesis in the working folder); supply pins later failed against final 1.1 (handoff-05), so not released; see signoff-fast-03.rst"
signoff-base-07,2026-12-21,c7f102b,signoff,0.392,0.000,0.027,3,0,953173,44.7,make signoff of the wide-strip fast flow from a clean checkout: base rebuilt to DEF 5f575e06; SIGNOFF PASS at the release bars (30 checks; lock compared) and own checks pass; see signoff-base-07.rst
signoff-final-04,2026-12-21,c7f102b,signoff,0.336,0.000,0.062,0,0,978305,45.9,final revision rebuilt as at release 1.0 (DEF 0a6ea659) in the same make signoff; SIGNOFF PASS (31 checks incl. frozen) and own checks pass; see signoff-final-04.rst
signoff-final_eco-03,2026-12-21,c7f102b,signoff,0.336,0.000,0.062,,0,980741,46.0,final revision of release 1.1 by the functional ECO (DEF 8858ffcf) in the same make signoff; SIGNOFF PASS (31 checks incl. frozen) and own checks pass; see signoff-final_eco-03.rst
signoff-fast-04,2026-12-21,c7f102b,signoff,0.263,0.000,0.089,0,0,1011566,47.5,wide-strip fast revision (DEF c68e6032) in the same make signoff: SIGNOFF PASS at the release bars (31 checks incl. frozen and record) and own checks pass; last global route without overflow; its supply pins then failed against final 1.1 (handoff-05): not released; see signoff-fast-04.rst
handoff-05,2026-12-21,c7f102b,handoff,0.263,0.000,0.027,,,,,make signoff of the wide-strip fast flow: 156 minutes FAIL; all four SIGNOFF PASS and views equal sign-off to 0.0 ps with 672 port slacks equal; the fast abstract's VSS straps differ from final 1.1 (two TopMetal1 straps end 0.41 um apart) so the pin check failed; fast flow taken back to signoff-fast-02 in 45231c9; see handoff-05.rst
grt-fast-05,2026-12-22,8527437,grt,0.415,0.000,0.061,0,0,1002541,47.0,fast revision build d12: the wide-strip floorplan of d11 with a supply-pin step after the grid that gives each TopMetal1 strap final 1.1's ends (2 ends moved and 1 via stack removed); last global route with no overflow (die over 100% 0.2%; the same DEF 2184e806 in handoff-06); routed DEF 6873857e with a PINS section equal to final 1.1's; sign-off slack and electrical pass (setup +0.415 ns hold +0.061 ns); see grt-fast-05.rst
handoff-06,2026-12-22,8527437,handoff,0.415,0.000,0.027,,,,,make signoff of the fast revision with final 1.1's supply pins: 137 minutes FAIL; base final final_eco SIGNOFF PASS at their released DEFs; fast failed only the record check (setup 0.415 ns against the recorded 0.091 of signoff-fast-02) with its 30 other checks passed; views equal sign-off to 0.0 ps; 672 port slacks equal; pins of fast identical to final 1.1 supply straps included; see handoff-06.rst
signoff-fast-05,2026-12-22,8527437,signoff,0.415,0.000,0.061,0,0,1002541,47.0,fast revision build d12 (wide strip with final 1.1's supply pins): whole sign-off with --record and the kit's extra DRC rules: SIGNOFF PASS 30 checks; no DRC marker; own checks pass with the ranking share; rows of runs/signoff.csv written; see signoff-fast-05.rst
signoff-base-08,2026-12-22,12c0f84,signoff,0.392,0.000,0.027,3,0,953173,44.7,release 1.2 release run (make signoff from a clean checkout on a new machine): base rebuilt to DEF 5f575e06; SIGNOFF PASS at the release bars (30 checks; lock compared) and own checks pass; last global route 3 edges one track over as released; see signoff-base-08.rst
signoff-final-05,2026-12-22,12c0f84,signoff,0.336,0.000,0.062,0,0,978305,45.9,final revision rebuilt as at release 1.0 (DEF 0a6ea659) in the same make signoff; SIGNOFF PASS (31 checks incl. frozen) and own checks pass; see signoff-final-05.rst
signoff-final_eco-04,2026-12-22,12c0f84,signoff,0.336,0.000,0.062,,0,980741,46.0,final revision of release 1.1 by the functional ECO (DEF 8858ffcf) in the same make signoff; SIGNOFF PASS (31 checks incl. frozen) and own checks pass; see signoff-final_eco-04.rst
signoff-fast-06,2026-12-22,12c0f84,signoff,0.415,0.000,0.061,0,0,1002541,47.0,fast revision (DEF 6873857e as in signoff-fast-05) in the same make signoff: SIGNOFF PASS at the release bars in three modes (31 checks incl. frozen and record) and own checks pass; last global route without overflow; see signoff-fast-06.rst
handoff-07,2026-12-22,12c0f84,handoff,0.415,0.000,0.027,,,,,release run of release 1.2: make signoff from a clean checkout on a new machine: 82 minutes PASS (exit 0); all four SIGNOFF PASS at the DEFs of handoff-06; views equal sign-off to 0.0 ps in three modes at both corners; 672 port slacks equal; pins of fast identical to final 1.1 supply straps included; see handoff-07.rst
signoff-final_spare-01,2026-12-22,3d79203,signoff,0.337,0.000,0.062,,0,992673,46.56,tapeout database of final 1.1: 48 spare clusters (864 cells) and 79061 decoupling cells added to final 1.1's routed layout (DEF 97d44740); whole sign-off with --record and the kit's extra DRC rules: SIGNOFF PASS (30 checks; frozen placement and clock tree against final 1.1 with the 96 spare flops excepted); own checks pass; see signoff-final_spare-01.rst
signoff-final_metal-01,2026-12-22,3d79203,signoff,0.337,0.000,0.061,,0,992673,46.56,metal-only fix on final_spare: the revision register mapped onto 16 spares by the change list (DEF 72cd87eb); whole sign-off with --record and the kit's extra DRC rules: SIGNOFF PASS (30 checks; frozen base layers against final_spare; netlist proved equal to the patched RTL synthesized again); new paths +1.528 ns setup and +0.399 ns hold; see signoff-final_metal-01.rst
signoff-base-09,2026-12-22,bb4e551,signoff,0.392,0.000,0.027,3,0,953173,44.7,release 1.3 release run (make signoff from a clean checkout): base rebuilt to DEF 5f575e06; SIGNOFF PASS at the release bars (30 checks) and own checks pass; last global route 3 edges one track over as released; see signoff-base-09.rst
signoff-final-06,2026-12-22,bb4e551,signoff,0.336,0.000,0.062,0,0,978305,45.9,final revision of release 1.0 rebuilt to DEF 0a6ea659 in the same make signoff; SIGNOFF PASS (31 checks incl. frozen) and own checks pass; see signoff-final-06.rst
signoff-final_eco-05,2026-12-22,bb4e551,signoff,0.336,0.000,0.062,,0,980741,46.0,final revision of release 1.1 by the functional ECO (DEF 8858ffcf) in the same make signoff; SIGNOFF PASS (31 checks incl. frozen) and own checks pass; see signoff-final_eco-05.rst
signoff-fast-07,2026-12-22,bb4e551,signoff,0.415,0.000,0.061,0,0,1002541,47.0,fast revision (DEF 6873857e) in the same make signoff: SIGNOFF PASS at the release bars (31 checks incl. frozen and record) and own checks pass; see signoff-fast-07.rst
signoff-final_spare-02,2026-12-22,bb4e551,signoff,0.337,0.000,0.062,,0,992673,46.56,final_spare rebuilt to DEF 97d44740 in the same make signoff: SIGNOFF PASS at the release bars (31 checks incl. frozen and record) and own checks pass; see signoff-final_spare-02.rst
signoff-final_metal-02,2026-12-22,bb4e551,signoff,0.337,0.000,0.061,,0,992673,46.56,final_metal rebuilt to DEF 72cd87eb in the same make signoff: SIGNOFF PASS at the release bars (31 checks incl. frozen base layers and record) and own checks pass; see signoff-final_metal-02.rst
handoff-08,2026-12-22,bb4e551,handoff,0.337,0.000,0.027,,,,,"release run of release 1.3: make signoff from a clean checkout: 121 minutes PASS (exit 0); all six SIGNOFF PASS at the DEFs of the runs before; views equal sign-off to 0.0 ps in three modes at both corners; 1008 port slacks equal; pins of fast, final_spare and final_metal identical to final 1.1; see handoff-08.rst"
grt-compact-01,2026-12-22,94f38ea,grt,0.574,0.000,0.014,1,,965829,58.2,revision compact build c1: the fast revision's floorplan (bank columns 86.4 um east: west strip 350.0 um and east strip 244.0 um) in a die of 1484.16 x 1784.16 um (2647979 um2); last global route 1 edge one track over in the east strip beside column B (syndrome nets); 2.7% of the die over 100%; see grt-compact-01.rst
grt-compact-02,2026-12-22,94f38ea,grt,0.448,0.000,-0.056,0,,972462,58.6,revision compact build c2: columns 79.2 um east (west strip 342.8 um and east strip 251.2 um); last global route without overflow (2 edges before the repairs' reroute); hold before the ECO; routed with no violation; global-routed DEF 3d40691e; see grt-compact-02.rst
drop-final_spare-01,2026-12-22,3b1608b,ir,,,,,,,,static drop of final_spare against final 1.1 (0.219% against 0.171% on VDD): the drop model takes the decoupling cells' supply pins as rail nodes and carries a rail's current through a cell pin at one place (1.14 mV over 1.2 um); with the decoupling cells deleted the same database reads final 1.1's 2.05 mV (compact: 2.64 to 2.17 mV); the layout's rails are unchanged; see drop-final_spare-01.rst
signoff-compact-01,2026-12-22,247eefc,signoff,0.182,0.000,0.052,0,0,996204,60.07,revision compact build c2 (DEF 026718fb): whole sign-off with --record and the kit's extra DRC rules: SIGNOFF PASS (30 checks incl. frozen ports and pin order against final 1.1 and the die goal 2647979 um2); own checks pass; capture flops within 19.0 um; rows of runs/signoff.csv written; see signoff-compact-01.rst
signoff-base-10,2026-12-22,3fbc784,signoff,0.392,0.000,0.027,3,0,953173,44.7,release 1.4 release run (make signoff from a clean checkout): base rebuilt to DEF 5f575e06; SIGNOFF PASS at the release bars (30 checks) and own checks pass; see handoff-09.rst
signoff-final-07,2026-12-22,3fbc784,signoff,0.336,0.000,0.062,0,0,978305,45.9,final revision of release 1.0 rebuilt to DEF 0a6ea659 in the same make signoff; SIGNOFF PASS (31 checks incl. frozen); see handoff-09.rst
signoff-final_eco-06,2026-12-22,3fbc784,signoff,0.336,0.000,0.062,,0,980741,46.0,final revision of release 1.1 by the functional ECO (DEF 8858ffcf) in the same make signoff; SIGNOFF PASS (31 checks incl. frozen); see handoff-09.rst
signoff-fast-08,2026-12-22,3fbc784,signoff,0.415,0.000,0.061,0,0,1002541,47.0,fast revision (DEF 6873857e) in the same make signoff: SIGNOFF PASS (31 checks incl. frozen and record); see handoff-09.rst
signoff-final_spare-03,2026-12-22,3fbc784,signoff,0.337,0.000,0.062,,0,992673,46.56,final_spare rebuilt to DEF 97d44740 in the same make signoff: SIGNOFF PASS (31 checks incl. frozen and record); see handoff-09.rst
signoff-final_metal-03,2026-12-22,3fbc784,signoff,0.337,0.000,0.061,,0,992673,46.56,final_metal rebuilt to DEF 72cd87eb in the same make signoff: SIGNOFF PASS (31 checks incl. frozen base layers and record); see handoff-09.rst
signoff-compact-02,2026-12-22,3fbc784,signoff,0.182,0.000,0.052,0,0,996204,60.07,"revision compact rebuilt to DEF 026718fb in the same make signoff: SIGNOFF PASS at the release bars (31 checks incl. frozen ports and pin order, goals with the die of 2647979 um2, and record) and own checks pass; see handoff-09.rst"
handoff-09,2026-12-22,3fbc784,handoff,0.182,0.000,0.027,,,,,release run of release 1.4: make signoff from a clean checkout: 146 minutes PASS (exit 0); all seven SIGNOFF PASS at the DEFs of the runs before; views equal sign-off to 0.0 ps in three modes at both corners; 1176 port slacks equal; compact's pin order equal to final 1.1's; see handoff-09.rst
synth-repair-01,2026-12-23,011662b,synth,,,,,,,,repaired slot control and track front end: base synthesized to 1691586 um2 with banks (first form; placed 44.00%) then 1669599 um2 (one compare of pointer and start base; no own base adder) against 1656512 before; see synth-repair-01.rst
bench-repairs-01,2026-12-23,da131c2,bench,,,,,,,,repair cases of slot control and the track front end: 18 2584 794 34 2 211 errors on the base RTL before the repair and 0 after on base final and fast; see bench-repairs-01.rst
record-base-11,2026-12-23,49efffd,signoff,0.355,0.000,0.070,1,,969875,45.49,base revision of the repaired RTL (DEF 9c3c6218): --record --only the recorded checks; rows of runs/signoff.csv written
signoff-base-11,2026-12-23,49efffd,signoff,0.355,0.000,0.070,1,0,969875,45.49,base revision of the repaired RTL (DEF 9c3c6218) built at 4 threads: SIGNOFF PASS at the release bars (30 checks); own checks pass; mutants 27 of 30 and 17 of 20; see signoff-base-11.rst
signoff-final-08,2026-12-23,b634c82,signoff,,,,3,0,,47.27,final revision of the repaired RTL with spares (DEF b9b4a13d): SIGNOFF FAIL on electrical (scan_in[2] on a flop: the setup repair after placement removed its port buffer); fixed in 92cdec7; see signoff-final-08.rst
record-final-08,2026-12-23,b634c82,signoff,0.211,0.000,0.065,3,,1007823,47.27,"final revision (DEF b9b4a13d; first build at 6 threads): --record --only the recorded checks; rows of runs/signoff.csv written, replaced by the record runs of the next layouts before they were committed"
record-fast-09,2026-12-23,b634c82,signoff,0.508,0.000,0.065,2,,1014705,47.59,"fast revision of the repaired RTL (DEF 53762360) built at 4 threads: --record --only the recorded checks (bench latency 41); rows of runs/signoff.csv written, replaced by the record runs of the next layouts before they were committed"
record-compact-03,2026-12-23,b634c82,signoff,0.286,0.000,0.013,1,,1008166,60.79,"revision compact of the repaired RTL (DEF 83046607) built at 3 threads: --record --only the recorded checks; rows of runs/signoff.csv written, replaced by the record runs of the next layouts before they were committed"
record-base-12,2026-12-23,92cdec7,signoff,0.161,0.000,0.060,1,0,972918,45.63,base revision of the repaired RTL laid out again at 8 threads (DEF f02e9847): --record --only the recorded checks pass; rows of runs/signoff.csv written; see record-repaired-01.rst
record-final-09,2026-12-23,92cdec7,signoff,0.294,0.000,0.068,12,0,1003728,47.08,final revision with spares at 8 threads (DEF abe61bdd): --record --only the recorded checks pass; rows of runs/signoff.csv written; see record-repaired-01.rst
record-fast-10,2026-12-23,92cdec7,signoff,0.291,0.000,0.050,0,0,1026785,48.16,fast revision at 8 threads (DEF 1f74f117): --record --only the recorded checks pass (latency 41); rows of runs/signoff.csv written; see record-repaired-01.rst
record-compact-04,2026-12-23,92cdec7,signoff,0.172,0.000,0.064,1,0,1003546,60.51,revision compact at 8 threads (DEF c1f7ab56): --record --only the recorded checks pass; rows of runs/signoff.csv written; see record-repaired-01.rst
mutants-tb-01,2026-12-23,4f37cf3,bench,,,,,,,,make -f tools/sim.mk mutants-tb on the repaired RTL: corners passes on the RTL and fails on hand mutants 1 (now on head_next) 5 16 and 3f; proofs of 3 92 and 108 pass and their bad inputs fail; 7 minutes at THREADS=2
handoff-10,2026-12-23,fa8194d,handoff,0.161,0.000,0.050,12,0,,,first release run of release 1.5: make signoff from a clean checkout: 83 minutes FAIL (exit 2); all four SIGNOFF PASS at the DEFs of record-repaired-01 but the final revision's own floorplan check failed (placement 43.9% against 41.5 +/- 2); mended in 53e3d73; see handoff-10.rst
signoff-base-12,2026-12-23,53e3d73,signoff,0.161,0.000,0.060,1,0,972918,45.63,base revision of the repaired RTL (DEF f02e9847) in the release run: SIGNOFF PASS at the release bars (30 checks); own checks pass; mutants 28 of 30 and 18 of 20; see handoff-11.rst
signoff-final-09,2026-12-23,53e3d73,signoff,0.294,0.000,0.068,12,0,1003728,47.08,final revision with spares (DEF abe61bdd) in the release run: SIGNOFF PASS (31 checks); own checks pass (placement 43.9% against 44.5 +/- 2); mutants 29 of 30 and 18 of 20; see handoff-11.rst
signoff-fast-09,2026-12-23,53e3d73,signoff,0.291,0.000,0.050,0,0,1026785,48.16,fast revision (DEF 1f74f117) in the release run: SIGNOFF PASS (31 checks); own checks pass; latency 41; see handoff-11.rst
signoff-compact-03,2026-12-23,53e3d73,signoff,0.172,0.000,0.064,1,0,1003546,60.51,revision compact (DEF c1f7ab56) in the release run: SIGNOFF PASS (31 checks); own checks pass; mutants 29 of 30 and 19 of 20; see handoff-11.rst
handoff-11,2026-12-23,53e3d73,handoff,0.161,0.000,0.050,12,0,,,release run of release 1.5: make signoff from a clean checkout: 99 minutes PASS (exit 0); all four SIGNOFF PASS at the DEFs of record-repaired-01; views equal sign-off to 0.0 ps; pins of base final and fast identical and compact's order equal to final's; see handoff-11.rst
ci-15,2026-12-23,53e3d73,ci,,,,,,,,.ci/run from a fresh clone with an empty home folder: exit 0 after 392 s
synth-repair-02,2026-12-23,de111fc,synth,,,,,,,,size of the start end and jump rules: base revision synthesized four times while the mend was written; 1669039 um2 with banks against 1667780 before (+1259); see synth-repair-02.rst
bench-repairs-02,2026-12-23,de111fc,bench,,,,,,,,the four new slot cases head_wrap silent_unflagged lost_stretch jump_backlog fail on the RTL of d665453 in base and final (260 56 7468 48 errors) and pass on de111fc; laps fails on both (skew beyond the bound); see bench-repairs-02.rst
signoff-base-13,2026-12-23,de111fc,signoff,0.118,0.000,0.062,3,0,978949,45.92,base revision of the mended RTL at 8 threads (DEF 1b540546): SIGNOFF FAIL on record alone (figures moved); every other check and own check passes; mutants 28 of 30 and 18 of 20; see record-repaired-02.rst
signoff-fast-10,2026-12-23,de111fc,signoff,0.278,0.000,0.091,0,0,1013264,47.52,fast revision at 8 threads (DEF 75360a4e): SIGNOFF FAIL on record and on frozen (run before the final layout existed); latency 41; see record-repaired-02.rst
signoff-final-10,2026-12-23,de111fc,signoff,0.155,0.000,0.037,9,0,1010020,47.37,final revision with spares at 8 threads (DEF 72a8623a): SIGNOFF FAIL on record alone; own checks pass; mutants 29 of 30 and 18 of 20; see record-repaired-02.rst
signoff-compact-04,2026-12-23,de111fc,signoff,0.343,0.000,0.092,1,0,996931,60.11,revision compact at 8 threads (DEF 05b4bbd2): SIGNOFF FAIL on record alone; own checks pass; see record-repaired-02.rst
record-base-13,2026-12-23,de111fc,signoff,0.118,0.000,0.062,3,0,978949,45.92,base revision of the mended RTL (DEF 1b540546): --record --only size routing power slack sdc exceptions goals: the six pass and write their rows of runs/signoff.csv; goals fails for want of the bench's figures; see record-repaired-02.rst
record-fast-11,2026-12-23,de111fc,signoff,0.278,0.000,0.091,0,0,1013264,47.52,fast revision (DEF 75360a4e): --record --only size routing power slack sdc exceptions pass; rows of runs/signoff.csv written; see record-repaired-02.rst
record-final-10,2026-12-23,de111fc,signoff,0.155,0.000,0.037,9,0,1010020,47.37,final revision with spares (DEF 72a8623a): --record --only size routing power slack sdc exceptions pass; rows of runs/signoff.csv written; see record-repaired-02.rst
record-compact-05,2026-12-23,de111fc,signoff,0.343,0.000,0.092,1,0,996931,60.11,revision compact (DEF 05b4bbd2): --record --only size routing power slack sdc exceptions pass; rows of runs/signoff.csv written; see record-repaired-02.rst
mutants-tb-02,2026-12-23,9a9865f,bench,,,,,,,,make -f tools/sim.mk mutants-tb on the mended RTL: corners passes on the RTL and fails on hand mutants 1 5 16 and 3f; proofs of 3 92 and 108 pass and their bad inputs fail; about 30 minutes on one core
signoff-base-14,2026-12-23,9a9865f,signoff,0.118,0.000,0.062,3,0,978949,45.92,base revision of the mended RTL (DEF 1b540546) in the release run: SIGNOFF PASS at the release bars (30 checks); own checks pass; mutants 28 of 30 and 19 of 20; see handoff-12.rst
signoff-final-11,2026-12-23,9a9865f,signoff,0.155,0.000,0.037,9,0,1010020,47.37,final revision with spares (DEF 72a8623a) in the release run: SIGNOFF PASS (31 checks); own checks pass (placement 44.1% against 44.5 +/- 2); mutants 29 of 30 and 19 of 20; see handoff-12.rst
signoff-fast-11,2026-12-23,9a9865f,signoff,0.278,0.000,0.091,0,0,1013264,47.52,fast revision (DEF 75360a4e) in the release run: SIGNOFF PASS (31 checks); own checks pass; latency 41; mutants 29 of 30 and 19 of 20; see handoff-12.rst
signoff-compact-05,2026-12-24,9a9865f,signoff,0.343,0.000,0.092,1,0,996931,60.11,revision compact (DEF 05b4bbd2) in the release run: SIGNOFF PASS (31 checks); own checks pass; mutants 29 of 30 and 19 of 20; see handoff-12.rst
handoff-12,2026-12-24,9a9865f,handoff,0.118,0.000,0.037,9,0,,,release run of release 1.6: make signoff from a clean clone: 225 minutes PASS (exit 0); all four SIGNOFF PASS at the DEFs of record-repaired-02; lock passed in each; views equal sign-off to within 0.1 ps; pins of base final and fast identical and compact's order equal to final's; see handoff-12.rst
ci-16,2026-12-24,f9a1b4c,ci,,,,,,,,.ci/run from a fresh clone with an empty home folder and a cleared environment (PATH alone): exit 0 after 908 s; lock not applicable (no locked limits beside the clone); a first run from 07d7759 with the same cleared environment failed in synthesis on an empty library path (FLOW_HOME unset); fixed in f9a1b4c
bench-laps-01,2026-12-24,7daca48,bench,,,,,,,,make -f tools/sim.mk bench-long: laps BENCH FAIL as listed (skew beyond the bound); laps_aligned BENCH PASS (264 data sets at DS_LEN 1 with lags up to 7 cycles and 264 at DS_LEN 2 with lags up to 23; 792 codewords latency-checked); laps_aligned on a copy of the RTL whose data-set tag keeps bit 7 at 0: BENCH FAIL (codeword out of order: tag data set 0 n 0 expected data set 128 n 0)
ci-17,2026-12-24,7daca48,ci,,,,,,,,.ci/run from a fresh clone with an empty home folder and a cleared environment (PATH alone): exit 0 after 1034 s with make bench-long on three other cores beside it; lock not applicable (no locked limits beside the clone)
bench-repairs-03,2026-12-24,980646c,bench,,,,,,,,slots cases return_hold and masked_long fail on the RTL of 455f530 (release 1.6) in base and final (193 and 1375 errors) and absent_long in base (1583); all pass on 980646c with the twelve runs of the sign-off list in base and final; see bench-repairs-03.rst
synth-repair-03,2026-12-24,980646c,synth,,,,,,,,base revision of the mend: 1708777 um2 with banks against 1669039 (+39738); a track has 86 flops against 72 (6567 um2 against 5132); see record-repaired-03.rst
record-base-14,2026-12-24,980646c,signoff,0.173,0.000,0.042,2,0,,48.23,base layout of the mend (DEF 25cfbdec): --record --only size routing power slack sdc exceptions pass and write their rows; utilization own check FAIL (48.23% against 44 +/- 2); see record-repaired-03.rst
record-final-11,2026-12-24,980646c,signoff,0.403,0.000,0.051,3,0,,49.48,final layout with spares (DEF 2ee1eaf1): --record --only size routing power slack sdc exceptions pass; utilization own check FAIL (49.48% against 48 at most); see record-repaired-03.rst
record-fast-12,2026-12-24,980646c,signoff,0.356,0.000,0.060,0,0,,50.15,fast layout (DEF 4e54ae14): --record --only size routing power slack sdc exceptions pass; utilization own check FAIL (50.15% against 50 at most); see record-repaired-03.rst
record-compact-06,2026-12-24,980646c,signoff,0.289,0.000,0.100,1,0,,63.37,compact layout (DEF 3e6e7829): --record --only size routing power slack sdc exceptions pass; utilization own check FAIL (63.37% against 60 +/- 2); see record-repaired-03.rst
signoff-base-15,2026-12-24,fa78666,signoff,0.173,0.000,0.042,2,0,1028340,48.23,base layout (DEF 25cfbdec): SIGNOFF FAIL on record alone (cell area and timed endpoints still at release 1.6's); 29 checks pass; mutants 28 of 30 and 19 of 20; own checks fail on utilization alone; see record-repaired-03.rst
record-base-15,2026-12-24,47d5b6f,signoff,,,,,,1028340,,base layout: --record --only placement constrained pass and write cell area and timed endpoints (56252); see record-repaired-03.rst
record-final-12,2026-12-24,47d5b6f,signoff,,,,,,1054890,,final layout: --record --only placement constrained pass (57146 timed endpoints); see record-repaired-03.rst
record-fast-13,2026-12-24,47d5b6f,signoff,,,,,,1069210,,fast layout: --record --only placement constrained pass (58129 timed endpoints); see record-repaired-03.rst
record-compact-07,2026-12-24,65e0f3e,signoff,,,,,,1051050,,compact layout: --record --only placement constrained pass (57146 timed endpoints); see record-repaired-03.rst
mutants-tb-03,2026-12-24,980646c,mutants,,,,,,,,make -f tools/sim.mk mutants-tb on the RTL of the mend (85 minutes on 3 cores beside the record runs): BENCH PASS on the RTL and BENCH FAIL on mutants 1 5 16 and 3f in corners; the properties of 3 92 and 108 proved and each bad input fails
signoff-final-12,2026-12-24,65e0f3e,signoff,0.403,0.000,0.051,3,0,1054887,49.48,final layout with spares (DEF 2ee1eaf1) at -j 8 beside the record runs: SIGNOFF PASS (31 passed) in 60 minutes; mutants 29 of 30 and 19 of 20 (survivors 24 fresh_jump and 94); own checks and targets fail on utilization alone; see record-repaired-03.rst
signoff-compact-06,2026-12-24,9a5816c,signoff,0.289,0.000,0.100,1,0,1051050,63.37,compact layout (DEF 3e6e7829) at -j 14 alone: SIGNOFF PASS (31 passed) in 25 minutes; mutants 29 of 30 and 19 of 20; own checks and targets fail on utilization alone (63.37% and placement 59.5%); see record-repaired-03.rst
signoff-fast-12,2026-12-24,9a5816c,signoff,0.356,0.000,0.060,0,0,1069208,50.15,fast layout (DEF 4e54ae14) at -j 14 alone: SIGNOFF PASS (31 passed) in 22 minutes; latency 41; mutants 29 of 30 and 19 of 20 (survivors 25 fresh_jump and 94); own checks and targets fail on utilization alone (50.15% and placement 46.9%); see record-repaired-03.rst
handoff-13,2026-12-24,9a5816c,handoff,,,,,,,,make handoff-all and make handoff-check on the four layouts of the mend: views in a fresh session equal the sign-off slack in every mode at both corners (0.0 ps); 672 of 672 port slacks the same with the delivered SDC; pins of base final and fast identical and compact's order equal to final's; exit 0
signoff-base-16,2026-12-24,9a5816c,signoff,0.173,0.000,0.042,2,0,1028340,48.23,base layout (DEF 25cfbdec) at -j 14 alone after the second record step: SIGNOFF PASS (30 passed) in 27 minutes; mutants 28 of 30 and 19 of 20 (survivors 4 24 and 94); own checks and targets fail on utilization alone (48.23% and placement 45.6%); see record-repaired-03.rst
ci-18,2026-12-24,cd20c09,ci,,,,,,,,.ci/run from a fresh clone with an empty home folder and a cleared environment (PATH alone) on 6 cores beside the base sign-off: exit 2 after 1199 s; check-floorplan fails on the base placement's utilization (45.6% against 41.5 +/- 2) and stops ci-flow before check-floorplan-test (place equiv and early passed before it); the register and bridge unit tests and signoff's design bench coverage and mutants checks on base and design and bench on final and fast pass; lock N/A
area-base-01,2026-12-24,e7435cd,place,,,,,,973420,45.66,"base layout of commit 980646c's RTL in a working copy with GPL_KEEP_OVERFLOW 0 at 7 threads: timing-driven placement keeps none of its buffers and the placement's repair_design inserts 6,653 in their place; placed area 1,893,749 against 1,892,464 um2 with banks; no gain; see area-base-01.rst"
area-base-02,2026-12-24,e7435cd,place,,,,,,,45.63,"bank constant pins share tie cells (flow/share_ties.tcl in the working copy; 2,288 pins on 368 cells, 1,920 cells removed) in the placements of area-base-03 and area-base-04: the setup repair gives each pin its own tie cell again (RSZ-9912) at spans of 5 to 40 um; script dropped; see area-base-01.rst"
area-base-03,2026-12-24,e7435cd,signoff,0.393,,0.056,,,1015267,47.62,"as the record with HOLD_SLACK_MARGIN 0.05 ns at 7 threads: 1,619 hold cells (14,308 um2) against 3,435 (30,348 um2); 13,073 um2 less routed; make signoff-quick: slack and electrical pass; not applied; see area-base-01.rst"
area-base-04,2026-12-24,e7435cd,signoff,-0.157,,0.059,,,1002082,47.00,"as area-base-03 with synthesis at effort high (1,693,563 um2 with banks, 15,214 less): the flow's timer +0.30 ns after the ECO but make signoff-quick fails setup at the slow corner by 0.157 ns; see area-base-01.rst"
area-base-05,2026-12-24,e7435cd,signoff,0.123,,0.038,,,1015587,47.63,as area-base-03 with set_opt_config -spend_slack 1 and SETUP_SLACK_MARGIN 0.45 ns: no area back (364 more hold cells and 431 more clock buffers); make signoff-quick passes; see area-base-01.rst
area-base-06,2026-12-24,e7435cd,signoff,0.439,,0.032,,,1013368,47.53,"as area-base-03 with set_opt_config -area_per_period 0.3: 1,899 um2 less than area-base-03; make signoff-quick passes; see area-base-01.rst"
ci-19,2026-12-24,4b7f2c8,ci,,,,,,,,".ci/run from a fresh clone with an empty home folder and a cleared environment (PATH alone), alone on the machine: exit 0 after 1490 s; check-floorplan reports the base placement 45.6% against 41.5 +/- 2 as OPEN (signoff/pending utilization-place-base) and passes; check-floorplan-test, equiv, early, the register and bridge unit tests, signoff design bench coverage mutants on base and design bench on final and fast pass; lock N/A"
bench-reset-idle-01,2026-12-25,1c7c0c8,bench,,,,,,,,"reset_core ends with a core reset swept over the 16 clk edges up to the idle flush's irq, and the four-state run reads every register after the resets and at its end: both pass on rtl/ in base and final, and mutant idle (ev_idle without its reset) fails both (IRQ_STATUS 0x8, IDLE_COUNT 1 and irq high at offset 40; IDLE_COUNT unknown); see bench-reset-idle-01.rst"
mutants-tb-04,2026-12-25,87c7425,mutants,,,,,,,,"make -f tools/sim.mk mutants-caught (5805 s on 3 cores beside other runs): BENCH PASS on the RTL and BENCH FAIL on mutants 1 5 16 3f in corners and idle and idlef in reset_core; proofs not run again (RTL unchanged)"
ci-20,2026-12-25,d4e2e3f,ci,,,,,,,,".ci/run from a fresh clone with an empty home folder and a cleared environment (PATH alone), beside mutants-tb-04: exit 0 after 1289 s; check-fourstate and check-fourstate-test pass; check-floorplan reports the base placement 45.6% as OPEN and passes; signoff bench 16 of 16 in base final and fast; coverage 99.6% and 99.8%; mutants 28 of 30 and 19 of 20 (survivors 4 24 94); lock N/A"
gatesim-base-01,2026-12-25,3fc9f34,gatesim,,,,,,,,"layout rebuilt in an empty build folder (routed DEF 25cfbdec as record-repaired-03; 491 s to GDS at 8 threads); signoff --only gatesim -j 4 with the bench of 1c7c0c8: PASS 24 of 24 in 995 s"
gatesim-final-01,2026-12-25,3fc9f34,gatesim,,,,,,,,"layout rebuilt (routed DEF 2ee1eaf1; 527 s); signoff --only gatesim -j 4: PASS 24 of 24 in 1456 s"
gatesim-fast-01,2026-12-25,3fc9f34,gatesim,,,,,,,,"layout rebuilt (routed DEF 4e54ae14; 501 s); signoff --only gatesim -j 4: PASS 24 of 24 in 1367 s"
gatesim-compact-01,2026-12-25,3fc9f34,gatesim,,,,,,,,"layout rebuilt (routed DEF 3e6e7829; 903 s beside other runs); signoff --only gatesim -j 3: PASS 24 of 24 in 1437 s"
mutcov-final-01,2026-12-25,3fc9f34,mutants,,,,,,,,"signoff --only mutants,coverage -j 4 with the bench of 1c7c0c8: PASS; lines 99.6% branches 99.8%; mutants 29 of 30 and 19 of 20 (survivors 24 and 94)"
mutcov-fast-01,2026-12-25,3fc9f34,mutants,,,,,,,,"signoff --only mutants,coverage -j 4: PASS; lines 99.6% branches 99.8%; mutants 29 of 30 and 19 of 20 (survivors 25 and 94)"
mutcov-compact-01,2026-12-25,3fc9f34,mutants,,,,,,,,"signoff --only mutants,coverage -j 6: PASS; lines 99.6% branches 99.8%; mutants 29 of 30 and 19 of 20 (survivors 24 and 94)"
hold-cases-01,2026-12-26,aa32304,bench,,,,,,,,"far_start_300 far_start_250 jump_in_hold_8 jump_in_hold_24 fail on the RTL of 980646c in base and final and pass on a4f6090; jump_in_hold_three (run hold_three) fails on both; with the bench of aa32304 the four fail on 980646c (base) and pass on a4f6090, and copies with survivors 29 and 100 fail jump_in_hold_8; mutants-proved proves 3 92 108 again; see hold-cases-01.rst"
synth-mend-01,2026-12-26,a4f6090,synth,,,,,,,,base revision of the far-start and second-range mend: 1778716 um2 with banks against 1708777 (+69939); 18 flops more a track; see record-mend-01.rst
record-base-16,2026-12-26,a4f6090,signoff,0.192,0.000,0.055,9,0,,52.22,base layout (DEF d45eeba4): --record --only size routing power slack sdc exceptions pass; see record-mend-01.rst
record-base-17,2026-12-26,a4f6090,signoff,,,,,,1113319,,base layout: --record --only placement constrained pass (60156 timed endpoints); see record-mend-01.rst
record-final-13,2026-12-26,a4f6090,signoff,0.044,0.000,0.080,2,0,1148740,53.88,final layout with spares (DEF 0af2f633): --record --only size routing power slack sdc exceptions placement constrained pass; see record-mend-01.rst
record-fast-14,2026-12-26,a4f6090,signoff,0.295,0.000,0.094,3,0,1158734,54.35,fast layout (DEF 6d1161b1): --record --only size routing power slack sdc exceptions placement constrained pass; see record-mend-01.rst
record-compact-08,2026-12-26,a4f6090,signoff,-0.120,,0.027,1,0,1137900,,compact layout before its setup repair: --record ... FAIL on slack (-0.11965 ns at u_slot.desc_absent[3]; 6 ends miss by 0.455 ns in all); see record-mend-01.rst
record-compact-09,2026-12-26,c5c1323,signoff,0.286,0.000,0.027,1,0,1138600,68.61,compact layout after the setup repair at 0.6 ns margin (DEF 063db18d): --record --only size routing power slack sdc exceptions placement constrained pass; see record-mend-01.rst
ci-21,2026-12-26,c5c1323,ci,,,,,,,,".ci/run from a fresh clone with an empty home folder and a cleared environment (PATH alone), beside the final layout's sign-off: exit 0 after 1983 s; check-floorplan reports the base placement 49.0% as OPEN and passes; signoff bench 16 of 16 in base final and fast; coverage 99.2% and 99.3%; mutants 27 of 30 and 18 of 20 (survivors 4 27 29 94 100); lock N/A"
signoff-base-17,2026-12-26,c5c1323,signoff,0.192,0.000,0.055,9,0,1113319,52.22,"base layout (DEF d45eeba4) at -j 11 beside record runs and the compact ECO: SIGNOFF PASS (30 passed) in 45 minutes; mutants 27 of 30 and 18 of 20 (survivors 4 27 29 94 100); own checks and targets pass with utilization OPEN (52.22% and placement 49.0%); see record-mend-01.rst"
signoff-final-13,2026-12-26,c5c1323,signoff,0.044,0.000,0.080,2,0,1148740,53.88,"final layout with spares (DEF 0af2f633) at -j 12 beside CI and the hand-off views: SIGNOFF PASS (31 passed) in 51 minutes; mutants 28 of 30 and 18 of 20 (survivors 27 29 94 100); own checks and targets pass with utilization OPEN (53.88% and placement 50.0%); see record-mend-01.rst"
signoff-fast-13,2026-12-26,aa32304,signoff,0.295,0.000,0.094,3,0,1158734,54.35,"fast layout (DEF 6d1161b1) at -j 14 beside the hand-off check and mutants runs: SIGNOFF PASS (31 passed) in 36 minutes; latency 41; mutants 29 of 30 and 19 of 20 (survivors 28 fresh_jump and 94); own checks and targets pass with utilization OPEN (54.35% and placement 51.7%); see record-mend-01.rst"
handoff-14,2026-12-26,c5c1323,handoff,,,,,,,,"make handoff-all and make handoff-check on the four layouts of the mend: views in a fresh session equal the sign-off slack (signoff-base-17, signoff-final-13, record-fast-14, record-compact-09) in every mode at both corners (0.0 ps); 672 of 672 port slacks the same with the delivered SDC; pins of base final and fast identical and compact's order equal to final's; exit 0"
mutants-base-hold-01,2026-12-26,aa32304,mutants,,,,,,,,"signoff run signoff/ondes_rsd.toml --only mutants -j 4 with the bench of aa32304 on the base layout of signoff-base-17: PASS; 28 of 30 and 19 of 20 (survivors 4 27 fresh_jump and 94; 29 and 100 caught)"
mutants-final-hold-01,2026-12-26,aa32304,mutants,,,,,,,,"signoff run signoff/ondes_rsd_final.toml --only mutants -j 3 with the bench of aa32304 on the final layout of signoff-final-13: PASS; 29 of 30 and 19 of 20 (survivors 27 fresh_jump and 94; 29 and 100 caught)"
signoff-compact-07,2026-12-26,aa32304,signoff,0.286,0.000,0.027,1,0,1138638,68.61,"compact layout after its setup repair (DEF 063db18d) at -j 14 beside the final mutants run: SIGNOFF PASS (31 passed) in 40 minutes; mutants 29 of 30 and 19 of 20 (survivors 27 fresh_jump and 94); own checks and targets pass with utilization OPEN (68.61% and placement 64.2%); capture flops 19.0 um; see record-mend-01.rst"
