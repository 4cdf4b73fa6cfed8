name,figure,value
bank,bench_errors_cycles,1781
bank,bench_hazards_cycles,11166
bank,bench_latency_cycles,1483
bank,bench_r1_cycles,3963
bank,bench_r1_grants_per_kcycle,500
bank,bench_r1_releases_per_kcycle_min,489
bank,bench_r2_cycles,10958
bank,bench_r2_launches_taken_while_stalled,13
bank,bench_r3_cycles,8790
bank,bench_r3_reads_per_kcycle,750
bank,bench_r3_shared_bank_reads_min_per_kcycle,250
bank,bench_r3_writes_port1_per_kcycle,187
bank,bench_r3_writes_port2_per_kcycle,62
bank,bench_r5_cycles,5217
bank,bench_r5_max_wait_cycles,269
bank,bench_random_cycles,6768
bank,bench_read_latency_pair1_cycles,8
bank,bench_read_latency_pair2_cycles,8
bank,bench_read_latency_pair3_cycles,8
bank,bench_read_latency_pair4_cycles,8
bank,bench_read_lines_per_kcycle,3970
bank,bench_records_cycles,17809
bank,bench_reset_cycles,8227
bank,bench_ring_cycles,14567
bank,bench_workload_cycles,4435
bank,cell_area_um2,3302.22
bank,core_area_um2,16205.5
bank,die_area_um2,16205.5
bank,excepted_endpoints,0
bank,exceptions,2
bank,hold_slack_ns,0.008345
bank,period_ns,1
bank,power_mw,24.2764
bank,setup_slack_ns,0.015851
bank,synth_cells,14175
bank,timed_endpoints,21780
bank,wire_length_um,234204
trm,bench_clear_lockout_cycles,7269
trm,bench_clear_lockout_port0_attempts,3
trm,bench_clear_lockout_port0_passes,7
trm,bench_clear_lockout_port0_wait_cycles,20
trm,bench_errors_cycles,1781
trm,bench_fairness_cycles,6383
trm,bench_fairness_most_grants_passed,6
trm,bench_fairness_port0_attempts,3
trm,bench_fairness_port0_passes,7
trm,bench_fairness_port0_wait_cycles,20
trm,bench_fairness_silence_cycles,64
trm,bench_handover_cycles,15939
trm,bench_handover_second_hold_cycles,64
trm,bench_hazards_cycles,11166
trm,bench_latency_cycles,1483
trm,bench_load4_seed1_grants,859
trm,bench_load4_seed1_most_passed,7
trm,bench_load4_seed2_grants,879
trm,bench_load4_seed2_most_passed,7
trm,bench_load8_seed1_grants,995
trm,bench_load8_seed1_most_passed,7
trm,bench_load8_seed2_grants,992
trm,bench_load8_seed2_most_passed,7
trm,bench_load_cycles,20448
trm,bench_r1_cycles,3963
trm,bench_r1_grants_per_kcycle,500
trm,bench_r1_releases_per_kcycle_min,489
trm,bench_r2_cycles,10958
trm,bench_r2_launches_taken_while_stalled,13
trm,bench_r3_cycles,8790
trm,bench_r3_reads_per_kcycle,750
trm,bench_r3_shared_bank_reads_min_per_kcycle,250
trm,bench_r3_writes_port1_per_kcycle,187
trm,bench_r3_writes_port2_per_kcycle,62
trm,bench_r5_cycles,5217
trm,bench_r5_max_wait_cycles,269
trm,bench_random_cycles,6768
trm,bench_read_latency_pair1_cycles,8
trm,bench_read_latency_pair2_cycles,8
trm,bench_read_latency_pair3_cycles,8
trm,bench_read_latency_pair4_cycles,8
trm,bench_read_lines_per_kcycle,3970
trm,bench_records_cycles,17809
trm,bench_reset_cycles,8227
trm,bench_reset_edge_cycles,14281
trm,bench_reset_edge_ready_rise_edges_max,12
trm,bench_reset_edge_ready_rise_edges_min,12
trm,bench_ring_cycles,14567
trm,bench_turns_cycles,14894
trm,bench_turns_descriptor_delay_cycles,15
trm,bench_turns_lone_descriptor_cycles,15
trm,bench_workload_cycles,4435
trm,cell_area_um2,8876.86
trm,core_area_um2,154617
trm,die_area_um2,154821
trm,excepted_endpoints,74
trm,exceptions,11
trm,hold_slack_ns,0.005987
trm,max_delays_ns,11
trm,multicycles,19
trm,period_ns,1
trm,power_mw,230.033
trm,read_latency_spread_cycles,0
trm,setup_slack_ns,-0.054539
trm,synth_cells,35814
trm,timed_endpoints,52597
trm,wire_length_um,1.74708e+06
