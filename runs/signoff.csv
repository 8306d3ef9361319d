name,figure,value
ote,bench_cmd_per_kcycle,1000
ote,bench_cpl_per_kcycle,1000
ote,bench_decision_latency_cycles,7
ote,bench_window_end_ns,12127
ote,bench_window_start_ns,7572
ote,cell_area_um2,14478.3
ote,core_area_um2,57318.6
ote,die_area_um2,59448.5
ote,excepted_endpoints,472
ote,exceptions,18
ote,hold_slack_ns,-0.003451
ote,max_delays_ns,13.611
ote,period_ns,1.111
ote,power_mw,96.5725
ote,setup_slack_ns,-0.120982
ote,synth_cells,61048
ote,timed_endpoints,74916
ote,wire_length_um,1.30701e+06
