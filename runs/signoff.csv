name,figure,value
l1d,bench_hit_latency_cycles,6
l1d,bench_l2_requests_per_kcycle,1000
l1d,bench_peak_sectors_per_kcycle,4000
l1d,bench_sustained_loads_per_kcycle,3461
l1d,cell_area_um2,8940.69
l1d,core_area_um2,118748
l1d,die_area_um2,119297
l1d,excepted_endpoints,0
l1d,exceptions,6
l1d,hold_slack_ns,0.003767
l1d,period_ns,0.952
l1d,power_mw,217.34
l1d,setup_slack_ns,0.006948
l1d,synth_cells,32253
l1d,timed_endpoints,52660
l1d,wire_length_um,1.63205e+06
l1d_bank,bench_hit_latency_cycles,6
l1d_bank,bench_l2_requests_per_kcycle,1000
l1d_bank,bench_peak_sectors_per_kcycle,4000
l1d_bank,bench_sustained_loads_per_kcycle,3461
l1d_bank,cell_area_um2,3126.05
l1d_bank,core_area_um2,10336.2
l1d_bank,die_area_um2,17235.5
l1d_bank,excepted_endpoints,0
l1d_bank,exceptions,2
l1d_bank,hold_slack_ns,0.010025
l1d_bank,period_ns,0.952
l1d_bank,power_mw,43.2116
l1d_bank,setup_slack_ns,0.046011
l1d_bank,synth_cells,14561
l1d_bank,timed_endpoints,21542
l1d_bank,wire_length_um,169536
l1d_bank_eco,bench_hit_latency_cycles,6
l1d_bank_eco,bench_l2_requests_per_kcycle,1000
l1d_bank_eco,bench_new_id_wait_cycles,217
l1d_bank_eco,bench_peak_sectors_per_kcycle,4000
l1d_bank_eco,bench_sustained_loads_per_kcycle,3461
l1d_bank_eco,cell_area_um2,3136.51
l1d_bank_eco,core_area_um2,10336.2
l1d_bank_eco,die_area_um2,17235.5
l1d_bank_eco,excepted_endpoints,0
l1d_bank_eco,exceptions,2
l1d_bank_eco,hold_slack_ns,0.004268
l1d_bank_eco,period_ns,0.952
l1d_bank_eco,power_mw,44.0573
l1d_bank_eco,setup_slack_ns,0.042187
l1d_bank_eco,synth_cells,14499
l1d_bank_eco,timed_endpoints,21542
l1d_bank_eco,wire_length_um,168481
l1d_bank_layout_eco,bench_hit_latency_cycles,6
l1d_bank_layout_eco,bench_l2_requests_per_kcycle,1000
l1d_bank_layout_eco,bench_new_id_wait_cycles,217
l1d_bank_layout_eco,bench_peak_sectors_per_kcycle,4000
l1d_bank_layout_eco,bench_sustained_loads_per_kcycle,3461
l1d_bank_layout_eco,cell_area_um2,3189.62
l1d_bank_layout_eco,core_area_um2,10336.2
l1d_bank_layout_eco,die_area_um2,17235.5
l1d_bank_layout_eco,excepted_endpoints,0
l1d_bank_layout_eco,exceptions,2
l1d_bank_layout_eco,hold_slack_ns,0.009257
l1d_bank_layout_eco,period_ns,0.952
l1d_bank_layout_eco,power_mw,44.2383
l1d_bank_layout_eco,setup_slack_ns,0.050509
l1d_bank_layout_eco,synth_cells,14499
l1d_bank_layout_eco,timed_endpoints,21542
l1d_bank_layout_eco,wire_length_um,174201
l1d_eco,bench_hit_latency_cycles,6
l1d_eco,bench_l2_requests_per_kcycle,1000
l1d_eco,bench_new_id_wait_cycles,217
l1d_eco,bench_peak_sectors_per_kcycle,4000
l1d_eco,bench_sustained_loads_per_kcycle,3461
l1d_eco,cell_area_um2,9102.44
l1d_eco,core_area_um2,118748
l1d_eco,die_area_um2,119297
l1d_eco,excepted_endpoints,0
l1d_eco,exceptions,6
l1d_eco,hold_slack_ns,0.004351
l1d_eco,period_ns,0.952
l1d_eco,power_mw,211.077
l1d_eco,setup_slack_ns,0.006665
l1d_eco,synth_cells,32048
l1d_eco,timed_endpoints,52684
l1d_eco,wire_length_um,1.62246e+06
l1d_layout_eco,bench_hit_latency_cycles,6
l1d_layout_eco,bench_l2_requests_per_kcycle,1000
l1d_layout_eco,bench_peak_sectors_per_kcycle,4000
l1d_layout_eco,bench_sustained_loads_per_kcycle,3461
l1d_layout_eco,cell_area_um2,8942.95
l1d_layout_eco,core_area_um2,118748
l1d_layout_eco,die_area_um2,119297
l1d_layout_eco,excepted_endpoints,0
l1d_layout_eco,exceptions,6
l1d_layout_eco,hold_slack_ns,0.003767
l1d_layout_eco,period_ns,0.952
l1d_layout_eco,power_mw,230.889
l1d_layout_eco,setup_slack_ns,0.008807
l1d_layout_eco,synth_cells,31830
l1d_layout_eco,timed_endpoints,52660
l1d_layout_eco,wire_length_um,1.63242e+06
