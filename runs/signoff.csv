name,figure,value
iocu_order,bench_cycles,5811
iocu_order,bench_throughput_gbytes_per_s,52.65
iocu_order,cell_area_um2,4990.52
iocu_order,core_area_um2,9032.14
iocu_order,die_area_um2,9455.65
iocu_order,excepted_endpoints,0
iocu_order,exceptions,4
iocu_order,hold_slack_ns,0.007393
iocu_order,period_ns,1.176
iocu_order,power_mw,20.0133
iocu_order,setup_slack_ns,0.035756
iocu_order,synth_cells,26779
iocu_order,timed_endpoints,24686
iocu_order,wire_length_um,210582
iocu_slice,bench_cycles,5811
iocu_slice,bench_throughput_gbytes_per_s,52.65
iocu_slice,cell_area_um2,13577.5
iocu_slice,core_area_um2,35403.9
iocu_slice,die_area_um2,36323.8
iocu_slice,excepted_endpoints,0
iocu_slice,exceptions,4
iocu_slice,hold_slack_ns,0.009682
iocu_slice,period_ns,1.176
iocu_slice,power_mw,46.6866
iocu_slice,setup_slack_ns,0.068944
iocu_slice,synth_cells,66472
iocu_slice,timed_endpoints,77756
iocu_slice,wire_length_um,787926
