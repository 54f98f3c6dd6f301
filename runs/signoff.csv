name,figure,value
hssync,bench_channel_ksym_s,10761.6
hssync,cell_area_um2,746771
hssync,core_area_um2,1.74419e+06
hssync,die_area_um2,1.80524e+06
hssync,excepted_endpoints,13962
hssync,exceptions,14
hssync,hold_slack_ns,0.028482
hssync,max_delays_ns,8.333
hssync,period_ns,8.333
hssync,power_mw,49.2486
hssync,setup_slack_ns,0.085425
hssync,synth_cells,41633
hssync,timed_endpoints,34533
hssync,wire_length_um,1.71048e+06
