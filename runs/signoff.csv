name,figure,value
dcu_part,bench_channel_requests_per_kcycle,4000
dcu_part,bench_error_mix_requests_per_kcycle,1000
dcu_part,bench_held_completions_channel_requests_per_kcycle,4000
dcu_part,bench_host_to_channel_latency_cycles,8
dcu_part,bench_mbist_cells_found,16
dcu_part,bench_mbist_port_closed_cycles,2817
dcu_part,bench_mbist_srams_failed,16
dcu_part,bench_mbist_srams_passed,16
dcu_part,bench_mbist_start_core_edges,4
dcu_part,bench_random_channel_requests_per_kcycle,3890
dcu_part,bench_single_host_longer_round_trip_requests_per_kcycle,990
dcu_part,bench_single_host_requests_per_kcycle,1000
dcu_part,bench_tap_bypass_bits,1
dcu_part,bench_tap_bypass_instructions,13
dcu_part,bench_traffic_end_ns,4683
dcu_part,bench_traffic_start_ns,2683
dcu_part,cell_area_um2,3679.53
dcu_part,core_area_um2,7972.52
dcu_part,die_area_um2,8362.91
dcu_part,excepted_endpoints,0
dcu_part,exceptions,6
dcu_part,hold_slack_ns,0.009815
dcu_part,period_ns,1
dcu_part,power_mw,17.408
dcu_part,setup_slack_ns,0.019156
dcu_part,synth_cells,20000
dcu_part,timed_endpoints,31770
dcu_part,wire_length_um,125082
dcu_part-shift,bench_channel_requests_per_kcycle,4000
dcu_part-shift,bench_error_mix_requests_per_kcycle,1000
dcu_part-shift,bench_held_completions_channel_requests_per_kcycle,4000
dcu_part-shift,bench_host_to_channel_latency_cycles,8
dcu_part-shift,bench_mbist_cells_found,16
dcu_part-shift,bench_mbist_port_closed_cycles,2817
dcu_part-shift,bench_mbist_srams_failed,16
dcu_part-shift,bench_mbist_srams_passed,16
dcu_part-shift,bench_mbist_start_core_edges,4
dcu_part-shift,bench_random_channel_requests_per_kcycle,3890
dcu_part-shift,bench_single_host_longer_round_trip_requests_per_kcycle,990
dcu_part-shift,bench_single_host_requests_per_kcycle,1000
dcu_part-shift,bench_tap_bypass_bits,1
dcu_part-shift,bench_tap_bypass_instructions,13
dcu_part-shift,bench_traffic_end_ns,4683
dcu_part-shift,bench_traffic_start_ns,2683
dcu_part-shift,cell_area_um2,3679.53
dcu_part-shift,core_area_um2,7972.52
dcu_part-shift,die_area_um2,8362.91
dcu_part-shift,excepted_endpoints,0
dcu_part-shift,exceptions,6
dcu_part-shift,hold_slack_ns,0.009815
dcu_part-shift,period_ns,1
dcu_part-shift,power_mw,6.43847
dcu_part-shift,setup_slack_ns,0.019156
dcu_part-shift,synth_cells,20000
dcu_part-shift,timed_endpoints,31770
dcu_part-shift,wire_length_um,125082
dcu_top,bench_channel_requests_per_kcycle,4000
dcu_top,bench_error_mix_requests_per_kcycle,1000
dcu_top,bench_held_completions_channel_requests_per_kcycle,4000
dcu_top,bench_host_to_channel_latency_cycles,8
dcu_top,bench_mbist_cells_found,16
dcu_top,bench_mbist_port_closed_cycles,2817
dcu_top,bench_mbist_srams_failed,16
dcu_top,bench_mbist_srams_passed,16
dcu_top,bench_mbist_start_core_edges,4
dcu_top,bench_random_channel_requests_per_kcycle,3875
dcu_top,bench_single_host_longer_round_trip_requests_per_kcycle,990
dcu_top,bench_single_host_requests_per_kcycle,1000
dcu_top,bench_tap_bypass_bits,1
dcu_top,bench_tap_bypass_instructions,13
dcu_top,bench_traffic_end_ns,4687
dcu_top,bench_traffic_start_ns,2687
dcu_top,cell_area_um2,7194.78
dcu_top,core_area_um2,102994
dcu_top,die_area_um2,103210
dcu_top,excepted_endpoints,254
dcu_top,exceptions,14
dcu_top,hold_slack_ns,0.006663
dcu_top,max_delays_ns,1
dcu_top,period_ns,1
dcu_top,power_mw,150.253
dcu_top,setup_slack_ns,0.015168
dcu_top,synth_cells,34741
dcu_top,timed_endpoints,67755
dcu_top,wire_length_um,520245
