name,figure,value
ondes_rsd-base,bench_cycles_per_codeword,16
ondes_rsd-base,bench_latency_cycles,40
ondes_rsd-base,bench_recovery_cycles,2275
ondes_rsd-base,bench_skew_latency_cycles,40
ondes_rsd-base,cell_area_um2,953144
ondes_rsd-base,core_area_um2,3.0524e+06
ondes_rsd-base,die_area_um2,3.12768e+06
ondes_rsd-base,die_aspect,1.24958
ondes_rsd-base,excepted_endpoints,356
ondes_rsd-base,exceptions,13
ondes_rsd-base,hold_slack_ns,0.100667
ondes_rsd-base,max_delays_ns,7.5
ondes_rsd-base,period_ns,7.518
ondes_rsd-base,power_mw,67.9602
ondes_rsd-base,setup_slack_ns,0.392379
ondes_rsd-base,synth_cells,43908
ondes_rsd-base,timed_endpoints,34371
ondes_rsd-base,wire_length_um,3.80579e+06
ondes_rsd-final,bench_cycles_per_codeword,16
ondes_rsd-final,bench_latency_cycles,40
ondes_rsd-final,bench_recovery_cycles,2275
ondes_rsd-final,bench_skew_latency_cycles,40
ondes_rsd-final,cell_area_um2,978305
ondes_rsd-final,core_area_um2,3.0524e+06
ondes_rsd-final,die_area_um2,3.12768e+06
ondes_rsd-final,die_aspect,1.24958
ondes_rsd-final,excepted_endpoints,356
ondes_rsd-final,exceptions,13
ondes_rsd-final,hold_slack_ns,0.119005
ondes_rsd-final,max_delays_ns,7.5
ondes_rsd-final,period_ns,7.518
ondes_rsd-final,power_mw,67.8993
ondes_rsd-final,setup_slack_ns,0.336009
ondes_rsd-final,synth_cells,44906
ondes_rsd-final,timed_endpoints,34964
ondes_rsd-final,wire_length_um,3.89092e+06
