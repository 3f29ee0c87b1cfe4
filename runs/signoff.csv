name,figure,value
d2d_adapter,bench_cycles,6985
d2d_adapter,bench_rx_cycles_per_flit,2.25
d2d_adapter,bench_rx_latency_cycles,9
d2d_adapter,bench_tx_cycles_per_flit,2.25
d2d_adapter,cell_area_um2,10807
d2d_adapter,core_area_um2,94717.7
d2d_adapter,die_area_um2,94717.7
d2d_adapter,excepted_endpoints,12
d2d_adapter,exceptions,10
d2d_adapter,hold_slack_ns,0.015104
d2d_adapter,max_delays_ns,0.888
d2d_adapter,period_ns,0.88889
d2d_adapter,power_mw,113.087
d2d_adapter,setup_slack_ns,0.006297
d2d_adapter,synth_cells,51930
d2d_adapter,timed_endpoints,61238
d2d_adapter,wire_length_um,1.144e+06
d2d_module,bench_cycles,6985
d2d_module,bench_rx_cycles_per_flit,2.25
d2d_module,bench_rx_latency_cycles,9
d2d_module,bench_tx_cycles_per_flit,2.25
d2d_module,cell_area_um2,3503.15
d2d_module,core_area_um2,6287.54
d2d_module,die_area_um2,6463.84
d2d_module,excepted_endpoints,0
d2d_module,exceptions,7
d2d_module,hold_slack_ns,0.013291
d2d_module,period_ns,0.88889
d2d_module,power_mw,11.9082
d2d_module,setup_slack_ns,0.076215
d2d_module,synth_cells,19023
d2d_module,timed_endpoints,22269
d2d_module,wire_length_um,106236
