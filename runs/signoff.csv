name,figure,value
mures_rbf,bench_idle_end_ns,7199.7
mures_rbf,bench_idle_start_ns,2115.3
mures_rbf,bench_line_msps,118.01
mures_rbf,bench_load_end_ns,111615
mures_rbf,bench_load_start_ns,93650.4
mures_rbf,cell_area_um2,2.46997e+06
mures_rbf,core_area_um2,5.8999e+06
mures_rbf,die_area_um2,5.9928e+06
mures_rbf,excepted_endpoints,1736
mures_rbf,exceptions,16
mures_rbf,hold_slack_ns,0.050351
mures_rbf,max_delays_ns,28
mures_rbf,period_ns,8.474
mures_rbf,power_mw,34.8222
mures_rbf,setup_slack_ns,0.104826
mures_rbf,synth_cells,199180
mures_rbf,timed_endpoints,103475
mures_rbf,wire_length_um,7.76655e+06
