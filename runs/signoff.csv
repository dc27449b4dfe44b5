name,figure,value
eg_cluster16_1250_asap7,bench_latency_cycles,13
eg_cluster16_1250_asap7,bench_region_cycles,24
eg_cluster16_1250_asap7,cell_area_um2,4246.15
eg_cluster16_1250_asap7,core_area_um2,6614.22
eg_cluster16_1250_asap7,die_area_um2,6992.71
eg_cluster16_1250_asap7,excepted_endpoints,368
eg_cluster16_1250_asap7,exceptions,13
eg_cluster16_1250_asap7,hold_slack_ns,0.013531
eg_cluster16_1250_asap7,max_delays_ns,15.8
eg_cluster16_1250_asap7,period_ns,0.8
eg_cluster16_1250_asap7,power_mw,6.32267
eg_cluster16_1250_asap7,setup_slack_ns,0.031381
eg_cluster16_1250_asap7,synth_cells,22872
eg_cluster16_1250_asap7,timed_endpoints,28798
eg_cluster16_1250_asap7,wire_length_um,146390
eg_cluster16_asap7,bench_latency_cycles,13
eg_cluster16_asap7,bench_region_cycles,24
eg_cluster16_asap7,cell_area_um2,3903.46
eg_cluster16_asap7,core_area_um2,6084.7
eg_cluster16_asap7,die_area_um2,6429.78
eg_cluster16_asap7,excepted_endpoints,368
eg_cluster16_asap7,exceptions,13
eg_cluster16_asap7,hold_slack_ns,0.01388
eg_cluster16_asap7,max_delays_ns,16
eg_cluster16_asap7,period_ns,1
eg_cluster16_asap7,power_mw,5.02014
eg_cluster16_asap7,setup_slack_ns,0.049676
eg_cluster16_asap7,synth_cells,20066
eg_cluster16_asap7,timed_endpoints,28798
eg_cluster16_asap7,wire_length_um,139025
eg_cluster16_asap7_eco1,bench_latency_cycles,13
eg_cluster16_asap7_eco1,bench_region_cycles,24
eg_cluster16_asap7_eco1,cell_area_um2,3834.63
eg_cluster16_asap7_eco1,core_area_um2,6084.7
eg_cluster16_asap7_eco1,die_area_um2,6429.78
eg_cluster16_asap7_eco1,excepted_endpoints,368
eg_cluster16_asap7_eco1,exceptions,13
eg_cluster16_asap7_eco1,hold_slack_ns,0.014093
eg_cluster16_asap7_eco1,max_delays_ns,16
eg_cluster16_asap7_eco1,period_ns,1
eg_cluster16_asap7_eco1,power_mw,7.32456
eg_cluster16_asap7_eco1,setup_slack_ns,0.038708
eg_cluster16_asap7_eco1,synth_cells,19987
eg_cluster16_asap7_eco1,timed_endpoints,28462
eg_cluster16_asap7_eco1,wire_length_um,142394
eg_cluster16_asap7_eco2,bench_latency_cycles,13
eg_cluster16_asap7_eco2,bench_region_cycles,24
eg_cluster16_asap7_eco2,cell_area_um2,3871.43
eg_cluster16_asap7_eco2,core_area_um2,6084.7
eg_cluster16_asap7_eco2,die_area_um2,6429.78
eg_cluster16_asap7_eco2,excepted_endpoints,368
eg_cluster16_asap7_eco2,exceptions,13
eg_cluster16_asap7_eco2,hold_slack_ns,0.013919
eg_cluster16_asap7_eco2,max_delays_ns,16
eg_cluster16_asap7_eco2,period_ns,1
eg_cluster16_asap7_eco2,power_mw,7.01908
eg_cluster16_asap7_eco2,setup_slack_ns,0.034855
eg_cluster16_asap7_eco2,synth_cells,19962
eg_cluster16_asap7_eco2,timed_endpoints,28654
eg_cluster16_asap7_eco2,wire_length_um,137564
eg_cluster_asap7,bench_latency_cycles,13
eg_cluster_asap7,bench_region_cycles,24
eg_cluster_asap7,cell_area_um2,4434.24
eg_cluster_asap7,core_area_um2,6883.8
eg_cluster_asap7,die_area_um2,7250.49
eg_cluster_asap7,excepted_endpoints,368
eg_cluster_asap7,exceptions,13
eg_cluster_asap7,hold_slack_ns,0.014068
eg_cluster_asap7,max_delays_ns,16
eg_cluster_asap7,period_ns,1
eg_cluster_asap7,power_mw,6.20587
eg_cluster_asap7,setup_slack_ns,0.041333
eg_cluster_asap7,synth_cells,22698
eg_cluster_asap7,timed_endpoints,32740
eg_cluster_asap7,wire_length_um,156991
eg_cluster_asap7_eco1,bench_latency_cycles,13
eg_cluster_asap7_eco1,bench_region_cycles,24
eg_cluster_asap7_eco1,cell_area_um2,4307.06
eg_cluster_asap7_eco1,core_area_um2,6883.8
eg_cluster_asap7_eco1,die_area_um2,7250.49
eg_cluster_asap7_eco1,excepted_endpoints,368
eg_cluster_asap7_eco1,exceptions,13
eg_cluster_asap7_eco1,hold_slack_ns,0.013735
eg_cluster_asap7_eco1,max_delays_ns,16
eg_cluster_asap7_eco1,period_ns,1
eg_cluster_asap7_eco1,power_mw,8.55646
eg_cluster_asap7_eco1,setup_slack_ns,0.068949
eg_cluster_asap7_eco1,synth_cells,22599
eg_cluster_asap7_eco1,timed_endpoints,32368
eg_cluster_asap7_eco1,wire_length_um,157563
eg_cluster_asap7_eco2,bench_latency_cycles,13
eg_cluster_asap7_eco2,bench_region_cycles,24
eg_cluster_asap7_eco2,cell_area_um2,4409.24
eg_cluster_asap7_eco2,core_area_um2,6883.8
eg_cluster_asap7_eco2,die_area_um2,7250.49
eg_cluster_asap7_eco2,excepted_endpoints,368
eg_cluster_asap7_eco2,exceptions,13
eg_cluster_asap7_eco2,hold_slack_ns,0.014056
eg_cluster_asap7_eco2,max_delays_ns,16
eg_cluster_asap7_eco2,period_ns,1
eg_cluster_asap7_eco2,power_mw,9.02196
eg_cluster_asap7_eco2,setup_slack_ns,0.062742
eg_cluster_asap7_eco2,synth_cells,22664
eg_cluster_asap7_eco2,timed_endpoints,32560
eg_cluster_asap7_eco2,wire_length_um,157158
eg_cluster_ihp,bench_latency_cycles,13
eg_cluster_ihp,bench_region_cycles,24
eg_cluster_ihp,cell_area_um2,677423
eg_cluster_ihp,core_area_um2,1.04248e+06
eg_cluster_ihp,die_area_um2,1.07569e+06
eg_cluster_ihp,excepted_endpoints,368
eg_cluster_ihp,exceptions,13
eg_cluster_ihp,hold_slack_ns,0.060661
eg_cluster_ihp,max_delays_ns,66
eg_cluster_ihp,period_ns,6
eg_cluster_ihp,power_mw,34.2603
eg_cluster_ihp,setup_slack_ns,0.75242
eg_cluster_ihp,synth_cells,26724
eg_cluster_ihp,timed_endpoints,32740
eg_cluster_ihp,wire_length_um,1.95727e+06
eg_cluster_ihp_eco1,bench_latency_cycles,13
eg_cluster_ihp_eco1,bench_region_cycles,24
eg_cluster_ihp_eco1,cell_area_um2,660257
eg_cluster_ihp_eco1,core_area_um2,1.04248e+06
eg_cluster_ihp_eco1,die_area_um2,1.07569e+06
eg_cluster_ihp_eco1,excepted_endpoints,368
eg_cluster_ihp_eco1,exceptions,13
eg_cluster_ihp_eco1,hold_slack_ns,0.041778
eg_cluster_ihp_eco1,max_delays_ns,66
eg_cluster_ihp_eco1,period_ns,6
eg_cluster_ihp_eco1,power_mw,48.3693
eg_cluster_ihp_eco1,setup_slack_ns,0.426827
eg_cluster_ihp_eco1,synth_cells,26476
eg_cluster_ihp_eco1,timed_endpoints,32368
eg_cluster_ihp_eco1,wire_length_um,2.0366e+06
eg_cluster_ihp_eco2,bench_latency_cycles,13
eg_cluster_ihp_eco2,bench_region_cycles,24
eg_cluster_ihp_eco2,cell_area_um2,671118
eg_cluster_ihp_eco2,core_area_um2,1.04248e+06
eg_cluster_ihp_eco2,die_area_um2,1.07569e+06
eg_cluster_ihp_eco2,excepted_endpoints,368
eg_cluster_ihp_eco2,exceptions,13
eg_cluster_ihp_eco2,hold_slack_ns,0.045747
eg_cluster_ihp_eco2,max_delays_ns,66
eg_cluster_ihp_eco2,period_ns,6
eg_cluster_ihp_eco2,power_mw,48.9334
eg_cluster_ihp_eco2,setup_slack_ns,0.596167
eg_cluster_ihp_eco2,synth_cells,26568
eg_cluster_ihp_eco2,timed_endpoints,32560
eg_cluster_ihp_eco2,wire_length_um,1.97767e+06
eg_cluster_ihp_seu,bench_latency_cycles,13
eg_cluster_ihp_seu,bench_region_cycles,24
eg_cluster_ihp_seu,cell_area_um2,934913
eg_cluster_ihp_seu,core_area_um2,1.43475e+06
eg_cluster_ihp_seu,die_area_um2,1.47284e+06
eg_cluster_ihp_seu,excepted_endpoints,384
eg_cluster_ihp_seu,exceptions,13
eg_cluster_ihp_seu,hold_slack_ns,0.051137
eg_cluster_ihp_seu,max_delays_ns,66
eg_cluster_ihp_seu,period_ns,6
eg_cluster_ihp_seu,power_mw,36.9049
eg_cluster_ihp_seu,setup_slack_ns,0.424816
eg_cluster_ihp_seu,synth_cells,38148
eg_cluster_ihp_seu,timed_endpoints,44692
eg_cluster_ihp_seu,wire_length_um,3.90024e+06
