name,figure,value
gfprx,bench_cycles,84293
gfprx,bench_throughput_pct,100
gfprx,cell_area_um2,11831.7
gfprx,cell_power_mw,32.2101
gfprx,core_area_um2,42464.1
gfprx,die_area_um2,44301.2
gfprx,excepted_endpoints,1273
gfprx,exceptions,15
gfprx,hold_slack_ns,0.006991
gfprx,max_delays_ns,7.08404
gfprx,period_ns,0.94118
gfprx,power_mw,58.2828
gfprx,setup_slack_ns,0.067165
gfprx,synth_cells,60740
gfprx,timed_endpoints,79033
gfprx,wire_length_um,627158
gfprx_eco1,bench_cycles,84293
gfprx_eco1,bench_throughput_pct,100
gfprx_eco1,cell_area_um2,11897
gfprx_eco1,core_area_um2,42464.1
gfprx_eco1,die_area_um2,44301.2
gfprx_eco1,excepted_endpoints,1273
gfprx_eco1,exceptions,15
gfprx_eco1,hold_slack_ns,0.005201
gfprx_eco1,max_delays_ns,7.08404
gfprx_eco1,period_ns,0.94118
gfprx_eco1,power_mw,103.831
gfprx_eco1,setup_slack_ns,0.026469
gfprx_eco1,synth_cells,63110
gfprx_eco1,timed_endpoints,79067
gfprx_eco1,wire_length_um,639826
gfprx_eco2,bench_cycles,84293
gfprx_eco2,bench_throughput_pct,100
gfprx_eco2,cell_area_um2,11831.7
gfprx_eco2,cell_power_mw,32.2109
gfprx_eco2,core_area_um2,42464.1
gfprx_eco2,die_area_um2,44301.2
gfprx_eco2,excepted_endpoints,1273
gfprx_eco2,exceptions,15
gfprx_eco2,hold_slack_ns,0.006991
gfprx_eco2,max_delays_ns,7.08404
gfprx_eco2,period_ns,0.94118
gfprx_eco2,power_mw,58.2836
gfprx_eco2,setup_slack_ns,0.067165
gfprx_eco2,synth_cells,60665
gfprx_eco2,timed_endpoints,79035
gfprx_eco2,wire_length_um,627568
