name,figure,value
icecap_me,bench_mb_interval_cycles,81
icecap_me,bench_row_latency_cycles,1523
icecap_me,cell_area_um2,816061
icecap_me,core_area_um2,4.35346e+06
icecap_me,die_area_um2,4.57063e+06
icecap_me,excepted_endpoints,58
icecap_me,exceptions,8
icecap_me,hold_slack_ns,0.120724
icecap_me,max_delays_ns,13.33
icecap_me,period_ns,13.33
icecap_me,power_mw,125.334
icecap_me,setup_slack_ns,1.07278
icecap_me,synth_cells,37301
icecap_me,timed_endpoints,85794
icecap_me,wire_length_um,4.27385e+06
