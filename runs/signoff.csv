name,figure,value
ec_cut,bench_latency_cycles,4
ec_cut,bench_latency_spread_cycles,0
ec_cut,bench_loop_cycles,1077
ec_cut,bench_sample_cycles,18
ec_cut,cell_area_um2,1.29674e+06
ec_cut,core_area_um2,2.78689e+06
ec_cut,die_area_um2,2.84059e+06
ec_cut,excepted_endpoints,1668
ec_cut,exceptions,7
ec_cut,hold_slack_ns,0.010017
ec_cut,max_delays_ns,20
ec_cut,period_ns,7.233
ec_cut,power_mw,120.667
ec_cut,setup_slack_ns,-0.69308
ec_cut,synth_cells,65193
ec_cut,timed_endpoints,47940
ec_cut,wire_length_um,4.21986e+06
ec_full,bench_latency_cycles,4
ec_full,bench_latency_spread_cycles,0
ec_full,bench_loop_cycles,1077
ec_full,bench_sample_cycles,18
ec_full,cell_area_um2,1.3021e+06
ec_full,core_area_um2,3.18003e+06
ec_full,die_area_um2,3.23634e+06
ec_full,excepted_endpoints,1680
ec_full,exceptions,7
ec_full,hold_slack_ns,0.013336
ec_full,max_delays_ns,20
ec_full,period_ns,7.233
ec_full,power_mw,125.366
ec_full,setup_slack_ns,0.060079
ec_full,synth_cells,65193
ec_full,timed_endpoints,47946
ec_full,wire_length_um,4.94689e+06
