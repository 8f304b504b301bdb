name,figure,value
ondes_rsd-base,bench_cycles_per_codeword,16
ondes_rsd-base,bench_latency_cycles,40
ondes_rsd-base,bench_recovery_cycles,2275
ondes_rsd-base,bench_skew_latency_cycles,40
ondes_rsd-base,cell_area_um2,929343
ondes_rsd-base,core_area_um2,3.0524e+06
ondes_rsd-base,die_area_um2,3.12768e+06
ondes_rsd-base,excepted_endpoints,356
ondes_rsd-base,exceptions,13
ondes_rsd-base,hold_slack_ns,0.114007
ondes_rsd-base,max_delays_ns,7.5
ondes_rsd-base,period_ns,7.518
ondes_rsd-base,power_mw,66.1944
ondes_rsd-base,setup_slack_ns,0.462811
ondes_rsd-base,synth_cells,42616
ondes_rsd-base,timed_endpoints,33210
ondes_rsd-base,wire_length_um,3.66399e+06
