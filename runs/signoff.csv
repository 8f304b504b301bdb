name,figure,value
ondes_rsd-base,bench_cycles_per_codeword,16
ondes_rsd-base,bench_latency_cycles,40
ondes_rsd-base,bench_recovery_cycles,2275
ondes_rsd-base,bench_skew_latency_cycles,40
ondes_rsd-base,cell_area_um2,1.11332e+06
ondes_rsd-base,core_area_um2,3.0524e+06
ondes_rsd-base,die_area_um2,3.12768e+06
ondes_rsd-base,die_aspect,1.24958
ondes_rsd-base,excepted_endpoints,5935
ondes_rsd-base,exceptions,17
ondes_rsd-base,hold_slack_ns,0.054635
ondes_rsd-base,max_delays_ns,7.5
ondes_rsd-base,period_ns,7.518
ondes_rsd-base,power_mw,70.9605
ondes_rsd-base,setup_slack_ns,0.192158
ondes_rsd-base,synth_cells,51990
ondes_rsd-base,timed_endpoints,60156
ondes_rsd-base,wire_length_um,4.53915e+06
ondes_rsd-compact,bench_cycles_per_codeword,16
ondes_rsd-compact,bench_latency_cycles,40
ondes_rsd-compact,bench_recovery_cycles,2275
ondes_rsd-compact,bench_skew_latency_cycles,40
ondes_rsd-compact,cell_area_um2,1.13864e+06
ondes_rsd-compact,core_area_um2,2.57881e+06
ondes_rsd-compact,die_area_um2,2.64798e+06
ondes_rsd-compact,die_aspect,1.20213
ondes_rsd-compact,excepted_endpoints,5953
ondes_rsd-compact,exceptions,17
ondes_rsd-compact,hold_slack_ns,0.026955
ondes_rsd-compact,max_delays_ns,7.5
ondes_rsd-compact,period_ns,7.518
ondes_rsd-compact,power_mw,69.7892
ondes_rsd-compact,setup_slack_ns,0.285772
ondes_rsd-compact,synth_cells,52771
ondes_rsd-compact,timed_endpoints,61050
ondes_rsd-compact,wire_length_um,3.97592e+06
ondes_rsd-fast,bench_cycles_per_codeword,16
ondes_rsd-fast,bench_latency_cycles,41
ondes_rsd-fast,bench_recovery_cycles,2259
ondes_rsd-fast,bench_skew_latency_cycles,41
ondes_rsd-fast,cell_area_um2,1.15873e+06
ondes_rsd-fast,core_area_um2,3.0524e+06
ondes_rsd-fast,die_area_um2,3.12768e+06
ondes_rsd-fast,die_aspect,1.24958
ondes_rsd-fast,excepted_endpoints,5955
ondes_rsd-fast,exceptions,17
ondes_rsd-fast,hold_slack_ns,0.0936
ondes_rsd-fast,max_delays_ns,6.667
ondes_rsd-fast,period_ns,6.667
ondes_rsd-fast,power_mw,79.0625
ondes_rsd-fast,setup_slack_ns,0.294809
ondes_rsd-fast,synth_cells,52559
ondes_rsd-fast,timed_endpoints,62033
ondes_rsd-fast,wire_length_um,4.43287e+06
ondes_rsd-final,bench_cycles_per_codeword,16
ondes_rsd-final,bench_latency_cycles,40
ondes_rsd-final,bench_recovery_cycles,2275
ondes_rsd-final,bench_skew_latency_cycles,40
ondes_rsd-final,cell_area_um2,1.14874e+06
ondes_rsd-final,core_area_um2,3.0524e+06
ondes_rsd-final,die_area_um2,3.12768e+06
ondes_rsd-final,die_aspect,1.24958
ondes_rsd-final,excepted_endpoints,5953
ondes_rsd-final,exceptions,17
ondes_rsd-final,hold_slack_ns,0.080144
ondes_rsd-final,max_delays_ns,7.5
ondes_rsd-final,period_ns,7.518
ondes_rsd-final,power_mw,71.5863
ondes_rsd-final,setup_slack_ns,0.044408
ondes_rsd-final,synth_cells,52771
ondes_rsd-final,timed_endpoints,61050
ondes_rsd-final,wire_length_um,4.52154e+06
ondes_rsd-final_eco,bench_cycles_per_codeword,16
ondes_rsd-final_eco,bench_latency_cycles,40
ondes_rsd-final_eco,bench_recovery_cycles,2275
ondes_rsd-final_eco,bench_skew_latency_cycles,40
ondes_rsd-final_eco,cell_area_um2,980741
ondes_rsd-final_eco,core_area_um2,3.0524e+06
ondes_rsd-final_eco,die_area_um2,3.12768e+06
ondes_rsd-final_eco,die_aspect,1.24958
ondes_rsd-final_eco,excepted_endpoints,6153
ondes_rsd-final_eco,exceptions,17
ondes_rsd-final_eco,hold_slack_ns,0.061512
ondes_rsd-final_eco,max_delays_ns,7.5
ondes_rsd-final_eco,period_ns,7.518
ondes_rsd-final_eco,power_mw,68.0147
ondes_rsd-final_eco,setup_slack_ns,0.335659
ondes_rsd-final_eco,synth_cells,45146
ondes_rsd-final_eco,timed_endpoints,53834
ondes_rsd-final_eco,wire_length_um,3.9538e+06
ondes_rsd-final_metal,bench_cycles_per_codeword,16
ondes_rsd-final_metal,bench_latency_cycles,40
ondes_rsd-final_metal,bench_recovery_cycles,2275
ondes_rsd-final_metal,bench_skew_latency_cycles,40
ondes_rsd-final_metal,cell_area_um2,992673
ondes_rsd-final_metal,core_area_um2,3.0524e+06
ondes_rsd-final_metal,die_area_um2,3.12768e+06
ondes_rsd-final_metal,die_aspect,1.24958
ondes_rsd-final_metal,excepted_endpoints,6153
ondes_rsd-final_metal,exceptions,17
ondes_rsd-final_metal,hold_slack_ns,0.061494
ondes_rsd-final_metal,max_delays_ns,7.5
ondes_rsd-final_metal,period_ns,7.518
ondes_rsd-final_metal,power_mw,68.0824
ondes_rsd-final_metal,setup_slack_ns,0.337166
ondes_rsd-final_metal,synth_cells,44934
ondes_rsd-final_metal,timed_endpoints,53834
ondes_rsd-final_metal,wire_length_um,3.96576e+06
ondes_rsd-final_spare,bench_cycles_per_codeword,16
ondes_rsd-final_spare,bench_latency_cycles,40
ondes_rsd-final_spare,bench_recovery_cycles,2275
ondes_rsd-final_spare,bench_skew_latency_cycles,40
ondes_rsd-final_spare,cell_area_um2,992673
ondes_rsd-final_spare,core_area_um2,3.0524e+06
ondes_rsd-final_spare,die_area_um2,3.12768e+06
ondes_rsd-final_spare,die_aspect,1.24958
ondes_rsd-final_spare,excepted_endpoints,6153
ondes_rsd-final_spare,exceptions,17
ondes_rsd-final_spare,hold_slack_ns,0.061541
ondes_rsd-final_spare,max_delays_ns,7.5
ondes_rsd-final_spare,period_ns,7.518
ondes_rsd-final_spare,power_mw,68.0809
ondes_rsd-final_spare,setup_slack_ns,0.337166
ondes_rsd-final_spare,synth_cells,45146
ondes_rsd-final_spare,timed_endpoints,53834
ondes_rsd-final_spare,wire_length_um,3.96295e+06
