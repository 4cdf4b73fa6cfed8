name,figure,value
bank,bench_errors_cycles,1781
bank,bench_hazards_cycles,9249
bank,bench_latency_cycles,1483
bank,bench_r1_cycles,3961
bank,bench_r1_grants_per_kcycle,500
bank,bench_r1_releases_per_kcycle_min,489
bank,bench_r2_cycles,11039
bank,bench_r2_launches_taken_while_stalled,13
bank,bench_r3_cycles,8790
bank,bench_r3_reads_per_kcycle,750
bank,bench_r3_shared_bank_reads_min_per_kcycle,250
bank,bench_r3_writes_port1_per_kcycle,187
bank,bench_r3_writes_port2_per_kcycle,62
bank,bench_r5_cycles,5038
bank,bench_r5_max_wait_cycles,170
bank,bench_random_cycles,6748
bank,bench_read_latency_pair1_cycles,8
bank,bench_read_latency_pair2_cycles,8
bank,bench_read_latency_pair3_cycles,8
bank,bench_read_latency_pair4_cycles,8
bank,bench_read_lines_per_kcycle,3970
bank,bench_records_cycles,17927
bank,bench_reset_cycles,8227
bank,bench_ring_cycles,14567
bank,bench_workload_cycles,4444
bank,cell_area_um2,3302.22
bank,core_area_um2,16205.5
bank,die_area_um2,16205.5
bank,excepted_endpoints,0
bank,exceptions,2
bank,hold_slack_ns,0.008345
bank,period_ns,1
bank,power_mw,24.3342
bank,setup_slack_ns,0.015851
bank,synth_cells,14175
bank,timed_endpoints,21780
bank,wire_length_um,234204
trm,bench_errors_cycles,1781
trm,bench_fairness_cycles,7428
trm,bench_fairness_most_grants_passed,3
trm,bench_fairness_port0_attempts,2
trm,bench_fairness_port0_wait_cycles,10
trm,bench_hazards_cycles,9249
trm,bench_latency_cycles,1483
trm,bench_r1_cycles,3961
trm,bench_r1_grants_per_kcycle,500
trm,bench_r1_releases_per_kcycle_min,489
trm,bench_r2_cycles,11039
trm,bench_r2_launches_taken_while_stalled,13
trm,bench_r3_cycles,8790
trm,bench_r3_reads_per_kcycle,750
trm,bench_r3_shared_bank_reads_min_per_kcycle,250
trm,bench_r3_writes_port1_per_kcycle,187
trm,bench_r3_writes_port2_per_kcycle,62
trm,bench_r5_cycles,5038
trm,bench_r5_max_wait_cycles,170
trm,bench_random_cycles,6748
trm,bench_read_latency_pair1_cycles,8
trm,bench_read_latency_pair2_cycles,8
trm,bench_read_latency_pair3_cycles,8
trm,bench_read_latency_pair4_cycles,8
trm,bench_read_lines_per_kcycle,3970
trm,bench_records_cycles,17927
trm,bench_reset_cycles,8227
trm,bench_reset_edge_cycles,14245
trm,bench_reset_edge_ready_rise_edges_max,12
trm,bench_reset_edge_ready_rise_edges_min,12
trm,bench_ring_cycles,14567
trm,bench_turns_cycles,14975
trm,bench_turns_descriptor_delay_cycles,15
trm,bench_turns_lone_descriptor_cycles,15
trm,bench_workload_cycles,4444
trm,cell_area_um2,8401.2
trm,core_area_um2,154617
trm,die_area_um2,154821
trm,excepted_endpoints,74
trm,exceptions,11
trm,hold_slack_ns,0.00619
trm,max_delays_ns,11
trm,multicycles,19
trm,period_ns,1
trm,power_mw,229.171
trm,read_latency_spread_cycles,0
trm,setup_slack_ns,0.01056
trm,synth_cells,35728
trm,timed_endpoints,52525
trm,wire_length_um,1.69209e+06
