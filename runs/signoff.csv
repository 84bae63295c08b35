name,figure,value
iocu,bench_cycles,5811
iocu,bench_throughput_gbytes_per_s,52.65
iocu,cell_area_um2,11331.6
iocu,core_area_um2,236644
iocu,die_area_um2,236644
iocu,excepted_endpoints,698
iocu,exceptions,20
iocu,hold_slack_ns,0.004167
iocu,max_delays_ns,11.176
iocu,period_ns,1.176
iocu,power_mw,234.451
iocu,setup_slack_ns,0
iocu,synth_cells,34908
iocu,timed_endpoints,65900
iocu,wire_length_um,1.95666e+06
iocu_order,bench_cycles,5811
iocu_order,bench_throughput_gbytes_per_s,52.65
iocu_order,cell_area_um2,5032.14
iocu_order,core_area_um2,10399.7
iocu_order,die_area_um2,10845.6
iocu_order,excepted_endpoints,0
iocu_order,exceptions,4
iocu_order,hold_slack_ns,0.007132
iocu_order,period_ns,1.176
iocu_order,power_mw,20.1872
iocu_order,setup_slack_ns,0.022945
iocu_order,synth_cells,26779
iocu_order,timed_endpoints,24686
iocu_order,wire_length_um,202571
iocu_slice,bench_cycles,5811
iocu_slice,bench_throughput_gbytes_per_s,52.65
iocu_slice,cell_area_um2,13542.6
iocu_slice,core_area_um2,37728.3
iocu_slice,die_area_um2,38692.1
iocu_slice,excepted_endpoints,0
iocu_slice,exceptions,4
iocu_slice,hold_slack_ns,0.0061
iocu_slice,period_ns,1.176
iocu_slice,power_mw,46.4325
iocu_slice,setup_slack_ns,0.062893
iocu_slice,synth_cells,66472
iocu_slice,timed_endpoints,77756
iocu_slice,wire_length_um,782401
