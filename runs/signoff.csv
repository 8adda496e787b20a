name,figure,value
window_fetch,bench_b_rows_cycles_per_macroblock,407.4
window_fetch,bench_cycles_per_macroblock,368
window_fetch,bench_high_motion_cycles_per_macroblock,420.3
window_fetch,bench_hit_latency_cycles,11
window_fetch,bench_small_partitions_cycles_per_macroblock,430.1
window_fetch,cell_area_um2,1.24562e+06
window_fetch,core_area_um2,4.45154e+06
window_fetch,die_area_um2,4.6464e+06
window_fetch,excepted_endpoints,5126
window_fetch,exceptions,8
window_fetch,hold_slack_ns,0.099041
window_fetch,max_delays_ns,7.5
window_fetch,period_ns,8.695
window_fetch,power_mw,47.8326
window_fetch,setup_slack_ns,0.011688
window_fetch,synth_cells,41204
window_fetch,timed_endpoints,55555
window_fetch,wire_length_um,5.13773e+06
window_fetch-eco,bench_b_rows_cycles_per_macroblock,397.7
window_fetch-eco,bench_cycles_per_macroblock,357.4
window_fetch-eco,bench_high_motion_cycles_per_macroblock,407.8
window_fetch-eco,bench_hit_latency_cycles,11
window_fetch-eco,bench_lag_hit_latency_cycles,10
window_fetch-eco,bench_small_partitions_cycles_per_macroblock,430.5
window_fetch-eco,cell_area_um2,1.24562e+06
window_fetch-eco,core_area_um2,4.45154e+06
window_fetch-eco,die_area_um2,4.6464e+06
window_fetch-eco,eco_cells_changed,0
window_fetch-eco,excepted_endpoints,5138
window_fetch-eco,exceptions,8
window_fetch-eco,hold_slack_ns,0.099041
window_fetch-eco,max_delays_ns,7.5
window_fetch-eco,period_ns,8.695
window_fetch-eco,power_mw,49.2038
window_fetch-eco,setup_slack_ns,0.022254
window_fetch-eco,synth_cells,41308
window_fetch-eco,timed_endpoints,55809
window_fetch-eco,wire_length_um,5.14819e+06
