name,figure,value
iocu,bench_cycles,5811
iocu,bench_throughput_gbytes_per_s,52.65
iocu,cell_area_um2,11200.8
iocu,core_area_um2,209253
iocu,die_area_um2,209253
iocu,excepted_endpoints,698
iocu,exceptions,20
iocu,hold_slack_ns,0.002857
iocu,max_delays_ns,11.176
iocu,period_ns,1.176
iocu,power_mw,235.376
iocu,setup_slack_ns,-0.01718
iocu,synth_cells,34908
iocu,timed_endpoints,65872
iocu,wire_length_um,1.94063e+06
iocu_order,bench_cycles,5811
iocu_order,bench_throughput_gbytes_per_s,52.65
iocu_order,cell_area_um2,4990.52
iocu_order,core_area_um2,9032.14
iocu_order,die_area_um2,9455.65
iocu_order,excepted_endpoints,0
iocu_order,exceptions,4
iocu_order,hold_slack_ns,0.007393
iocu_order,period_ns,1.176
iocu_order,power_mw,20.1473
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
