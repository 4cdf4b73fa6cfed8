name,figure,value
bank,bench_errors_cycles,1781
bank,bench_hazards_cycles,11379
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
bank,bench_r5_cycles,5264
bank,bench_r5_max_wait_cycles,197
bank,bench_random_cycles,6765
bank,bench_read_latency_pair1_cycles,8
bank,bench_read_latency_pair2_cycles,8
bank,bench_read_latency_pair3_cycles,8
bank,bench_read_latency_pair4_cycles,8
bank,bench_read_lines_per_kcycle,3970
bank,bench_records_cycles,17800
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
trm,bench_cancel_lockout_cycles,10493
trm,bench_cancel_lockout_kept_free_cycles,1
trm,bench_cancel_lockout_port0_attempts,5
trm,bench_cancel_lockout_port0_passes,19
trm,bench_cancel_lockout_port0_wait_cycles,40
trm,bench_cancel_lockout_port1_grants,79
trm,bench_clear_lockout_cycles,9587
trm,bench_clear_lockout_kept_free_cycles,1
trm,bench_clear_lockout_port0_attempts,5
trm,bench_clear_lockout_port0_passes,19
trm,bench_clear_lockout_port0_wait_cycles,40
trm,bench_clear_lockout_port1_grants,79
trm,bench_errors_cycles,1781
trm,bench_fairness_cycles,8680
trm,bench_fairness_kept_free_cycles,1
trm,bench_fairness_most_grants_passed,7
trm,bench_fairness_most_held_refusals,0
trm,bench_fairness_passes_after_cancel,15
trm,bench_fairness_passes_to_hold_other_cancel,15
trm,bench_fairness_port0_attempts,5
trm,bench_fairness_port0_passes,19
trm,bench_fairness_port0_wait_cycles,40
trm,bench_fairness_port1_grants,79
trm,bench_fairness_silent_hold_cycles,80
trm,bench_handover_cycles,16169
trm,bench_handover_holds,4
trm,bench_handover_kept_free_cycles,5
trm,bench_hazards_cycles,11379
trm,bench_hold_order_cycles,19078
trm,bench_hold_order_holds,13
trm,bench_hold_order_most_held_refusals,1
trm,bench_late_repeat_cycles,12357
trm,bench_late_repeat_kept_free_cycles,1
trm,bench_late_repeat_port0_attempts,2
trm,bench_late_repeat_port0_passes,43
trm,bench_late_repeat_port0_wait_cycles,88
trm,bench_late_repeat_port1_grants,103
trm,bench_latency_cycles,1483
trm,bench_load4_seed1_grants,864
trm,bench_load4_seed1_holds,82
trm,bench_load4_seed1_most_held_refusals,2
trm,bench_load4_seed2_grants,868
trm,bench_load4_seed2_holds,99
trm,bench_load4_seed2_most_held_refusals,1
trm,bench_load8_seed1_grants,970
trm,bench_load8_seed1_holds,122
trm,bench_load8_seed1_most_held_refusals,2
trm,bench_load8_seed2_grants,976
trm,bench_load8_seed2_holds,120
trm,bench_load8_seed2_most_held_refusals,1
trm,bench_load_cycles,20446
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
trm,bench_r5_cycles,5264
trm,bench_r5_max_wait_cycles,197
trm,bench_random_cycles,6765
trm,bench_read_latency_pair1_cycles,8
trm,bench_read_latency_pair2_cycles,8
trm,bench_read_latency_pair3_cycles,8
trm,bench_read_latency_pair4_cycles,8
trm,bench_read_lines_per_kcycle,3970
trm,bench_records_cycles,17800
trm,bench_reset_cycles,8227
trm,bench_reset_edge_cycles,14281
trm,bench_reset_edge_ready_rise_edges_max,12
trm,bench_reset_edge_ready_rise_edges_min,12
trm,bench_ring_cycles,14567
trm,bench_slow_port_cycles,26550
trm,bench_slow_port_seed1_grants,972
trm,bench_slow_port_seed1_kept_free_cycles,46
trm,bench_slow_port_seed1_most_held_refusals,1
trm,bench_slow_port_seed1_port0_grants,36
trm,bench_slow_port_seed1_refusals,2721
trm,bench_slow_port_seed2_grants,967
trm,bench_slow_port_seed2_kept_free_cycles,48
trm,bench_slow_port_seed2_most_held_refusals,1
trm,bench_slow_port_seed2_port0_grants,36
trm,bench_slow_port_seed2_refusals,2706
trm,bench_tag_lockout_cycles,11403
trm,bench_tag_lockout_kept_free_cycles,1
trm,bench_tag_lockout_port0_attempts,5
trm,bench_tag_lockout_port0_other_grants,7
trm,bench_tag_lockout_port0_passes,19
trm,bench_tag_lockout_port0_wait_cycles,40
trm,bench_tag_lockout_port1_grants,73
trm,bench_turns_cycles,14894
trm,bench_turns_descriptor_delay_cycles,15
trm,bench_turns_lone_descriptor_cycles,15
trm,bench_workload_cycles,4435
trm,cell_area_um2,8549.7
trm,core_area_um2,154617
trm,die_area_um2,154821
trm,excepted_endpoints,74
trm,exceptions,11
trm,hold_slack_ns,0.008802
trm,max_delays_ns,11
trm,multicycles,19
trm,period_ns,1
trm,power_mw,228.787
trm,read_latency_spread_cycles,0
trm,setup_slack_ns,0.013517
trm,synth_cells,35802
trm,timed_endpoints,52697
trm,wire_length_um,1.7163e+06
