name,figure,value
dmc_sw,bench_idle_from_ns,989916
dmc_sw,bench_idle_to_ns,1.00592e+06
dmc_sw,bench_lane_throughput_pct,100
dmc_sw,bench_latency_cycles,12
dmc_sw,bench_peak_from_ns,450220
dmc_sw,bench_peak_to_ns,469420
dmc_sw,cell_area_um2,1.29181e+06
dmc_sw,core_area_um2,3.23123e+06
dmc_sw,die_area_um2,3.2568e+06
dmc_sw,excepted_endpoints,0
dmc_sw,exceptions,4
dmc_sw,hold_slack_ns,0.09712
dmc_sw,period_ns,8
dmc_sw,power_mw,114.155
dmc_sw,setup_slack_ns,0.146551
dmc_sw,synth_cells,80165
dmc_sw,timed_endpoints,28606
dmc_sw,wire_length_um,5.6325e+06
dmc_sw_eco,bench_idle_from_ns,989916
dmc_sw_eco,bench_idle_to_ns,1.00592e+06
dmc_sw_eco,bench_lane_throughput_pct,100
dmc_sw_eco,bench_latency_cycles,12
dmc_sw_eco,bench_peak_from_ns,450220
dmc_sw_eco,bench_peak_to_ns,469420
dmc_sw_eco,cell_area_um2,1.27754e+06
dmc_sw_eco,core_area_um2,3.23123e+06
dmc_sw_eco,die_area_um2,3.2568e+06
dmc_sw_eco,excepted_endpoints,0
dmc_sw_eco,exceptions,4
dmc_sw_eco,hold_slack_ns,0.103593
dmc_sw_eco,period_ns,8
dmc_sw_eco,power_mw,114.235
dmc_sw_eco,setup_slack_ns,0.018651
dmc_sw_eco,synth_cells,79537
dmc_sw_eco,timed_endpoints,28520
dmc_sw_eco,wire_length_um,5.75713e+06
dmc_top,bench_idle_from_ns,989916
dmc_top,bench_idle_to_ns,1.00592e+06
dmc_top,bench_lane_throughput_pct,100
dmc_top,bench_latency_cycles,12
dmc_top,bench_peak_from_ns,450220
dmc_top,bench_peak_to_ns,469420
dmc_top,cell_area_um2,437089
dmc_top,core_area_um2,6.56741e+06
dmc_top,die_area_um2,6.798e+06
dmc_top,excepted_endpoints,8570
dmc_top,exceptions,35
dmc_top,hold_slack_ns,0.14038
dmc_top,max_delays_ns,28
dmc_top,period_ns,8
dmc_top,power_mw,158.012
dmc_top,setup_slack_ns,0.169676
dmc_top,synth_cells,10121
dmc_top,timed_endpoints,39767
dmc_top,wire_length_um,3.26596e+06
dmc_top_eco,bench_idle_from_ns,989916
dmc_top_eco,bench_idle_to_ns,1.00592e+06
dmc_top_eco,bench_lane_throughput_pct,100
dmc_top_eco,bench_latency_cycles,12
dmc_top_eco,bench_peak_from_ns,450220
dmc_top_eco,bench_peak_to_ns,469420
dmc_top_eco,cell_area_um2,428770
dmc_top_eco,core_area_um2,6.56741e+06
dmc_top_eco,die_area_um2,6.798e+06
dmc_top_eco,excepted_endpoints,8556
dmc_top_eco,exceptions,33
dmc_top_eco,hold_slack_ns,0.121702
dmc_top_eco,max_delays_ns,28
dmc_top_eco,period_ns,8
dmc_top_eco,power_mw,157.841
dmc_top_eco,setup_slack_ns,0.151985
dmc_top_eco,synth_cells,10134
dmc_top_eco,timed_endpoints,39736
dmc_top_eco,wire_length_um,3.23039e+06
