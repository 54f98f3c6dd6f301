name,figure,value
hssync,bench_channel_ksym_s,10761.9
hssync,cell_area_um2,760341
hssync,core_area_um2,1.74471e+06
hssync,core_aspect,1.50331
hssync,die_area_um2,1.80577e+06
hssync,excepted_endpoints,14242
hssync,exceptions,14
hssync,hold_slack_ns,0.058368
hssync,max_delays_ns,8.333
hssync,period_ns,8.333
hssync,power_mw,42.7623
hssync,setup_slack_ns,0.32764
hssync,synth_cells,43194
hssync,timed_endpoints,35383
hssync,wire_length_um,1.87946e+06
