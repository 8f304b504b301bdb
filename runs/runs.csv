run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,util_pct,note
place-base-01,2026-12-20,none,place,-2.271,-162.415,-0.453,0.0984,,880777,44.9,first placement of the full RTL; no timing repair before the clock tree
place-base-02,2026-12-20,none,place,0.675,0.000,-0.458,0.0991,,868461,44.3,timing-driven global placement and setup repair after placement buffering
place-base-03,2026-12-20,none,place,0.916,0.000,-0.462,0.0998,,866528,42.5,core grown to 1538.88 x 1924.02 um so that the clock tree and hold repair end near 44%
cts-base-01,2026-12-20,none,cts,0.952,0.000,0.098,,,899182,44.1,tree and hold repair on place-base-03; parasitics estimated from placement
place-base-04,2026-12-20,none,place,0.954,0.000,-0.458,0.0996,,877954,43.0,later copy of rtl/ (42660 cells and 7326 flops); same flow as place-base-03
r01-synth,2026-12-20,01c238f,synth,-1.118,-104.307,,,,707000,,first synthesis; CHIEN_W 6; slack by ideal wires before repair; see r01_first_synthesis.rst
