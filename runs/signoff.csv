name,figure,value
hssync,bench_channel_ksym_s,10761.6
hssync,cell_area_um2,744015
hssync,core_area_um2,1.74471e+06
hssync,die_area_um2,1.80577e+06
hssync,excepted_endpoints,13986
hssync,exceptions,14
hssync,hold_slack_ns,0.049548
hssync,max_delays_ns,8.333
hssync,period_ns,8.333
hssync,power_mw,49.1519
hssync,setup_slack_ns,0.072097
hssync,synth_cells,41552
hssync,timed_endpoints,34605
hssync,wire_length_um,1.68655e+06
