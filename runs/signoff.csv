name,figure,value
hssync,bench_channel_ksym_s,10761.9
hssync,cell_area_um2,784015
hssync,core_area_um2,1.74471e+06
hssync,core_aspect,1.50331
hssync,die_area_um2,1.80577e+06
hssync,excepted_endpoints,14188
hssync,exceptions,14
hssync,hold_slack_ns,0.038786
hssync,max_delays_ns,8.333
hssync,period_ns,8.333
hssync,power_mw,46.1809
hssync,setup_slack_ns,0.262209
hssync,synth_cells,43126
hssync,timed_endpoints,36151
hssync,wire_length_um,1.9595e+06
hssync8,bench_channel_ksym_s,10761.9
hssync8,cell_area_um2,1.57043e+06
hssync8,core_area_um2,3.54106e+06
hssync8,core_aspect,1.50348
hssync8,die_area_um2,3.63634e+06
hssync8,excepted_endpoints,27580
hssync8,exceptions,14
hssync8,hold_slack_ns,0.024545
hssync8,max_delays_ns,8.333
hssync8,period_ns,8.333
hssync8,power_mw,93.3156
hssync8,setup_slack_ns,0.11365
hssync8,synth_cells,141892
hssync8,timed_endpoints,71685
hssync8,wire_length_um,4.16825e+06
