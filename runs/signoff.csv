name,figure,value
bpu,bench_back_to_back_accept_pct,100
bpu,bench_cycles,3906
bpu,bench_full_end_ns,2643.12
bpu,bench_full_start_ns,2143.12
bpu,bench_idle_end_ns,4568.12
bpu,bench_idle_start_ns,4268.12
bpu,bench_max_latency_cycles,5
bpu,bench_offered_request_pct,75
bpu,bench_offered_update_pct,10
bpu,bench_refused_updates,0
bpu,cell_area_um2,4765.2
bpu,core_area_um2,85884.4
bpu,die_area_um2,86561.4
bpu,excepted_endpoints,120
bpu,exceptions,32
bpu,hold_slack_ns,0.012975
bpu,max_delays_ns,1.25
bpu,period_ns,1.25
bpu,power_mw,81.0733
bpu,setup_slack_ns,0.011361
bpu,synth_cells,30048
bpu,timed_endpoints,17770
bpu,wire_length_um,394272
bpu_900,bench_back_to_back_accept_pct,100
bpu_900,bench_cycles,3906
bpu_900,bench_full_end_ns,2349.21
bpu_900,bench_full_start_ns,1904.81
bpu_900,bench_idle_end_ns,4060.15
bpu_900,bench_idle_start_ns,3793.51
bpu_900,bench_max_latency_cycles,5
bpu_900,bench_offered_request_pct,75
bpu_900,bench_offered_update_pct,10
bpu_900,bench_refused_updates,0
bpu_900,cell_area_um2,4801.53
bpu_900,core_area_um2,85884.4
bpu_900,die_area_um2,86561.4
bpu_900,excepted_endpoints,120
bpu_900,exceptions,32
bpu_900,hold_slack_ns,0.01434
bpu_900,max_delays_ns,1.111
bpu_900,period_ns,1.111
bpu_900,power_mw,91.1049
bpu_900,setup_slack_ns,-0.0355
bpu_900,synth_cells,30048
bpu_900,timed_endpoints,17770
bpu_900,wire_length_um,400637
bpu_part,bench_back_to_back_accept_pct,100
bpu_part,bench_cycles,3906
bpu_part,bench_full_end_ns,2643.12
bpu_part,bench_full_start_ns,2143.12
bpu_part,bench_idle_end_ns,4568.12
bpu_part,bench_idle_start_ns,4268.12
bpu_part,bench_max_latency_cycles,5
bpu_part,bench_offered_request_pct,75
bpu_part,bench_offered_update_pct,10
bpu_part,bench_refused_updates,0
bpu_part,cell_area_um2,2268.12
bpu_part,core_area_um2,16771.9
bpu_part,die_area_um2,17030.8
bpu_part,excepted_endpoints,0
bpu_part,exceptions,4
bpu_part,hold_slack_ns,0.006161
bpu_part,period_ns,1.25
bpu_part,power_mw,16.1961
bpu_part,setup_slack_ns,0.163774
bpu_part,synth_cells,16314
bpu_part,timed_endpoints,8774
bpu_part,wire_length_um,135369
bpu_part_900,bench_back_to_back_accept_pct,100
bpu_part_900,bench_cycles,3906
bpu_part_900,bench_full_end_ns,2349.21
bpu_part_900,bench_full_start_ns,1904.81
bpu_part_900,bench_idle_end_ns,4060.15
bpu_part_900,bench_idle_start_ns,3793.51
bpu_part_900,bench_max_latency_cycles,5
bpu_part_900,bench_offered_request_pct,75
bpu_part_900,bench_offered_update_pct,10
bpu_part_900,bench_refused_updates,0
bpu_part_900,cell_area_um2,2261.1
bpu_part_900,core_area_um2,16771.9
bpu_part_900,die_area_um2,17030.8
bpu_part_900,excepted_endpoints,0
bpu_part_900,exceptions,4
bpu_part_900,hold_slack_ns,0.008574
bpu_part_900,period_ns,1.111
bpu_part_900,power_mw,18.1898
bpu_part_900,setup_slack_ns,0.075406
bpu_part_900,synth_cells,16314
bpu_part_900,timed_endpoints,8774
bpu_part_900,wire_length_um,135876
