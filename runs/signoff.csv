name,figure,value
valance_sched,bench_enqueue_latency_cycles,7
valance_sched,bench_pick_interval_cycles,5
valance_sched,bench_throughput_mpps,15.625
valance_sched,cell_area_um2,476598
valance_sched,core_area_um2,3.3425e+06
valance_sched,die_area_um2,3.42187e+06
valance_sched,excepted_endpoints,4278
valance_sched,exceptions,12
valance_sched,hold_slack_ns,0.055957
valance_sched,max_delays_ns,162.8
valance_sched,period_ns,12.8
valance_sched,power_mw,98.047
valance_sched,setup_slack_ns,0.370485
valance_sched,synth_cells,32126
valance_sched,timed_endpoints,42514
valance_sched,wire_length_um,2.39072e+06
valance_sched-hold,bench_enqueue_latency_cycles,7
valance_sched-hold,bench_pick_interval_cycles,5
valance_sched-hold,bench_throughput_mpps,15.625
valance_sched-hold,cell_area_um2,476598
valance_sched-hold,core_area_um2,3.3425e+06
valance_sched-hold,die_area_um2,3.42187e+06
valance_sched-hold,excepted_endpoints,4280
valance_sched-hold,exceptions,12
valance_sched-hold,hold_slack_ns,0.058405
valance_sched-hold,max_delays_ns,162.8
valance_sched-hold,period_ns,12.8
valance_sched-hold,power_mw,98.1711
valance_sched-hold,setup_slack_ns,0.243388
valance_sched-hold,synth_cells,32160
valance_sched-hold,timed_endpoints,42518
valance_sched-hold,wire_length_um,2.4071e+06
valance_sched_q64,bench_enqueue_latency_cycles,7
valance_sched_q64,bench_pick_interval_cycles,5
valance_sched_q64,bench_throughput_mpps,15.625
valance_sched_q64,cell_area_um2,547221
valance_sched_q64,core_area_um2,3.44347e+06
valance_sched_q64,die_area_um2,3.52404e+06
valance_sched_q64,excepted_endpoints,4598
valance_sched_q64,exceptions,12
valance_sched_q64,hold_slack_ns,0.059539
valance_sched_q64,max_delays_ns,162.8
valance_sched_q64,period_ns,12.8
valance_sched_q64,power_mw,101.796
valance_sched_q64,setup_slack_ns,0.440391
valance_sched_q64,synth_cells,36778
valance_sched_q64,timed_endpoints,47070
valance_sched_q64,wire_length_um,2.82981e+06
valance_sched_q64-hold,bench_enqueue_latency_cycles,7
valance_sched_q64-hold,bench_pick_interval_cycles,5
valance_sched_q64-hold,bench_throughput_mpps,15.625
valance_sched_q64-hold,cell_area_um2,547221
valance_sched_q64-hold,core_area_um2,3.44347e+06
valance_sched_q64-hold,die_area_um2,3.52404e+06
valance_sched_q64-hold,excepted_endpoints,4600
valance_sched_q64-hold,exceptions,12
valance_sched_q64-hold,hold_slack_ns,0.059532
valance_sched_q64-hold,max_delays_ns,162.8
valance_sched_q64-hold,period_ns,12.8
valance_sched_q64-hold,power_mw,101.947
valance_sched_q64-hold,setup_slack_ns,0.110854
valance_sched_q64-hold,synth_cells,36939
valance_sched_q64-hold,timed_endpoints,47074
valance_sched_q64-hold,wire_length_um,2.84517e+06
