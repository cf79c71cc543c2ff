name,figure,value
sense_dob,bench_cycles,1347
sense_dob,bench_resync_cycles,5
sense_dob,bench_single_write_mbps,1000
sense_dob,bench_write_mbps,1000
sense_dob,cell_area_um2,1.16745e+06
sense_dob,core_area_um2,2.8189e+06
sense_dob,die_area_um2,2.87781e+06
sense_dob,excepted_endpoints,3622
sense_dob,exceptions,14
sense_dob,hold_slack_ns,0.043873
sense_dob,max_delays_ns,55.142
sense_dob,period_ns,7.142
sense_dob,power_mw,83.3673
sense_dob,setup_slack_ns,0.413659
sense_dob,synth_cells,36727
sense_dob,timed_endpoints,53340
sense_dob,wire_length_um,3.85142e+06
sense_dob_eco,bench_cycles,1347
sense_dob_eco,bench_resync_cycles,5
sense_dob_eco,bench_single_write_mbps,1000
sense_dob_eco,bench_write_mbps,1000
sense_dob_eco,cell_area_um2,1.17198e+06
sense_dob_eco,core_area_um2,2.8189e+06
sense_dob_eco,die_area_um2,2.87781e+06
sense_dob_eco,excepted_endpoints,3626
sense_dob_eco,exceptions,14
sense_dob_eco,hold_slack_ns,0.043873
sense_dob_eco,max_delays_ns,55.142
sense_dob_eco,period_ns,7.142
sense_dob_eco,power_mw,83.391
sense_dob_eco,setup_slack_ns,0.409132
sense_dob_eco,synth_cells,37191
sense_dob_eco,timed_endpoints,53356
sense_dob_eco,wire_length_um,3.85901e+06
sense_dob_eco2,bench_cycles,1347
sense_dob_eco2,bench_resync_cycles,5
sense_dob_eco2,bench_single_write_mbps,1000
sense_dob_eco2,bench_write_mbps,1000
sense_dob_eco2,cell_area_um2,1.17254e+06
sense_dob_eco2,core_area_um2,2.8189e+06
sense_dob_eco2,die_area_um2,2.87781e+06
sense_dob_eco2,excepted_endpoints,3630
sense_dob_eco2,exceptions,14
sense_dob_eco2,hold_slack_ns,0.043741
sense_dob_eco2,max_delays_ns,55.142
sense_dob_eco2,period_ns,7.142
sense_dob_eco2,power_mw,83.4606
sense_dob_eco2,setup_slack_ns,0.408662
sense_dob_eco2,synth_cells,37259
sense_dob_eco2,timed_endpoints,53368
sense_dob_eco2,wire_length_um,3.86504e+06
sense_dob_r110,bench_closing_accepts,17
sense_dob_r110,bench_cycles,1347
sense_dob_r110,bench_held_b_read_cycles,34
sense_dob_r110,bench_late_aw_resync_cycles,5
sense_dob_r110,bench_late_read_resync_cycles,5
sense_dob_r110,bench_pair_late_ar_resync_cycles,5
sense_dob_r110,bench_pair_silent_ar_resync_cycles,5
sense_dob_r110,bench_partial_write_b_cycles,60
sense_dob_r110,bench_resync_cycles,5
sense_dob_r110,bench_silent_aw_resync_cycles,5
sense_dob_r110,bench_silent_read_resync_cycles,5
sense_dob_r110,bench_single_write_mbps,1000
sense_dob_r110,bench_waiting_read_cycles,264
sense_dob_r110,bench_write_mbps,1000
sense_dob_r110,cell_area_um2,1.21583e+06
sense_dob_r110,core_area_um2,2.41387e+06
sense_dob_r110,die_area_um2,2.46804e+06
sense_dob_r110,excepted_endpoints,4538
sense_dob_r110,exceptions,14
sense_dob_r110,hold_slack_ns,0.079088
sense_dob_r110,max_delays_ns,55.142
sense_dob_r110,period_ns,7.142
sense_dob_r110,placed_instances_no_spares,54083
sense_dob_r110,power_mw,74.3027
sense_dob_r110,setup_slack_ns,0.139101
sense_dob_r110,synth_cells,40600
sense_dob_r110,timed_endpoints,57788
sense_dob_r110,wire_length_um,3.73185e+06
sense_dob_r111,bench_closing_accepts,17
sense_dob_r111,bench_cycles,1536
sense_dob_r111,bench_held_b_read_cycles,38
sense_dob_r111,bench_late_aw_resync_cycles,5
sense_dob_r111,bench_late_read_resync_cycles,5
sense_dob_r111,bench_pair_late_ar_resync_cycles,5
sense_dob_r111,bench_pair_silent_ar_resync_cycles,5
sense_dob_r111,bench_partial_write_b_cycles,65
sense_dob_r111,bench_resync_cycles,5
sense_dob_r111,bench_silent_aw_resync_cycles,5
sense_dob_r111,bench_silent_read_resync_cycles,5
sense_dob_r111,bench_single_write_mbps,1000
sense_dob_r111,bench_waiting_read_cycles,264
sense_dob_r111,bench_write_mbps,1000
sense_dob_r111,cell_area_um2,1.23181e+06
sense_dob_r111,core_area_um2,2.8189e+06
sense_dob_r111,die_area_um2,2.87781e+06
sense_dob_r111,excepted_endpoints,4542
sense_dob_r111,exceptions,14
sense_dob_r111,hold_slack_ns,0.063122
sense_dob_r111,max_delays_ns,54.25
sense_dob_r111,period_ns,6.25
sense_dob_r111,placed_instances_no_spares,55007
sense_dob_r111,power_mw,77.3194
sense_dob_r111,setup_slack_ns,0.16682
sense_dob_r111,synth_cells,40346
sense_dob_r111,timed_endpoints,57918
sense_dob_r111,wire_length_um,4.12052e+06
sense_dob_r112,bench_closing_accepts,17
sense_dob_r112,bench_cycles,1347
sense_dob_r112,bench_deep_fill_words,543
sense_dob_r112,bench_held_b_read_cycles,34
sense_dob_r112,bench_late_aw_resync_cycles,5
sense_dob_r112,bench_late_read_resync_cycles,5
sense_dob_r112,bench_pair_late_ar_resync_cycles,5
sense_dob_r112,bench_pair_silent_ar_resync_cycles,5
sense_dob_r112,bench_partial_write_b_cycles,60
sense_dob_r112,bench_resync_cycles,5
sense_dob_r112,bench_silent_aw_resync_cycles,5
sense_dob_r112,bench_silent_read_resync_cycles,5
sense_dob_r112,bench_waiting_read_cycles,264
sense_dob_r112,bench_write_mbps,1000
sense_dob_r112,cell_area_um2,1.22795e+06
sense_dob_r112,core_area_um2,2.8189e+06
sense_dob_r112,die_area_um2,2.87781e+06
sense_dob_r112,excepted_endpoints,4592
sense_dob_r112,exceptions,14
sense_dob_r112,hold_slack_ns,0.085339
sense_dob_r112,max_delays_ns,55.142
sense_dob_r112,period_ns,7.142
sense_dob_r112,placed_instances_no_spares,53882
sense_dob_r112,power_mw,85.5426
sense_dob_r112,setup_slack_ns,0.080336
sense_dob_r112,synth_cells,39977
sense_dob_r112,timed_endpoints,58748
sense_dob_r112,wire_length_um,3.97015e+06
sense_dob_r113,bench_closing_accepts,17
sense_dob_r113,bench_cycles,1536
sense_dob_r113,bench_held_b_read_cycles,38
sense_dob_r113,bench_late_aw_resync_cycles,5
sense_dob_r113,bench_late_read_resync_cycles,5
sense_dob_r113,bench_pair_late_ar_resync_cycles,5
sense_dob_r113,bench_pair_silent_ar_resync_cycles,5
sense_dob_r113,bench_partial_write_b_cycles,65
sense_dob_r113,bench_resync_cycles,5
sense_dob_r113,bench_silent_aw_resync_cycles,5
sense_dob_r113,bench_silent_read_resync_cycles,5
sense_dob_r113,bench_single_write_mbps,1000
sense_dob_r113,bench_sustained_single_write_mbps,1000
sense_dob_r113,bench_waiting_read_cycles,264
sense_dob_r113,bench_write_mbps,1000
sense_dob_r113,cell_area_um2,1.24077e+06
sense_dob_r113,core_area_um2,2.8189e+06
sense_dob_r113,die_area_um2,2.87781e+06
sense_dob_r113,excepted_endpoints,4550
sense_dob_r113,exceptions,14
sense_dob_r113,hold_slack_ns,0.072944
sense_dob_r113,max_delays_ns,54.25
sense_dob_r113,period_ns,6.25
sense_dob_r113,placed_instances_no_spares,55495
sense_dob_r113,power_mw,77.5228
sense_dob_r113,setup_slack_ns,0.0032
sense_dob_r113,synth_cells,40417
sense_dob_r113,timed_endpoints,58372
sense_dob_r113,wire_length_um,4.17396e+06
sense_dob_r114,bench_closing_accepts,17
sense_dob_r114,bench_cycles,1347
sense_dob_r114,bench_held_b_read_cycles,34
sense_dob_r114,bench_late_aw_resync_cycles,5
sense_dob_r114,bench_late_read_resync_cycles,5
sense_dob_r114,bench_pair_late_ar_resync_cycles,5
sense_dob_r114,bench_pair_silent_ar_resync_cycles,5
sense_dob_r114,bench_partial_write_b_cycles,60
sense_dob_r114,bench_resync_cycles,5
sense_dob_r114,bench_silent_aw_resync_cycles,5
sense_dob_r114,bench_silent_read_resync_cycles,5
sense_dob_r114,bench_single_write_mbps,1000
sense_dob_r114,bench_sustained_single_write_mbps,1000
sense_dob_r114,bench_waiting_read_cycles,264
sense_dob_r114,bench_write_mbps,1000
sense_dob_r114,cell_area_um2,1.22274e+06
sense_dob_r114,core_area_um2,2.41387e+06
sense_dob_r114,die_area_um2,2.46804e+06
sense_dob_r114,excepted_endpoints,4546
sense_dob_r114,exceptions,14
sense_dob_r114,hold_slack_ns,0.045266
sense_dob_r114,max_delays_ns,55.142
sense_dob_r114,period_ns,7.142
sense_dob_r114,placed_instances_no_spares,53521
sense_dob_r114,power_mw,74.6357
sense_dob_r114,setup_slack_ns,0.258633
sense_dob_r114,synth_cells,40030
sense_dob_r114,timed_endpoints,58274
sense_dob_r114,wire_length_um,3.72217e+06
sense_dob_r115,bench_closing_accepts,17
sense_dob_r115,bench_cycles,1347
sense_dob_r115,bench_deep_fill_words,543
sense_dob_r115,bench_held_b_read_cycles,34
sense_dob_r115,bench_late_aw_resync_cycles,5
sense_dob_r115,bench_late_read_resync_cycles,5
sense_dob_r115,bench_pair_late_ar_resync_cycles,5
sense_dob_r115,bench_pair_silent_ar_resync_cycles,5
sense_dob_r115,bench_partial_write_b_cycles,60
sense_dob_r115,bench_resync_cycles,5
sense_dob_r115,bench_silent_aw_resync_cycles,5
sense_dob_r115,bench_silent_read_resync_cycles,5
sense_dob_r115,bench_waiting_read_cycles,264
sense_dob_r115,bench_write_mbps,1000
sense_dob_r115,cell_area_um2,1.23626e+06
sense_dob_r115,core_area_um2,2.8189e+06
sense_dob_r115,die_area_um2,2.87781e+06
sense_dob_r115,excepted_endpoints,4604
sense_dob_r115,exceptions,14
sense_dob_r115,hold_slack_ns,0.062178
sense_dob_r115,max_delays_ns,55.142
sense_dob_r115,period_ns,7.142
sense_dob_r115,placed_instances_no_spares,54219
sense_dob_r115,power_mw,86.145
sense_dob_r115,setup_slack_ns,0.41059
sense_dob_r115,synth_cells,40229
sense_dob_r115,timed_endpoints,59216
sense_dob_r115,wire_length_um,3.98835e+06
sense_dob_r13,bench_cycles,1347
sense_dob_r13,bench_resync_cycles,5
sense_dob_r13,bench_single_write_mbps,1000
sense_dob_r13,bench_write_mbps,1000
sense_dob_r13,cell_area_um2,1.10768e+06
sense_dob_r13,core_area_um2,2.8189e+06
sense_dob_r13,die_area_um2,2.87781e+06
sense_dob_r13,excepted_endpoints,3616
sense_dob_r13,exceptions,14
sense_dob_r13,hold_slack_ns,0.0345
sense_dob_r13,max_delays_ns,55.142
sense_dob_r13,period_ns,7.142
sense_dob_r13,placed_instances_no_spares,49143
sense_dob_r13,power_mw,73.6612
sense_dob_r13,setup_slack_ns,0.417631
sense_dob_r13,synth_cells,37259
sense_dob_r13,timed_endpoints,52644
sense_dob_r13,wire_length_um,3.75669e+06
sense_dob_r14,bench_cycles,1536
sense_dob_r14,bench_resync_cycles,5
sense_dob_r14,bench_single_write_mbps,1000
sense_dob_r14,bench_write_mbps,1000
sense_dob_r14,cell_area_um2,1.12303e+06
sense_dob_r14,core_area_um2,2.8189e+06
sense_dob_r14,die_area_um2,2.87781e+06
sense_dob_r14,excepted_endpoints,3620
sense_dob_r14,exceptions,14
sense_dob_r14,hold_slack_ns,0.017268
sense_dob_r14,max_delays_ns,54.25
sense_dob_r14,period_ns,6.25
sense_dob_r14,placed_instances_no_spares,50700
sense_dob_r14,power_mw,75.7126
sense_dob_r14,setup_slack_ns,0.092564
sense_dob_r14,synth_cells,37259
sense_dob_r14,timed_endpoints,52736
sense_dob_r14,wire_length_um,3.92105e+06
sense_dob_r15,bench_cycles,1347
sense_dob_r15,bench_resync_cycles,5
sense_dob_r15,bench_single_write_mbps,1000
sense_dob_r15,bench_write_mbps,1000
sense_dob_r15,cell_area_um2,1.10413e+06
sense_dob_r15,core_area_um2,2.41387e+06
sense_dob_r15,die_area_um2,2.46804e+06
sense_dob_r15,excepted_endpoints,3622
sense_dob_r15,exceptions,14
sense_dob_r15,hold_slack_ns,0.028163
sense_dob_r15,max_delays_ns,55.142
sense_dob_r15,period_ns,7.142
sense_dob_r15,placed_instances_no_spares,48902
sense_dob_r15,power_mw,73.0699
sense_dob_r15,setup_slack_ns,0.508054
sense_dob_r15,synth_cells,37259
sense_dob_r15,timed_endpoints,52644
sense_dob_r15,wire_length_um,3.47662e+06
sense_dob_r16,bench_cycles,1347
sense_dob_r16,bench_resync_cycles,5
sense_dob_r16,bench_single_write_mbps,1000
sense_dob_r16,bench_write_mbps,1000
sense_dob_r16,cell_area_um2,1.10413e+06
sense_dob_r16,core_area_um2,2.41387e+06
sense_dob_r16,die_area_um2,2.46804e+06
sense_dob_r16,excepted_endpoints,3626
sense_dob_r16,exceptions,14
sense_dob_r16,hold_slack_ns,0.028194
sense_dob_r16,max_delays_ns,55.142
sense_dob_r16,period_ns,7.142
sense_dob_r16,placed_instances_no_spares,48902
sense_dob_r16,power_mw,73.0908
sense_dob_r16,setup_slack_ns,0.508052
sense_dob_r16,synth_cells,36662
sense_dob_r16,timed_endpoints,52652
sense_dob_r16,wire_length_um,3.48344e+06
sense_dob_r17,bench_cycles,1347
sense_dob_r17,bench_deep_fill_words,543
sense_dob_r17,bench_resync_cycles,5
sense_dob_r17,bench_single_write_mbps,1000
sense_dob_r17,bench_write_mbps,1000
sense_dob_r17,cell_area_um2,1.11635e+06
sense_dob_r17,core_area_um2,2.8189e+06
sense_dob_r17,die_area_um2,2.87781e+06
sense_dob_r17,excepted_endpoints,3680
sense_dob_r17,exceptions,14
sense_dob_r17,hold_slack_ns,0.068092
sense_dob_r17,max_delays_ns,55.142
sense_dob_r17,period_ns,7.142
sense_dob_r17,placed_instances_no_spares,49511
sense_dob_r17,power_mw,84.2367
sense_dob_r17,setup_slack_ns,0.461306
sense_dob_r17,synth_cells,37630
sense_dob_r17,timed_endpoints,53616
sense_dob_r17,wire_length_um,3.76918e+06
sense_dob_r18,bench_closing_accepts,17
sense_dob_r18,bench_cycles,1347
sense_dob_r18,bench_resync_cycles,5
sense_dob_r18,bench_single_write_mbps,1000
sense_dob_r18,bench_write_mbps,1000
sense_dob_r18,cell_area_um2,1.10413e+06
sense_dob_r18,core_area_um2,2.41387e+06
sense_dob_r18,die_area_um2,2.46804e+06
sense_dob_r18,excepted_endpoints,3628
sense_dob_r18,exceptions,14
sense_dob_r18,hold_slack_ns,0.028698
sense_dob_r18,max_delays_ns,55.142
sense_dob_r18,period_ns,7.142
sense_dob_r18,placed_instances_no_spares,48902
sense_dob_r18,power_mw,73.1068
sense_dob_r18,setup_slack_ns,0.508053
sense_dob_r18,synth_cells,36457
sense_dob_r18,timed_endpoints,52656
sense_dob_r18,wire_length_um,3.48649e+06
sense_dob_r19,bench_closing_accepts,17
sense_dob_r19,bench_cycles,1347
sense_dob_r19,bench_held_b_read_cycles,34
sense_dob_r19,bench_late_aw_resync_cycles,5
sense_dob_r19,bench_late_read_resync_cycles,5
sense_dob_r19,bench_pair_late_ar_resync_cycles,5
sense_dob_r19,bench_pair_silent_ar_resync_cycles,5
sense_dob_r19,bench_partial_write_b_cycles,60
sense_dob_r19,bench_resync_cycles,5
sense_dob_r19,bench_silent_aw_resync_cycles,5
sense_dob_r19,bench_silent_read_resync_cycles,5
sense_dob_r19,bench_single_write_mbps,1000
sense_dob_r19,bench_waiting_read_cycles,264
sense_dob_r19,bench_write_mbps,1000
sense_dob_r19,cell_area_um2,1.20971e+06
sense_dob_r19,core_area_um2,2.41387e+06
sense_dob_r19,die_area_um2,2.46804e+06
sense_dob_r19,excepted_endpoints,4534
sense_dob_r19,exceptions,14
sense_dob_r19,hold_slack_ns,0.049033
sense_dob_r19,max_delays_ns,55.142
sense_dob_r19,period_ns,7.142
sense_dob_r19,placed_instances_no_spares,52954
sense_dob_r19,power_mw,74.4431
sense_dob_r19,setup_slack_ns,0.276218
sense_dob_r19,synth_cells,40235
sense_dob_r19,timed_endpoints,57794
sense_dob_r19,wire_length_um,3.72331e+06
