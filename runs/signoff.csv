name,figure,value
icecap_me,bench_mb_interval_cycles,81
icecap_me,bench_row_latency_cycles,1523
icecap_me,cell_area_um2,807768
icecap_me,core_area_um2,4.35346e+06
icecap_me,die_area_um2,4.57063e+06
icecap_me,excepted_endpoints,60
icecap_me,exceptions,8
icecap_me,hold_slack_ns,0.138147
icecap_me,max_delays_ns,13.33
icecap_me,period_ns,13.33
icecap_me,power_mw,124.246
icecap_me,setup_slack_ns,1.1839
icecap_me,synth_cells,36889
icecap_me,timed_endpoints,85130
icecap_me,wire_length_um,4.20516e+06
