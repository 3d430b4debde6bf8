name,figure,value
essexite_iq,bench_alu_port_idle_with_single_uop_held_back,0
essexite_iq,bench_cam_full_conflict,1261
essexite_iq,bench_cam_full_overflow,522
essexite_iq,bench_cam_full_stall,1704
essexite_iq,bench_chain_sources_linked,71600
essexite_iq,bench_conflict_saturated_after_cycles,17320
essexite_iq,bench_credit_per_cycle,3.951
essexite_iq,bench_cycles,3628
essexite_iq,bench_cycles_outside_lane_contention,0
essexite_iq,bench_cycles_short_of_credit,18
essexite_iq,bench_cycles_with_four_tags_in_one_bank,939
essexite_iq,bench_dead_tags_without_a_lane,16
essexite_iq,bench_dispatch_per_cycle,3.927
essexite_iq,bench_flushes,275
essexite_iq,bench_full_rows,498
essexite_iq,bench_groups_in_pause_max,5
essexite_iq,bench_issue_delay_0,1184
essexite_iq,bench_issue_delay_1,1560
essexite_iq,bench_issue_delay_2,2906
essexite_iq,bench_issue_delay_3_or_more,6120
essexite_iq,bench_issue_per_cycle,3.923
essexite_iq,bench_lane_burst_rounds,6
essexite_iq,bench_pending_wait_max,181
essexite_iq,bench_port0_issue_per_cycle,0.981
essexite_iq,bench_port1_issue_per_cycle,0.981
essexite_iq,bench_port2_issue_per_cycle,0.981
essexite_iq,bench_port3_issue_per_cycle,0.981
essexite_iq,bench_presentation_to_issue,7.1
essexite_iq,bench_realloc_rounds,64
essexite_iq,bench_register0_wait_max,23
essexite_iq,bench_register_access_cycles_max,89
essexite_iq,bench_relink_pauses_with_holdback,8
essexite_iq,bench_removed_uops,1616
essexite_iq,bench_same_register_merges,4471
essexite_iq,bench_stale_append_rounds,8
essexite_iq,bench_steady_end_ns,3480.5
essexite_iq,bench_steady_start_ns,280.5
essexite_iq,bench_storm_wait_max,40
essexite_iq,bench_waiting_fraction,0.538
essexite_iq,bench_walk_rounds_one_after_lane,9
essexite_iq,bench_walk_rounds_one_before_lane,9
essexite_iq,bench_walk_rounds_two_after_lane,9
essexite_iq,bench_walk_rounds_two_before_lane,9
essexite_iq,bench_walk_rounds_with_lane,9
essexite_iq,bench_workload_conflict,794
essexite_iq,bench_workload_overflow,17
essexite_iq,bench_workload_stall,40
essexite_iq,cell_area_um2,12126.7
essexite_iq,core_area_um2,32282.2
essexite_iq,die_area_um2,33096.8
essexite_iq,excepted_endpoints,374
essexite_iq,exceptions,10
essexite_iq,hold_slack_ns,0.015457
essexite_iq,max_delays_ns,11.0667
essexite_iq,period_ns,1.06667
essexite_iq,power_mw,133.96
essexite_iq,setup_slack_ns,0.038542
essexite_iq,synth_cells,77965
essexite_iq,timed_endpoints,41022
essexite_iq,wire_length_um,929356
essexite_iq_fp_limit,bench_alu_port_idle_with_single_uop_held_back,0
essexite_iq_fp_limit,bench_cam_full_conflict,1261
essexite_iq_fp_limit,bench_cam_full_overflow,522
essexite_iq_fp_limit,bench_cam_full_stall,1704
essexite_iq_fp_limit,bench_chain_sources_linked,71600
essexite_iq_fp_limit,bench_conflict_saturated_after_cycles,17320
essexite_iq_fp_limit,bench_credit_per_cycle,3.951
essexite_iq_fp_limit,bench_cycles,3628
essexite_iq_fp_limit,bench_cycles_outside_lane_contention,0
essexite_iq_fp_limit,bench_cycles_short_of_credit,18
essexite_iq_fp_limit,bench_cycles_with_four_tags_in_one_bank,939
essexite_iq_fp_limit,bench_dead_tags_without_a_lane,16
essexite_iq_fp_limit,bench_dispatch_per_cycle,3.927
essexite_iq_fp_limit,bench_flushes,275
essexite_iq_fp_limit,bench_fp_back_to_back_with_limit_clear,2026
essexite_iq_fp_limit,bench_fp_limit_held_cycles,2336
essexite_iq_fp_limit,bench_fp_limit_issue_per_cycle,2.007
essexite_iq_fp_limit,bench_fp_limit_port3_issue_per_cycle,0.5
essexite_iq_fp_limit,bench_fphold_clears_with_event_before,5
essexite_iq_fp_limit,bench_fphold_clears_with_event_in_write_cycle,4
essexite_iq_fp_limit,bench_full_rows,498
essexite_iq_fp_limit,bench_groups_in_pause_max,5
essexite_iq_fp_limit,bench_issue_delay_0,1184
essexite_iq_fp_limit,bench_issue_delay_1,1560
essexite_iq_fp_limit,bench_issue_delay_2,2906
essexite_iq_fp_limit,bench_issue_delay_3_or_more,6120
essexite_iq_fp_limit,bench_issue_per_cycle,3.923
essexite_iq_fp_limit,bench_lane_burst_rounds,6
essexite_iq_fp_limit,bench_pending_wait_max,181
essexite_iq_fp_limit,bench_port0_issue_per_cycle,0.981
essexite_iq_fp_limit,bench_port1_issue_per_cycle,0.981
essexite_iq_fp_limit,bench_port2_issue_per_cycle,0.981
essexite_iq_fp_limit,bench_port3_issue_per_cycle,0.981
essexite_iq_fp_limit,bench_presentation_to_issue,7.1
essexite_iq_fp_limit,bench_realloc_rounds,64
essexite_iq_fp_limit,bench_register0_wait_max,23
essexite_iq_fp_limit,bench_register_access_cycles_max,89
essexite_iq_fp_limit,bench_relink_pauses_with_holdback,8
essexite_iq_fp_limit,bench_removed_uops,1616
essexite_iq_fp_limit,bench_same_register_merges,4471
essexite_iq_fp_limit,bench_stale_append_pending_rounds,24
essexite_iq_fp_limit,bench_stale_append_rounds,8
essexite_iq_fp_limit,bench_steady_end_ns,3480.5
essexite_iq_fp_limit,bench_steady_start_ns,280.5
essexite_iq_fp_limit,bench_storm_wait_max,40
essexite_iq_fp_limit,bench_waiting_fraction,0.538
essexite_iq_fp_limit,bench_walk_rounds_one_after_lane,9
essexite_iq_fp_limit,bench_walk_rounds_one_before_lane,9
essexite_iq_fp_limit,bench_walk_rounds_two_after_lane,9
essexite_iq_fp_limit,bench_walk_rounds_two_before_lane,9
essexite_iq_fp_limit,bench_walk_rounds_with_lane,9
essexite_iq_fp_limit,bench_workload_conflict,794
essexite_iq_fp_limit,bench_workload_overflow,17
essexite_iq_fp_limit,bench_workload_stall,40
essexite_iq_fp_limit,cell_area_um2,12184
essexite_iq_fp_limit,core_area_um2,32282.2
essexite_iq_fp_limit,die_area_um2,33096.8
essexite_iq_fp_limit,excepted_endpoints,450
essexite_iq_fp_limit,exceptions,9
essexite_iq_fp_limit,hold_slack_ns,0.015457
essexite_iq_fp_limit,max_delays_ns,11.0667
essexite_iq_fp_limit,period_ns,1.06667
essexite_iq_fp_limit,power_mw,129.633
essexite_iq_fp_limit,setup_slack_ns,0.027671
essexite_iq_fp_limit,synth_cells,78557
essexite_iq_fp_limit,timed_endpoints,50601
essexite_iq_fp_limit,wire_length_um,936768
essexite_iq_strip,bench_alu_port_idle_with_single_uop_held_back,0
essexite_iq_strip,bench_cam_full_conflict,1261
essexite_iq_strip,bench_cam_full_overflow,522
essexite_iq_strip,bench_cam_full_stall,1704
essexite_iq_strip,bench_chain_sources_linked,71600
essexite_iq_strip,bench_conflict_saturated_after_cycles,17320
essexite_iq_strip,bench_credit_per_cycle,3.951
essexite_iq_strip,bench_cycles,3628
essexite_iq_strip,bench_cycles_outside_lane_contention,0
essexite_iq_strip,bench_cycles_short_of_credit,18
essexite_iq_strip,bench_cycles_with_four_tags_in_one_bank,939
essexite_iq_strip,bench_dead_tags_without_a_lane,16
essexite_iq_strip,bench_dispatch_per_cycle,3.927
essexite_iq_strip,bench_flushes,275
essexite_iq_strip,bench_full_rows,498
essexite_iq_strip,bench_groups_in_pause_max,5
essexite_iq_strip,bench_issue_delay_0,1184
essexite_iq_strip,bench_issue_delay_1,1560
essexite_iq_strip,bench_issue_delay_2,2906
essexite_iq_strip,bench_issue_delay_3_or_more,6120
essexite_iq_strip,bench_issue_per_cycle,3.923
essexite_iq_strip,bench_lane_burst_rounds,6
essexite_iq_strip,bench_pending_wait_max,181
essexite_iq_strip,bench_port0_issue_per_cycle,0.981
essexite_iq_strip,bench_port1_issue_per_cycle,0.981
essexite_iq_strip,bench_port2_issue_per_cycle,0.981
essexite_iq_strip,bench_port3_issue_per_cycle,0.981
essexite_iq_strip,bench_presentation_to_issue,7.1
essexite_iq_strip,bench_realloc_rounds,64
essexite_iq_strip,bench_register0_wait_max,23
essexite_iq_strip,bench_register_access_cycles_max,89
essexite_iq_strip,bench_relink_pauses_with_holdback,8
essexite_iq_strip,bench_removed_uops,1616
essexite_iq_strip,bench_same_register_merges,4471
essexite_iq_strip,bench_stale_append_rounds,8
essexite_iq_strip,bench_steady_end_ns,3480.5
essexite_iq_strip,bench_steady_start_ns,280.5
essexite_iq_strip,bench_storm_wait_max,40
essexite_iq_strip,bench_waiting_fraction,0.538
essexite_iq_strip,bench_walk_rounds_one_after_lane,9
essexite_iq_strip,bench_walk_rounds_one_before_lane,9
essexite_iq_strip,bench_walk_rounds_two_after_lane,9
essexite_iq_strip,bench_walk_rounds_two_before_lane,9
essexite_iq_strip,bench_walk_rounds_with_lane,9
essexite_iq_strip,bench_workload_conflict,794
essexite_iq_strip,bench_workload_overflow,17
essexite_iq_strip,bench_workload_stall,40
essexite_iq_strip,cell_area_um2,12148.6
essexite_iq_strip,core_area_um2,28832.7
essexite_iq_strip,die_area_um2,29616.4
essexite_iq_strip,excepted_endpoints,374
essexite_iq_strip,exceptions,10
essexite_iq_strip,hold_slack_ns,0.016483
essexite_iq_strip,max_delays_ns,11.0667
essexite_iq_strip,period_ns,1.06667
essexite_iq_strip,power_mw,133.56
essexite_iq_strip,setup_slack_ns,0.029899
essexite_iq_strip,synth_cells,77965
essexite_iq_strip,timed_endpoints,41022
essexite_iq_strip,wire_length_um,878749
essexite_iq_strip_fp_limit,bench_alu_port_idle_with_single_uop_held_back,0
essexite_iq_strip_fp_limit,bench_cam_full_conflict,1261
essexite_iq_strip_fp_limit,bench_cam_full_overflow,522
essexite_iq_strip_fp_limit,bench_cam_full_stall,1704
essexite_iq_strip_fp_limit,bench_chain_sources_linked,71600
essexite_iq_strip_fp_limit,bench_conflict_saturated_after_cycles,17320
essexite_iq_strip_fp_limit,bench_credit_per_cycle,3.951
essexite_iq_strip_fp_limit,bench_cycles,3628
essexite_iq_strip_fp_limit,bench_cycles_outside_lane_contention,0
essexite_iq_strip_fp_limit,bench_cycles_short_of_credit,18
essexite_iq_strip_fp_limit,bench_cycles_with_four_tags_in_one_bank,939
essexite_iq_strip_fp_limit,bench_dead_tags_without_a_lane,16
essexite_iq_strip_fp_limit,bench_dispatch_per_cycle,3.927
essexite_iq_strip_fp_limit,bench_flushes,275
essexite_iq_strip_fp_limit,bench_fp_back_to_back_with_limit_clear,2026
essexite_iq_strip_fp_limit,bench_fp_limit_held_cycles,2336
essexite_iq_strip_fp_limit,bench_fp_limit_issue_per_cycle,2.007
essexite_iq_strip_fp_limit,bench_fp_limit_port3_issue_per_cycle,0.5
essexite_iq_strip_fp_limit,bench_fphold_clears_with_event_before,5
essexite_iq_strip_fp_limit,bench_fphold_clears_with_event_in_write_cycle,4
essexite_iq_strip_fp_limit,bench_full_rows,498
essexite_iq_strip_fp_limit,bench_groups_in_pause_max,5
essexite_iq_strip_fp_limit,bench_issue_delay_0,1184
essexite_iq_strip_fp_limit,bench_issue_delay_1,1560
essexite_iq_strip_fp_limit,bench_issue_delay_2,2906
essexite_iq_strip_fp_limit,bench_issue_delay_3_or_more,6120
essexite_iq_strip_fp_limit,bench_issue_per_cycle,3.923
essexite_iq_strip_fp_limit,bench_lane_burst_rounds,6
essexite_iq_strip_fp_limit,bench_pending_wait_max,181
essexite_iq_strip_fp_limit,bench_port0_issue_per_cycle,0.981
essexite_iq_strip_fp_limit,bench_port1_issue_per_cycle,0.981
essexite_iq_strip_fp_limit,bench_port2_issue_per_cycle,0.981
essexite_iq_strip_fp_limit,bench_port3_issue_per_cycle,0.981
essexite_iq_strip_fp_limit,bench_presentation_to_issue,7.1
essexite_iq_strip_fp_limit,bench_realloc_rounds,64
essexite_iq_strip_fp_limit,bench_register0_wait_max,23
essexite_iq_strip_fp_limit,bench_register_access_cycles_max,89
essexite_iq_strip_fp_limit,bench_relink_pauses_with_holdback,8
essexite_iq_strip_fp_limit,bench_removed_uops,1616
essexite_iq_strip_fp_limit,bench_same_register_merges,4471
essexite_iq_strip_fp_limit,bench_stale_append_pending_rounds,24
essexite_iq_strip_fp_limit,bench_stale_append_rounds,8
essexite_iq_strip_fp_limit,bench_steady_end_ns,3480.5
essexite_iq_strip_fp_limit,bench_steady_start_ns,280.5
essexite_iq_strip_fp_limit,bench_storm_wait_max,40
essexite_iq_strip_fp_limit,bench_waiting_fraction,0.538
essexite_iq_strip_fp_limit,bench_walk_rounds_one_after_lane,9
essexite_iq_strip_fp_limit,bench_walk_rounds_one_before_lane,9
essexite_iq_strip_fp_limit,bench_walk_rounds_two_after_lane,9
essexite_iq_strip_fp_limit,bench_walk_rounds_two_before_lane,9
essexite_iq_strip_fp_limit,bench_walk_rounds_with_lane,9
essexite_iq_strip_fp_limit,bench_workload_conflict,794
essexite_iq_strip_fp_limit,bench_workload_overflow,17
essexite_iq_strip_fp_limit,bench_workload_stall,40
essexite_iq_strip_fp_limit,cell_area_um2,12220.8
essexite_iq_strip_fp_limit,core_area_um2,28832.7
essexite_iq_strip_fp_limit,die_area_um2,29616.4
essexite_iq_strip_fp_limit,excepted_endpoints,450
essexite_iq_strip_fp_limit,exceptions,9
essexite_iq_strip_fp_limit,hold_slack_ns,0.016318
essexite_iq_strip_fp_limit,max_delays_ns,11.0667
essexite_iq_strip_fp_limit,period_ns,1.06667
essexite_iq_strip_fp_limit,power_mw,129.325
essexite_iq_strip_fp_limit,setup_slack_ns,0.029955
essexite_iq_strip_fp_limit,synth_cells,78557
essexite_iq_strip_fp_limit,timed_endpoints,50601
essexite_iq_strip_fp_limit,wire_length_um,887770
