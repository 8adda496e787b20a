name,figure,value
window_fetch,bench_b_rows_cycles_per_macroblock,407.4
window_fetch,bench_cycles_per_macroblock,368
window_fetch,bench_high_motion_cycles_per_macroblock,420.3
window_fetch,bench_hit_latency_cycles,11
window_fetch,bench_small_partitions_cycles_per_macroblock,430.1
window_fetch,cell_area_um2,1.21862e+06
window_fetch,core_area_um2,4.45154e+06
window_fetch,die_area_um2,4.6464e+06
window_fetch,excepted_endpoints,5116
window_fetch,exceptions,8
window_fetch,hold_slack_ns,0.098501
window_fetch,max_delays_ns,7.5
window_fetch,period_ns,8.695
window_fetch,power_mw,56.7569
window_fetch,setup_slack_ns,0.470907
window_fetch,synth_cells,40792
window_fetch,timed_endpoints,55555
window_fetch,wire_length_um,5.044e+06
