name,figure,value
iocu,bench_cycles,5986
iocu,bench_throughput_gbytes_per_s,52.24
iocu,cell_area_um2,11199.5
iocu,core_area_um2,238133
iocu,die_area_um2,238133
iocu,excepted_endpoints,692
iocu,exceptions,20
iocu,hold_slack_ns,0.003519
iocu,max_delays_ns,11.176
iocu,period_ns,1.176
iocu,power_mw,235.265
iocu,setup_slack_ns,0
iocu,synth_cells,36056
iocu,timed_endpoints,68024
iocu,wire_length_um,1.97925e+06
iocu_order,bench_cycles,5986
iocu_order,bench_throughput_gbytes_per_s,52.24
iocu_order,cell_area_um2,5042.36
iocu_order,core_area_um2,10399.7
iocu_order,die_area_um2,10845.6
iocu_order,excepted_endpoints,0
iocu_order,exceptions,4
iocu_order,hold_slack_ns,0.005098
iocu_order,period_ns,1.176
iocu_order,power_mw,20.2025
iocu_order,setup_slack_ns,0.027115
iocu_order,synth_cells,26779
iocu_order,timed_endpoints,24686
iocu_order,wire_length_um,205054
iocu_slice,bench_cycles,5986
iocu_slice,bench_throughput_gbytes_per_s,52.24
iocu_slice,cell_area_um2,13675.3
iocu_slice,core_area_um2,37864.3
iocu_slice,die_area_um2,38830.6
iocu_slice,excepted_endpoints,0
iocu_slice,exceptions,4
iocu_slice,hold_slack_ns,0.006032
iocu_slice,period_ns,1.176
iocu_slice,power_mw,46.7004
iocu_slice,setup_slack_ns,0.073342
iocu_slice,synth_cells,68086
iocu_slice,timed_endpoints,78284
iocu_slice,wire_length_um,808557
