name,figure,value
ptu,bench_lag_accumulators,12
ptu,bench_loop_update_cycles,9
ptu,bench_restart_ref_cycles,23
ptu,bench_result_cycles,2128
ptu,cell_area_um2,477210
ptu,core_area_um2,3.68428e+06
ptu,die_area_um2,3.77126e+06
ptu,excepted_endpoints,14489
ptu,exceptions,23
ptu,hold_slack_ns,0.048934
ptu,max_delays_ns,54.019
ptu,period_ns,12.019
ptu,power_mw,108.616
ptu,result_latency_work,23136
ptu,setup_slack_ns,0.280681
ptu,synth_cells,31887
ptu,timed_endpoints,29347
ptu,wire_length_um,2.48158e+06
ptu_1_10,bench_lag_accumulators,12
ptu_1_10,bench_loop_update_cycles,9
ptu_1_10,bench_restart_ref_cycles,22
ptu_1_10,bench_result_cycles,2131
ptu_1_10,cell_area_um2,466303
ptu_1_10,core_area_um2,3.68428e+06
ptu_1_10,die_area_um2,3.77126e+06
ptu_1_10,excepted_endpoints,12259
ptu_1_10,exceptions,23
ptu_1_10,hold_slack_ns,0.047124
ptu_1_10,max_delays_ns,54.019
ptu_1_10,period_ns,12.019
ptu_1_10,power_mw,97.8359
ptu_1_10,result_latency_work,23172
ptu_1_10,setup_slack_ns,0.130619
ptu_1_10,synth_cells,30804
ptu_1_10,timed_endpoints,27909
ptu_1_10,wire_length_um,2.4819e+06
ptu_1_2,bench_lag_accumulators,12
ptu_1_2,bench_loop_update_cycles,9
ptu_1_2,bench_restart_ref_cycles,23
ptu_1_2,bench_result_cycles,2128
ptu_1_2,cell_area_um2,486837
ptu_1_2,core_area_um2,3.68428e+06
ptu_1_2,die_area_um2,3.77126e+06
ptu_1_2,excepted_endpoints,14485
ptu_1_2,exceptions,23
ptu_1_2,hold_slack_ns,0.064599
ptu_1_2,max_delays_ns,54.019
ptu_1_2,period_ns,12.019
ptu_1_2,power_mw,109.434
ptu_1_2,result_latency_work,23136
ptu_1_2,setup_slack_ns,0.081228
ptu_1_2,synth_cells,31887
ptu_1_2,timed_endpoints,29345
ptu_1_2,wire_length_um,2.44828e+06
ptu_1_3,bench_lag_accumulators,12
ptu_1_3,bench_loop_update_cycles,9
ptu_1_3,bench_restart_ref_cycles,23
ptu_1_3,bench_result_cycles,2128
ptu_1_3,cell_area_um2,475238
ptu_1_3,core_area_um2,3.68428e+06
ptu_1_3,die_area_um2,3.77126e+06
ptu_1_3,excepted_endpoints,12227
ptu_1_3,exceptions,23
ptu_1_3,hold_slack_ns,0.063256
ptu_1_3,max_delays_ns,54.019
ptu_1_3,period_ns,12.019
ptu_1_3,power_mw,103.168
ptu_1_3,result_latency_work,23136
ptu_1_3,setup_slack_ns,0.166736
ptu_1_3,synth_cells,31595
ptu_1_3,timed_endpoints,27763
ptu_1_3,wire_length_um,2.4038e+06
ptu_1_4,bench_lag_accumulators,12
ptu_1_4,bench_loop_update_cycles,9
ptu_1_4,bench_restart_ref_cycles,23
ptu_1_4,bench_result_cycles,2128
ptu_1_4,cell_area_um2,473318
ptu_1_4,core_area_um2,3.68428e+06
ptu_1_4,die_area_um2,3.77126e+06
ptu_1_4,excepted_endpoints,12239
ptu_1_4,exceptions,23
ptu_1_4,hold_slack_ns,0.0411
ptu_1_4,max_delays_ns,54.019
ptu_1_4,period_ns,12.019
ptu_1_4,power_mw,103.309
ptu_1_4,result_latency_work,23136
ptu_1_4,setup_slack_ns,0.323622
ptu_1_4,synth_cells,31711
ptu_1_4,timed_endpoints,27761
ptu_1_4,wire_length_um,2.50097e+06
ptu_1_5,bench_lag_accumulators,12
ptu_1_5,bench_loop_update_cycles,9
ptu_1_5,bench_restart_ref_cycles,23
ptu_1_5,bench_result_cycles,2128
ptu_1_5,cell_area_um2,473318
ptu_1_5,core_area_um2,3.68428e+06
ptu_1_5,die_area_um2,3.77126e+06
ptu_1_5,excepted_endpoints,12241
ptu_1_5,exceptions,23
ptu_1_5,hold_slack_ns,0.041103
ptu_1_5,max_delays_ns,54.019
ptu_1_5,period_ns,12.019
ptu_1_5,power_mw,103.318
ptu_1_5,result_latency_work,23136
ptu_1_5,setup_slack_ns,0.323623
ptu_1_5,synth_cells,31823
ptu_1_5,timed_endpoints,27762
ptu_1_5,wire_length_um,2.50358e+06
ptu_1_6,bench_lag_accumulators,12
ptu_1_6,bench_loop_update_cycles,9
ptu_1_6,bench_restart_ref_cycles,23
ptu_1_6,bench_result_cycles,2128
ptu_1_6,cell_area_um2,476230
ptu_1_6,core_area_um2,3.68428e+06
ptu_1_6,die_area_um2,3.77126e+06
ptu_1_6,excepted_endpoints,12232
ptu_1_6,exceptions,23
ptu_1_6,hold_slack_ns,0.048757
ptu_1_6,max_delays_ns,54.019
ptu_1_6,period_ns,12.019
ptu_1_6,power_mw,98.3709
ptu_1_6,result_latency_work,23136
ptu_1_6,setup_slack_ns,0.084158
ptu_1_6,synth_cells,31663
ptu_1_6,timed_endpoints,27864
ptu_1_6,wire_length_um,2.45788e+06
ptu_1_7,bench_lag_accumulators,12
ptu_1_7,bench_loop_update_cycles,9
ptu_1_7,bench_restart_ref_cycles,23
ptu_1_7,bench_result_cycles,2128
ptu_1_7,cell_area_um2,469354
ptu_1_7,core_area_um2,3.68428e+06
ptu_1_7,die_area_um2,3.77126e+06
ptu_1_7,excepted_endpoints,12230
ptu_1_7,exceptions,23
ptu_1_7,hold_slack_ns,0.065416
ptu_1_7,max_delays_ns,54.019
ptu_1_7,period_ns,12.019
ptu_1_7,power_mw,98.362
ptu_1_7,result_latency_work,23136
ptu_1_7,setup_slack_ns,0.172023
ptu_1_7,synth_cells,30203
ptu_1_7,timed_endpoints,27860
ptu_1_7,wire_length_um,2.41522e+06
ptu_1_8,bench_lag_accumulators,12
ptu_1_8,bench_loop_update_cycles,9
ptu_1_8,bench_restart_ref_cycles,22
ptu_1_8,bench_result_cycles,2131
ptu_1_8,cell_area_um2,470649
ptu_1_8,core_area_um2,3.68428e+06
ptu_1_8,die_area_um2,3.77126e+06
ptu_1_8,excepted_endpoints,12258
ptu_1_8,exceptions,23
ptu_1_8,hold_slack_ns,0.069038
ptu_1_8,max_delays_ns,54.019
ptu_1_8,period_ns,12.019
ptu_1_8,power_mw,98.0529
ptu_1_8,result_latency_work,23172
ptu_1_8,setup_slack_ns,0.142547
ptu_1_8,synth_cells,30780
ptu_1_8,timed_endpoints,27885
ptu_1_8,wire_length_um,2.45362e+06
ptu_1_9,bench_lag_accumulators,12
ptu_1_9,bench_loop_update_cycles,9
ptu_1_9,bench_restart_ref_cycles,22
ptu_1_9,bench_result_cycles,2131
ptu_1_9,cell_area_um2,469399
ptu_1_9,core_area_um2,3.68428e+06
ptu_1_9,die_area_um2,3.77126e+06
ptu_1_9,excepted_endpoints,12250
ptu_1_9,exceptions,23
ptu_1_9,hold_slack_ns,0.057689
ptu_1_9,max_delays_ns,54.019
ptu_1_9,period_ns,12.019
ptu_1_9,power_mw,98.7396
ptu_1_9,result_latency_work,23172
ptu_1_9,setup_slack_ns,0.293803
ptu_1_9,synth_cells,30368
ptu_1_9,timed_endpoints,27865
ptu_1_9,wire_length_um,2.47682e+06
ptu_eco1,bench_lag_accumulators,12
ptu_eco1,bench_loop_update_cycles,9
ptu_eco1,bench_restart_ref_cycles,23
ptu_eco1,bench_result_cycles,2128
ptu_eco1,cell_area_um2,477319
ptu_eco1,core_area_um2,3.68428e+06
ptu_eco1,die_area_um2,3.77126e+06
ptu_eco1,excepted_endpoints,14489
ptu_eco1,exceptions,23
ptu_eco1,hold_slack_ns,0.048927
ptu_eco1,max_delays_ns,54.019
ptu_eco1,period_ns,12.019
ptu_eco1,power_mw,108.582
ptu_eco1,result_latency_work,23136
ptu_eco1,setup_slack_ns,0.281694
ptu_eco1,synth_cells,31887
ptu_eco1,timed_endpoints,29347
ptu_eco1,wire_length_um,2.48947e+06
