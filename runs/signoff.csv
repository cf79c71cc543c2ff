name,figure,value
sense_dob,bench_cycles,1347
sense_dob,bench_single_write_mbps,1000
sense_dob,bench_write_mbps,1000
sense_dob,cell_area_um2,1.13e+06
sense_dob,core_area_um2,2.76867e+06
sense_dob,die_area_um2,2.82202e+06
sense_dob,excepted_endpoints,3556
sense_dob,exceptions,14
sense_dob,hold_slack_ns,0.039987
sense_dob,max_delays_ns,55.142
sense_dob,period_ns,7.142
sense_dob,power_mw,68.6331
sense_dob,setup_slack_ns,-1.06081
sense_dob,synth_cells,34198
sense_dob,timed_endpoints,50716
sense_dob,wire_length_um,3.64698e+06
