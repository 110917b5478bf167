name,figure,value
hai,bench_bank0_rsp_lines_per_kcycle,507
hai,bench_bank_worst_first_beat_cycles,10
hai,bench_cycles,3994
hai,bench_req_lines_per_kcycle,1000
hai,bench_round_trip_cycles,160
hai,bench_rsp_lines_per_kcycle,1000
hai,bench_short128_req_lines_per_kcycle,1000
hai,bench_short128_round_trip_cycles,80
hai,bench_short128_rsp_lines_per_kcycle,1000
hai,bench_short64_req_lines_per_kcycle,1000
hai,bench_short64_round_trip_cycles,40
hai,bench_short64_rsp_lines_per_kcycle,1000
hai,bench_tracker_entries,40
hai,bench_window_end_ns,4760
hai,bench_window_start_ns,1010
hai,bench_write_req_lines_per_kcycle,1000
hai,cell_area_um2,8810.97
hai,core_area_um2,44465.2
hai,die_area_um2,46335.2
hai,excepted_endpoints,4
hai,exceptions,4
hai,hold_slack_ns,-0.005642
hai,max_delays_ns,0.5
hai,period_ns,1.25
hai,setup_slack_ns,0.064922
hai,synth_cells,47359
hai,timed_endpoints,54554
hai,wire_length_um,576316
