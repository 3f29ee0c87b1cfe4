name,figure,value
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
