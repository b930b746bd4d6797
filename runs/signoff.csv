name,figure,value
ipf_slice,bench_egress_beat_permille,999
ipf_slice,bench_egress_bytes_per_cycle,30.95
ipf_slice,bench_first_beat_latency_cycles,8
ipf_slice,bench_jumbo_cycles,314
ipf_slice,cell_area_um2,3380.9
ipf_slice,core_area_um2,8626.69
ipf_slice,die_area_um2,8909.43
ipf_slice,excepted_endpoints,20
ipf_slice,exceptions,8
ipf_slice,hold_slack_ns,0.008884
ipf_slice,max_delays_ns,11.886
ipf_slice,period_ns,0.943
ipf_slice,power_mw,63.5416
ipf_slice,setup_slack_ns,0.009316
ipf_slice,synth_cells,19901
ipf_slice,timed_endpoints,19737
ipf_slice,wire_length_um,202748
ipf_top,aspect_ratio,1.98958
ipf_top,bench_egress_beat_permille,999
ipf_top,bench_egress_bytes_per_cycle,30.95
ipf_top,bench_first_beat_latency_cycles,8
ipf_top,bench_jumbo_cycles,314
ipf_top,cell_area_um2,2006.09
ipf_top,core_area_um2,84480
ipf_top,die_area_um2,85548.4
ipf_top,excepted_endpoints,394
ipf_top,exceptions,20
ipf_top,hold_slack_ns,0.00522
ipf_top,max_delays_ns,32.829
ipf_top,period_ns,0.943
ipf_top,power_mw,280.68
ipf_top,setup_slack_ns,0.008128
ipf_top,synth_cells,7365
ipf_top,timed_endpoints,18142
ipf_top,wire_length_um,405788
