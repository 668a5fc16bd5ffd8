name,figure,value
sfq_slice,bench_bus_reset_failures_both,0
sfq_slice,bench_bus_reset_failures_core,0
sfq_slice,bench_bus_reset_failures_fabric,0
sfq_slice,bench_case1_service_ratio,99.2
sfq_slice,bench_credit_to_decision_cycles,5
sfq_slice,bench_cycles,2959
sfq_slice,bench_decision_interval_cycles,4
sfq_slice,bench_enqueue_interval_cycles,4
sfq_slice,bench_enqueue_to_searchable_cycles,6
sfq_slice,bench_even_bank_credit_to_decision_cycles,5
sfq_slice,bench_even_bank_decision_interval_cycles,4
sfq_slice,bench_even_bank_enqueue_interval_cycles,4
sfq_slice,bench_even_bank_enqueue_to_searchable_cycles,6
sfq_slice,bench_held_credit_wait_cycles,5
sfq_slice,bench_held_turn_enqueue_to_decision_cycles,14
sfq_slice,bench_held_turn_enqueue_to_decision_limit,20
sfq_slice,bench_late_random_aged_requeues,127
sfq_slice,bench_late_requeue_finish_tag,3.22176e+06
sfq_slice,bench_late_requeue_wrap_finish_tag,1.67608e+07
sfq_slice,bench_r9_credit_interval_cycles,4
sfq_slice,bench_r9_credit_to_decision_cycles,5
sfq_slice,bench_r9_decision_interval_cycles,4
sfq_slice,bench_share_credit_to_decision_cycles,5
sfq_slice,bench_share_others_ahead_limit,11
sfq_slice,bench_share_others_ahead_worst,2
sfq_slice,cell_area_um2,12477.3
sfq_slice,core_area_um2,23991.2
sfq_slice,die_area_um2,25615.9
sfq_slice,excepted_endpoints,316
sfq_slice,exceptions,9
sfq_slice,hold_slack_ns,0.010269
sfq_slice,max_delays_ns,13.409
sfq_slice,period_ns,0.909
sfq_slice,power_mw,87.3707
sfq_slice,setup_slack_ns,0.032506
sfq_slice,synth_cells,71013
sfq_slice,timed_endpoints,68944
sfq_slice,wire_length_um,485946
sfq_slice4,bench_bus_reset_failures_both,0
sfq_slice4,bench_bus_reset_failures_core,0
sfq_slice4,bench_bus_reset_failures_fabric,0
sfq_slice4,bench_case1_service_ratio,99.2
sfq_slice4,bench_case1_service_ratio_engine0,99.2
sfq_slice4,bench_case1_service_ratio_engine1,99.2
sfq_slice4,bench_case1_service_ratio_engine2,99.2
sfq_slice4,bench_case1_service_ratio_engine3,99.2
sfq_slice4,bench_credit_to_decision_cycles,5
sfq_slice4,bench_credit_to_decision_cycles_engine0,5
sfq_slice4,bench_credit_to_decision_cycles_engine1,5
sfq_slice4,bench_credit_to_decision_cycles_engine2,5
sfq_slice4,bench_credit_to_decision_cycles_engine3,5
sfq_slice4,bench_cycles,3264
sfq_slice4,bench_decision_interval_cycles,4
sfq_slice4,bench_decision_interval_cycles_engine0,4
sfq_slice4,bench_decision_interval_cycles_engine1,4
sfq_slice4,bench_decision_interval_cycles_engine2,4
sfq_slice4,bench_decision_interval_cycles_engine3,4
sfq_slice4,bench_enqueue_interval_cycles,4
sfq_slice4,bench_enqueue_interval_cycles_engine0,4
sfq_slice4,bench_enqueue_interval_cycles_engine1,4
sfq_slice4,bench_enqueue_interval_cycles_engine2,4
sfq_slice4,bench_enqueue_interval_cycles_engine3,4
sfq_slice4,bench_enqueue_link_idle_cycles,0
sfq_slice4,bench_enqueue_link_occupancy,1
sfq_slice4,bench_enqueue_to_searchable_cycles,6
sfq_slice4,bench_enqueue_to_searchable_cycles_engine0,6
sfq_slice4,bench_enqueue_to_searchable_cycles_engine1,6
sfq_slice4,bench_enqueue_to_searchable_cycles_engine2,6
sfq_slice4,bench_enqueue_to_searchable_cycles_engine3,6
sfq_slice4,bench_even_bank_credit_to_decision_cycles,5
sfq_slice4,bench_even_bank_credit_to_decision_cycles_engine0,5
sfq_slice4,bench_even_bank_credit_to_decision_cycles_engine1,5
sfq_slice4,bench_even_bank_credit_to_decision_cycles_engine2,5
sfq_slice4,bench_even_bank_credit_to_decision_cycles_engine3,5
sfq_slice4,bench_even_bank_decision_interval_cycles,4
sfq_slice4,bench_even_bank_decision_interval_cycles_engine0,4
sfq_slice4,bench_even_bank_decision_interval_cycles_engine1,4
sfq_slice4,bench_even_bank_decision_interval_cycles_engine2,4
sfq_slice4,bench_even_bank_decision_interval_cycles_engine3,4
sfq_slice4,bench_even_bank_enqueue_interval_cycles,4
sfq_slice4,bench_even_bank_enqueue_interval_cycles_engine0,4
sfq_slice4,bench_even_bank_enqueue_interval_cycles_engine1,4
sfq_slice4,bench_even_bank_enqueue_interval_cycles_engine2,4
sfq_slice4,bench_even_bank_enqueue_interval_cycles_engine3,4
sfq_slice4,bench_even_bank_enqueue_link_idle_cycles,0
sfq_slice4,bench_even_bank_enqueue_link_occupancy,1
sfq_slice4,bench_even_bank_enqueue_to_searchable_cycles,6
sfq_slice4,bench_even_bank_enqueue_to_searchable_cycles_engine0,6
sfq_slice4,bench_even_bank_enqueue_to_searchable_cycles_engine1,6
sfq_slice4,bench_even_bank_enqueue_to_searchable_cycles_engine2,6
sfq_slice4,bench_even_bank_enqueue_to_searchable_cycles_engine3,6
sfq_slice4,bench_held_credit_wait_cycles,6
sfq_slice4,bench_held_credit_wait_cycles_engine0,6
sfq_slice4,bench_held_credit_wait_cycles_engine1,5
sfq_slice4,bench_held_credit_wait_cycles_engine2,5
sfq_slice4,bench_held_credit_wait_cycles_engine3,4
sfq_slice4,bench_held_turn_enqueue_to_decision_cycles,23
sfq_slice4,bench_held_turn_enqueue_to_decision_limit,29
sfq_slice4,bench_late_random_aged_requeues,217
sfq_slice4,bench_late_requeue_finish_tag,3.22176e+06
sfq_slice4,bench_late_requeue_wrap_finish_tag,1.67608e+07
sfq_slice4,bench_r9_credit_interval_cycles,4.2
sfq_slice4,bench_r9_credit_interval_cycles_engine0,4
sfq_slice4,bench_r9_credit_interval_cycles_engine1,4
sfq_slice4,bench_r9_credit_interval_cycles_engine2,4
sfq_slice4,bench_r9_credit_interval_cycles_engine3,4.2
sfq_slice4,bench_r9_credit_to_decision_cycles,5
sfq_slice4,bench_r9_credit_to_decision_cycles_engine0,5
sfq_slice4,bench_r9_credit_to_decision_cycles_engine1,5
sfq_slice4,bench_r9_credit_to_decision_cycles_engine2,5
sfq_slice4,bench_r9_credit_to_decision_cycles_engine3,5
sfq_slice4,bench_r9_decision_interval_cycles,4.2
sfq_slice4,bench_r9_decision_interval_cycles_engine0,4
sfq_slice4,bench_r9_decision_interval_cycles_engine1,4
sfq_slice4,bench_r9_decision_interval_cycles_engine2,4
sfq_slice4,bench_r9_decision_interval_cycles_engine3,4.2
sfq_slice4,bench_share_credit_to_decision_cycles,5
sfq_slice4,bench_share_others_ahead_limit,13
sfq_slice4,bench_share_others_ahead_worst,6
sfq_slice4,cell_area_um2,16050.9
sfq_slice4,core_area_um2,31949.4
sfq_slice4,die_area_um2,33804
sfq_slice4,excepted_endpoints,316
sfq_slice4,exceptions,9
sfq_slice4,hold_slack_ns,0.009843
sfq_slice4,max_delays_ns,13.409
sfq_slice4,period_ns,0.909
sfq_slice4,power_mw,115.748
sfq_slice4,setup_slack_ns,0.029806
sfq_slice4,synth_cells,90166
sfq_slice4,timed_endpoints,91464
sfq_slice4,wire_length_um,640666
