name,figure,value
peafowl_smbd,bench_cycles,41841
peafowl_smbd,bench_grant_latency_cycles,11
peafowl_smbd,bench_pull_gbps,78.7
peafowl_smbd,bench_push_gbps,239.8
peafowl_smbd,bench_window_cycles,30137
peafowl_smbd,cell_area_um2,11787.8
peafowl_smbd,core_area_um2,77009.3
peafowl_smbd,die_area_um2,79477
peafowl_smbd,excepted_endpoints,472
peafowl_smbd,exceptions,10
peafowl_smbd,hold_slack_ns,0.013607
peafowl_smbd,max_delays_ns,1
peafowl_smbd,period_ns,1
peafowl_smbd,power_mw,77.2792
peafowl_smbd,setup_slack_ns,0.040999
peafowl_smbd,synth_cells,52370
peafowl_smbd,timed_endpoints,80082
peafowl_smbd,wire_length_um,814822
peafowl_smbd_eco,bench_cycles,41841
peafowl_smbd_eco,bench_grant_latency_cycles,11
peafowl_smbd_eco,bench_pull_gbps,78.7
peafowl_smbd_eco,bench_push_gbps,239.8
peafowl_smbd_eco,bench_window_cycles,30137
peafowl_smbd_eco,cell_area_um2,11864.9
peafowl_smbd_eco,core_area_um2,77009.3
peafowl_smbd_eco,die_area_um2,79477
peafowl_smbd_eco,eco_changed_pct,1.39726
peafowl_smbd_eco,excepted_endpoints,472
peafowl_smbd_eco,exceptions,10
peafowl_smbd_eco,hold_slack_ns,0.012744
peafowl_smbd_eco,max_delays_ns,1
peafowl_smbd_eco,period_ns,1
peafowl_smbd_eco,power_mw,77.3504
peafowl_smbd_eco,setup_slack_ns,0.038919
peafowl_smbd_eco,synth_cells,52512
peafowl_smbd_eco,timed_endpoints,80082
peafowl_smbd_eco,wire_length_um,823380
peafowl_smbd_metal,bench_cycles,41841
peafowl_smbd_metal,bench_grant_latency_cycles,11
peafowl_smbd_metal,bench_pull_gbps,78.7
peafowl_smbd_metal,bench_push_gbps,239.8
peafowl_smbd_metal,bench_window_cycles,30137
peafowl_smbd_metal,cell_area_um2,11864.9
peafowl_smbd_metal,core_area_um2,77009.3
peafowl_smbd_metal,die_area_um2,79477
peafowl_smbd_metal,excepted_endpoints,474
peafowl_smbd_metal,exceptions,10
peafowl_smbd_metal,hold_slack_ns,0.012744
peafowl_smbd_metal,max_delays_ns,1
peafowl_smbd_metal,period_ns,1
peafowl_smbd_metal,power_mw,77.3512
peafowl_smbd_metal,setup_slack_ns,0.038725
peafowl_smbd_metal,synth_cells,52974
peafowl_smbd_metal,timed_endpoints,80084
peafowl_smbd_metal,wire_length_um,824423
peafowl_smbd_r32,bench_busy_slots,17.97
peafowl_smbd_r32,bench_cycles,42535
peafowl_smbd_r32,bench_grant_latency_cycles,11
peafowl_smbd_r32,bench_pull_gbps,87.6
peafowl_smbd_r32,bench_pull_rate_busy_slots,31.94
peafowl_smbd_r32,bench_pull_rate_gbps,209.3
peafowl_smbd_r32,bench_pull_rate_held_cycles,10.5
peafowl_smbd_r32,bench_pull_rate_reads,128
peafowl_smbd_r32,bench_push_gbps,240.5
peafowl_smbd_r32,bench_window_cycles,30014
peafowl_smbd_r32,cell_area_um2,13217.4
peafowl_smbd_r32,core_area_um2,77009.3
peafowl_smbd_r32,die_area_um2,79477
peafowl_smbd_r32,excepted_endpoints,474
peafowl_smbd_r32,exceptions,10
peafowl_smbd_r32,hold_slack_ns,0.01306
peafowl_smbd_r32,max_delays_ns,1
peafowl_smbd_r32,period_ns,1
peafowl_smbd_r32,power_mw,77.5344
peafowl_smbd_r32,setup_slack_ns,0.026651
peafowl_smbd_r32,synth_cells,58293
peafowl_smbd_r32,timed_endpoints,91978
peafowl_smbd_r32,wire_length_um,928915
peafowl_smbd_revb,bench_cycles,41841
peafowl_smbd_revb,bench_grant_latency_cycles,11
peafowl_smbd_revb,bench_mbist_cycles,5154
peafowl_smbd_revb,bench_mbist_memories_passed,16
peafowl_smbd_revb,bench_pull_gbps,78.7
peafowl_smbd_revb,bench_push_gbps,239.8
peafowl_smbd_revb,bench_window_cycles,30137
peafowl_smbd_revb,cell_area_um2,11964.7
peafowl_smbd_revb,core_area_um2,77009.3
peafowl_smbd_revb,die_area_um2,79477
peafowl_smbd_revb,excepted_endpoints,556
peafowl_smbd_revb,exceptions,10
peafowl_smbd_revb,hold_slack_ns,0.013759
peafowl_smbd_revb,max_delays_ns,1
peafowl_smbd_revb,period_ns,1
peafowl_smbd_revb,power_mw,78.4513
peafowl_smbd_revb,setup_slack_ns,0.040973
peafowl_smbd_revb,synth_cells,56193
peafowl_smbd_revb,timed_endpoints,81584
peafowl_smbd_revb,wire_length_um,930342
