name,figure,value
mures_rbf,bench_idle_end_ns,10216.4
mures_rbf,bench_idle_start_ns,5132
mures_rbf,bench_line_msps,118.01
mures_rbf,bench_load_end_ns,114632
mures_rbf,bench_load_start_ns,96667.2
mures_rbf,cell_area_um2,2.48675e+06
mures_rbf,core_area_um2,5.8999e+06
mures_rbf,die_area_um2,5.9928e+06
mures_rbf,excepted_endpoints,1894
mures_rbf,exceptions,18
mures_rbf,hold_slack_ns,0.031584
mures_rbf,max_delays_ns,28
mures_rbf,period_ns,8.474
mures_rbf,power_mw,34.5427
mures_rbf,setup_slack_ns,0.104659
mures_rbf,synth_cells,201254
mures_rbf,timed_endpoints,103891
mures_rbf,wire_length_um,7.86174e+06
