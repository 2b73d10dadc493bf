name,figure,value
kanyakumari,bench_peak_end_ns,133576
kanyakumari,bench_peak_start_ns,124246
kanyakumari,bench_result_interval_cycles,2312
kanyakumari,bench_transform_cycles,1325
kanyakumari,cell_area_um2,1.43879e+06
kanyakumari,core_area_um2,5.32824e+06
kanyakumari,die_area_um2,5.40771e+06
kanyakumari,excepted_endpoints,2770
kanyakumari,exceptions,8
kanyakumari,hold_slack_ns,0.095681
kanyakumari,max_delays_ns,84.6756
kanyakumari,period_ns,7.042
kanyakumari,power_mw,242.404
kanyakumari,setup_slack_ns,0.218686
kanyakumari,synth_cells,76972
kanyakumari,timed_endpoints,40297
kanyakumari,wire_length_um,5.84372e+06
