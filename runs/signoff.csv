name,figure,value
pilchuck_sfn,bench_queue_peak,1
pilchuck_sfn,bench_sample_interval_cycles,21
pilchuck_sfn,cell_area_um2,1.92029e+06
pilchuck_sfn,core_area_um2,3.91354e+06
pilchuck_sfn,die_area_um2,4.00084e+06
pilchuck_sfn,excepted_endpoints,33110
pilchuck_sfn,exceptions,10
pilchuck_sfn,hold_slack_ns,0.064754
pilchuck_sfn,max_delays_ns,26
pilchuck_sfn,period_ns,6.45
pilchuck_sfn,power_mw,66.6745
pilchuck_sfn,setup_slack_ns,0.183594
pilchuck_sfn,synth_cells,82741
pilchuck_sfn,timed_endpoints,100165
pilchuck_sfn,wire_length_um,5.54364e+06
pilchuck_sfn_eco1,bench_queue_peak,1
pilchuck_sfn_eco1,bench_sample_interval_cycles,21
pilchuck_sfn_eco1,cell_area_um2,1.91726e+06
pilchuck_sfn_eco1,core_area_um2,3.91354e+06
pilchuck_sfn_eco1,die_area_um2,4.00084e+06
pilchuck_sfn_eco1,excepted_endpoints,33108
pilchuck_sfn_eco1,exceptions,10
pilchuck_sfn_eco1,hold_slack_ns,0.069652
pilchuck_sfn_eco1,max_delays_ns,26
pilchuck_sfn_eco1,period_ns,6.45
pilchuck_sfn_eco1,power_mw,65.7491
pilchuck_sfn_eco1,setup_slack_ns,0.095896
pilchuck_sfn_eco1,synth_cells,82912
pilchuck_sfn_eco1,timed_endpoints,100159
pilchuck_sfn_eco1,wire_length_um,5.5787e+06
pilchuck_sfn_eco2,bench_queue_peak,1
pilchuck_sfn_eco2,bench_sample_interval_cycles,21
pilchuck_sfn_eco2,cell_area_um2,1.91726e+06
pilchuck_sfn_eco2,core_area_um2,3.91354e+06
pilchuck_sfn_eco2,die_area_um2,4.00084e+06
pilchuck_sfn_eco2,excepted_endpoints,33110
pilchuck_sfn_eco2,exceptions,10
pilchuck_sfn_eco2,hold_slack_ns,0.069637
pilchuck_sfn_eco2,max_delays_ns,26
pilchuck_sfn_eco2,period_ns,6.45
pilchuck_sfn_eco2,power_mw,65.7549
pilchuck_sfn_eco2,setup_slack_ns,0.091756
pilchuck_sfn_eco2,synth_cells,82741
pilchuck_sfn_eco2,timed_endpoints,100165
pilchuck_sfn_eco2,wire_length_um,5.58135e+06
