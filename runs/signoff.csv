name,figure,value
vnle_tile,bench_latency_cycles,14
vnle_tile,bench_loop_cycles,12
vnle_tile,bench_symbols_per_cycle,8
vnle_tile,cell_area_um2,1950.5
vnle_tile,core_area_um2,3132.72
vnle_tile,die_area_um2,3379.18
vnle_tile,excepted_endpoints,0
vnle_tile,exceptions,2
vnle_tile,hold_slack_ns,0.007723
vnle_tile,period_ns,0.8
vnle_tile,power_mw,8.20702
vnle_tile,setup_slack_ns,0.038186
vnle_tile,synth_cells,12227
vnle_tile,timed_endpoints,6332
vnle_tile,wire_length_um,65286.2
vnle_top,bench_latency_cycles,14
vnle_top,bench_loop_cycles,12
vnle_top,bench_symbols_per_cycle,8
vnle_top,cell_area_um2,6248.03
vnle_top,core_area_um2,79635.1
vnle_top,die_area_um2,79850.9
vnle_top,excepted_endpoints,100
vnle_top,exceptions,10
vnle_top,hold_slack_ns,0.008092
vnle_top,max_delays_ns,4.68
vnle_top,period_ns,0.8
vnle_top,power_mw,139.801
vnle_top,setup_slack_ns,0.026282
vnle_top,synth_cells,33705
vnle_top,timed_endpoints,25340
vnle_top,wire_length_um,551567
