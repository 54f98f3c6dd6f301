name,figure,value
hssync,bench_channel_ksym_s,10761.9
hssync,cell_area_um2,759319
hssync,core_area_um2,1.74471e+06
hssync,core_aspect,1.50331
hssync,die_area_um2,1.80577e+06
hssync,excepted_endpoints,13946
hssync,exceptions,14
hssync,hold_slack_ns,0.046754
hssync,max_delays_ns,8.333
hssync,period_ns,8.333
hssync,power_mw,43.9501
hssync,setup_slack_ns,0.403639
hssync,synth_cells,43231
hssync,timed_endpoints,35525
hssync,wire_length_um,1.89487e+06
