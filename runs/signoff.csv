name,figure,value
ote,bench_cmd_per_kcycle,978
ote,bench_cmd_per_kcycle_rotating,1000
ote,bench_cpl_per_kcycle,978
ote,bench_cpl_per_kcycle_rotating,1000
ote,bench_decision_latency_cycles,7
ote,bench_peer_in_latency_cycles,8
ote,bench_stage_ship_cycles,4
ote,bench_window_end_ns,18335
ote,bench_window_start_ns,13780
ote,cell_area_um2,15199.9
ote,core_area_um2,57318.6
ote,die_area_um2,59448.5
ote,excepted_endpoints,476
ote,exceptions,18
ote,hold_slack_ns,0.005055
ote,max_delays_ns,13.611
ote,period_ns,1.111
ote,power_mw,98.3417
ote,setup_slack_ns,0.006763
ote,synth_cells,63428
ote,timed_endpoints,80304
ote,wire_length_um,1.26021e+06
ote_c0,bench_cmd_per_kcycle,978
ote_c0,bench_cmd_per_kcycle_rotating,1000
ote_c0,bench_cpl_per_kcycle,978
ote_c0,bench_cpl_per_kcycle_rotating,1000
ote_c0,bench_decision_latency_cycles,7
ote_c0,bench_peer_in_latency_cycles,8
ote_c0,bench_stage_ship_cycles,4
ote_c0,bench_window_end_ns,18335
ote_c0,bench_window_start_ns,13780
ote_c0,cell_area_um2,15396.6
ote_c0,changed_cells_pct,2.69287
ote_c0,core_area_um2,57318.6
ote_c0,die_area_um2,59448.5
ote_c0,excepted_endpoints,476
ote_c0,exceptions,18
ote_c0,hold_slack_ns,0.005003
ote_c0,max_delays_ns,13.611
ote_c0,period_ns,1.111
ote_c0,power_mw,98.481
ote_c0,setup_slack_ns,0.006161
ote_c0,synth_cells,63428
ote_c0,timed_endpoints,80304
ote_c0,wire_length_um,1.25997e+06
