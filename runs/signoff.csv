name,figure,value
kanyakumari,bench_peak_end_ns,133576
kanyakumari,bench_peak_start_ns,124246
kanyakumari,bench_result_interval_cycles,2312
kanyakumari,bench_transform_cycles,1325
kanyakumari,cell_area_um2,1.43422e+06
kanyakumari,core_area_um2,5.32824e+06
kanyakumari,die_area_um2,5.40771e+06
kanyakumari,excepted_endpoints,2824
kanyakumari,exceptions,8
kanyakumari,hold_slack_ns,0.09777
kanyakumari,max_delays_ns,84.6756
kanyakumari,period_ns,7.042
kanyakumari,power_mw,228.745
kanyakumari,setup_slack_ns,0.25329
kanyakumari,synth_cells,77563
kanyakumari,timed_endpoints,39839
kanyakumari,wire_length_um,5.77101e+06
kanyakumari-eco1,bench_peak_end_ns,133576
kanyakumari-eco1,bench_peak_start_ns,124246
kanyakumari-eco1,bench_result_interval_cycles,2312
kanyakumari-eco1,bench_transform_cycles,1325
kanyakumari-eco1,cell_area_um2,1.43879e+06
kanyakumari-eco1,core_area_um2,5.32824e+06
kanyakumari-eco1,die_area_um2,5.40771e+06
kanyakumari-eco1,excepted_endpoints,2772
kanyakumari-eco1,exceptions,8
kanyakumari-eco1,hold_slack_ns,0.095681
kanyakumari-eco1,max_delays_ns,84.6756
kanyakumari-eco1,period_ns,7.042
kanyakumari-eco1,power_mw,242.417
kanyakumari-eco1,setup_slack_ns,0.203929
kanyakumari-eco1,synth_cells,77055
kanyakumari-eco1,timed_endpoints,40303
kanyakumari-eco1,wire_length_um,5.85014e+06
