name,figure,value
hai,bench_bank0_rsp_lines_per_kcycle,500
hai,bench_bank_worst_first_beat_cycles,5
hai,bench_cycles,5296
hai,bench_entries_in_use,36.8
hai,bench_entry_lifetime_cycles,147
hai,bench_req_lines_per_kcycle,1000
hai,bench_round_trip_cycles,160
hai,bench_rsp_idle_per_kcycle,0
hai,bench_rsp_lines_per_kcycle,1000
hai,bench_rsp_starts_held_per_kcycle,0
hai,bench_short128_entries_in_use,36.5
hai,bench_short128_entry_lifetime_cycles,73
hai,bench_short128_req_lines_per_kcycle,1000
hai,bench_short128_round_trip_cycles,80
hai,bench_short128_rsp_idle_per_kcycle,0
hai,bench_short128_rsp_lines_per_kcycle,1000
hai,bench_short128_rsp_starts_held_per_kcycle,0
hai,bench_short64_entries_in_use,36
hai,bench_short64_entry_lifetime_cycles,36
hai,bench_short64_req_lines_per_kcycle,1000
hai,bench_short64_round_trip_cycles,40
hai,bench_short64_rsp_idle_per_kcycle,0
hai,bench_short64_rsp_lines_per_kcycle,1000
hai,bench_short64_rsp_starts_held_per_kcycle,0
hai,bench_spread40_entries_in_use,38.8
hai,bench_spread40_entry_lifetime_cycles,155
hai,bench_spread40_req_lines_per_kcycle,1000
hai,bench_spread40_round_trip_cycles,168
hai,bench_spread40_rsp_idle_per_kcycle,0
hai,bench_spread40_rsp_lines_per_kcycle,1000
hai,bench_spread40_rsp_starts_held_per_kcycle,0
hai,bench_tracker_entries,40
hai,bench_window_end_ns,5302.5
hai,bench_window_start_ns,1552.5
hai,bench_write_req_lines_per_kcycle,1000
hai,cell_area_um2,10136.7
hai,core_area_um2,46201.3
hai,die_area_um2,48108.1
hai,excepted_endpoints,4
hai,exceptions,4
hai,hold_slack_ns,0.004013
hai,max_delays_ns,0.5
hai,period_ns,1.25
hai,power_mw,101.687
hai,setup_slack_ns,0.025621
hai,synth_cells,52820
hai,timed_endpoints,63136
hai,wire_length_um,689117
hai_eco1,bench_bank0_rsp_lines_per_kcycle,500
hai_eco1,bench_bank_worst_first_beat_cycles,5
hai_eco1,bench_cycles,5296
hai_eco1,bench_entries_in_use,36.8
hai_eco1,bench_entry_lifetime_cycles,147
hai_eco1,bench_req_lines_per_kcycle,1000
hai_eco1,bench_round_trip_cycles,160
hai_eco1,bench_rsp_idle_per_kcycle,0
hai_eco1,bench_rsp_lines_per_kcycle,1000
hai_eco1,bench_rsp_starts_held_per_kcycle,0
hai_eco1,bench_short128_entries_in_use,36.5
hai_eco1,bench_short128_entry_lifetime_cycles,73
hai_eco1,bench_short128_req_lines_per_kcycle,1000
hai_eco1,bench_short128_round_trip_cycles,80
hai_eco1,bench_short128_rsp_idle_per_kcycle,0
hai_eco1,bench_short128_rsp_lines_per_kcycle,1000
hai_eco1,bench_short128_rsp_starts_held_per_kcycle,0
hai_eco1,bench_short64_entries_in_use,36
hai_eco1,bench_short64_entry_lifetime_cycles,36
hai_eco1,bench_short64_req_lines_per_kcycle,1000
hai_eco1,bench_short64_round_trip_cycles,40
hai_eco1,bench_short64_rsp_idle_per_kcycle,0
hai_eco1,bench_short64_rsp_lines_per_kcycle,1000
hai_eco1,bench_short64_rsp_starts_held_per_kcycle,0
hai_eco1,bench_spread40_entries_in_use,38.8
hai_eco1,bench_spread40_entry_lifetime_cycles,155
hai_eco1,bench_spread40_req_lines_per_kcycle,1000
hai_eco1,bench_spread40_round_trip_cycles,168
hai_eco1,bench_spread40_rsp_idle_per_kcycle,0
hai_eco1,bench_spread40_rsp_lines_per_kcycle,1000
hai_eco1,bench_spread40_rsp_starts_held_per_kcycle,0
hai_eco1,bench_tracker_entries,40
hai_eco1,bench_window_end_ns,5302.5
hai_eco1,bench_window_start_ns,1552.5
hai_eco1,bench_write_req_lines_per_kcycle,1000
hai_eco1,cell_area_um2,10142.4
hai_eco1,core_area_um2,46201.3
hai_eco1,die_area_um2,48108.1
hai_eco1,excepted_endpoints,4
hai_eco1,exceptions,4
hai_eco1,hold_slack_ns,0.004015
hai_eco1,max_delays_ns,0.5
hai_eco1,period_ns,1.25
hai_eco1,power_mw,101.689
hai_eco1,setup_slack_ns,0.025421
hai_eco1,synth_cells,52890
hai_eco1,timed_endpoints,63136
hai_eco1,wire_length_um,690072
hai_eco12,bench_bank0_rsp_lines_per_kcycle,500
hai_eco12,bench_bank_worst_first_beat_cycles,5
hai_eco12,bench_cycles,5296
hai_eco12,bench_entries_in_use,36.8
hai_eco12,bench_entry_lifetime_cycles,147
hai_eco12,bench_req_lines_per_kcycle,1000
hai_eco12,bench_round_trip_cycles,160
hai_eco12,bench_rsp_idle_per_kcycle,0
hai_eco12,bench_rsp_lines_per_kcycle,1000
hai_eco12,bench_rsp_starts_held_per_kcycle,0
hai_eco12,bench_short128_entries_in_use,36.5
hai_eco12,bench_short128_entry_lifetime_cycles,73
hai_eco12,bench_short128_req_lines_per_kcycle,1000
hai_eco12,bench_short128_round_trip_cycles,80
hai_eco12,bench_short128_rsp_idle_per_kcycle,0
hai_eco12,bench_short128_rsp_lines_per_kcycle,1000
hai_eco12,bench_short128_rsp_starts_held_per_kcycle,0
hai_eco12,bench_short64_entries_in_use,36
hai_eco12,bench_short64_entry_lifetime_cycles,36
hai_eco12,bench_short64_req_lines_per_kcycle,1000
hai_eco12,bench_short64_round_trip_cycles,40
hai_eco12,bench_short64_rsp_idle_per_kcycle,0
hai_eco12,bench_short64_rsp_lines_per_kcycle,1000
hai_eco12,bench_short64_rsp_starts_held_per_kcycle,0
hai_eco12,bench_spread40_entries_in_use,38.8
hai_eco12,bench_spread40_entry_lifetime_cycles,155
hai_eco12,bench_spread40_req_lines_per_kcycle,1000
hai_eco12,bench_spread40_round_trip_cycles,168
hai_eco12,bench_spread40_rsp_idle_per_kcycle,0
hai_eco12,bench_spread40_rsp_lines_per_kcycle,1000
hai_eco12,bench_spread40_rsp_starts_held_per_kcycle,0
hai_eco12,bench_tracker_entries,40
hai_eco12,bench_window_end_ns,5302.5
hai_eco12,bench_window_start_ns,1552.5
hai_eco12,bench_write_req_lines_per_kcycle,1000
hai_eco12,cell_area_um2,10142.4
hai_eco12,core_area_um2,46201.3
hai_eco12,die_area_um2,48108.1
hai_eco12,excepted_endpoints,4
hai_eco12,exceptions,4
hai_eco12,hold_slack_ns,0.003626
hai_eco12,max_delays_ns,0.5
hai_eco12,period_ns,1.25
hai_eco12,power_mw,101.7
hai_eco12,setup_slack_ns,0.024048
hai_eco12,synth_cells,52944
hai_eco12,timed_endpoints,63146
hai_eco12,wire_length_um,691954
hai_eco2,bench_bank0_rsp_lines_per_kcycle,500
hai_eco2,bench_bank_worst_first_beat_cycles,5
hai_eco2,bench_cycles,5296
hai_eco2,bench_entries_in_use,36.8
hai_eco2,bench_entry_lifetime_cycles,147
hai_eco2,bench_req_lines_per_kcycle,1000
hai_eco2,bench_round_trip_cycles,160
hai_eco2,bench_rsp_idle_per_kcycle,0
hai_eco2,bench_rsp_lines_per_kcycle,1000
hai_eco2,bench_rsp_starts_held_per_kcycle,0
hai_eco2,bench_short128_entries_in_use,36.5
hai_eco2,bench_short128_entry_lifetime_cycles,73
hai_eco2,bench_short128_req_lines_per_kcycle,1000
hai_eco2,bench_short128_round_trip_cycles,80
hai_eco2,bench_short128_rsp_idle_per_kcycle,0
hai_eco2,bench_short128_rsp_lines_per_kcycle,1000
hai_eco2,bench_short128_rsp_starts_held_per_kcycle,0
hai_eco2,bench_short64_entries_in_use,36
hai_eco2,bench_short64_entry_lifetime_cycles,36
hai_eco2,bench_short64_req_lines_per_kcycle,1000
hai_eco2,bench_short64_round_trip_cycles,40
hai_eco2,bench_short64_rsp_idle_per_kcycle,0
hai_eco2,bench_short64_rsp_lines_per_kcycle,1000
hai_eco2,bench_short64_rsp_starts_held_per_kcycle,0
hai_eco2,bench_spread40_entries_in_use,38.8
hai_eco2,bench_spread40_entry_lifetime_cycles,155
hai_eco2,bench_spread40_req_lines_per_kcycle,1000
hai_eco2,bench_spread40_round_trip_cycles,168
hai_eco2,bench_spread40_rsp_idle_per_kcycle,0
hai_eco2,bench_spread40_rsp_lines_per_kcycle,1000
hai_eco2,bench_spread40_rsp_starts_held_per_kcycle,0
hai_eco2,bench_tracker_entries,40
hai_eco2,bench_window_end_ns,5302.5
hai_eco2,bench_window_start_ns,1552.5
hai_eco2,bench_write_req_lines_per_kcycle,1000
hai_eco2,cell_area_um2,10136.7
hai_eco2,core_area_um2,46201.3
hai_eco2,die_area_um2,48108.1
hai_eco2,excepted_endpoints,4
hai_eco2,exceptions,4
hai_eco2,hold_slack_ns,0.003546
hai_eco2,max_delays_ns,0.5
hai_eco2,period_ns,1.25
hai_eco2,power_mw,101.698
hai_eco2,setup_slack_ns,0.023785
hai_eco2,synth_cells,52874
hai_eco2,timed_endpoints,63146
hai_eco2,wire_length_um,691054
