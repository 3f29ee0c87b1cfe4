name,figure,value
d2d_adapter,bench_cycles,6985
d2d_adapter,bench_rx_cycles_per_flit,2.25
d2d_adapter,bench_rx_latency_cycles,9
d2d_adapter,bench_tx_cycles_per_flit,2.25
d2d_adapter,cell_area_um2,10168.2
d2d_adapter,core_area_um2,92555.2
d2d_adapter,die_area_um2,92569.7
d2d_adapter,excepted_endpoints,92
d2d_adapter,exceptions,12
d2d_adapter,hold_slack_ns,0.007213
d2d_adapter,max_delays_ns,0.888
d2d_adapter,period_ns,0.88889
d2d_adapter,power_mw,109.64
d2d_adapter,setup_slack_ns,0.094426
d2d_adapter,synth_cells,50570
d2d_adapter,timed_endpoints,61720
d2d_adapter,wire_length_um,989479
d2d_adapter_east,bench_cycles,6985
d2d_adapter_east,bench_rx_cycles_per_flit,2.25
d2d_adapter_east,bench_rx_latency_cycles,9
d2d_adapter_east,bench_tx_cycles_per_flit,2.25
d2d_adapter_east,cell_area_um2,10107.8
d2d_adapter_east,core_area_um2,92502.1
d2d_adapter_east,die_area_um2,92519.6
d2d_adapter_east,excepted_endpoints,92
d2d_adapter_east,exceptions,12
d2d_adapter_east,hold_slack_ns,0.00184
d2d_adapter_east,max_delays_ns,0.888
d2d_adapter_east,period_ns,0.88889
d2d_adapter_east,power_mw,111.404
d2d_adapter_east,setup_slack_ns,0.112161
d2d_adapter_east,synth_cells,50570
d2d_adapter_east,timed_endpoints,61724
d2d_adapter_east,wire_length_um,1.15645e+06
d2d_adapter_eco,bench_cycles,6985
d2d_adapter_eco,bench_rx_cycles_per_flit,2.25
d2d_adapter_eco,bench_rx_latency_cycles,9
d2d_adapter_eco,bench_tx_cycles_per_flit,2.25
d2d_adapter_eco,cell_area_um2,10092.6
d2d_adapter_eco,core_area_um2,92555.2
d2d_adapter_eco,die_area_um2,92569.7
d2d_adapter_eco,excepted_endpoints,92
d2d_adapter_eco,exceptions,12
d2d_adapter_eco,hold_slack_ns,0.002486
d2d_adapter_eco,max_delays_ns,0.888
d2d_adapter_eco,period_ns,0.88889
d2d_adapter_eco,power_mw,109.904
d2d_adapter_eco,setup_slack_ns,0.057928
d2d_adapter_eco,synth_cells,50693
d2d_adapter_eco,timed_endpoints,61680
d2d_adapter_eco,wire_length_um,996196
d2d_module,bench_cycles,6985
d2d_module,bench_rx_cycles_per_flit,2.25
d2d_module,bench_rx_latency_cycles,9
d2d_module,bench_tx_cycles_per_flit,2.25
d2d_module,cell_area_um2,3440.95
d2d_module,core_area_um2,6027.72
d2d_module,die_area_um2,6199.65
d2d_module,excepted_endpoints,16
d2d_module,exceptions,9
d2d_module,hold_slack_ns,0.010271
d2d_module,period_ns,0.88889
d2d_module,power_mw,11.7494
d2d_module,setup_slack_ns,0.083462
d2d_module,synth_cells,18984
d2d_module,timed_endpoints,22253
d2d_module,wire_length_um,102362
d2d_module_east,bench_cycles,6985
d2d_module_east,bench_rx_cycles_per_flit,2.25
d2d_module_east,bench_rx_latency_cycles,9
d2d_module_east,bench_tx_cycles_per_flit,2.25
d2d_module_east,cell_area_um2,3459.48
d2d_module_east,core_area_um2,6040.32
d2d_module_east,die_area_um2,6210.85
d2d_module_east,excepted_endpoints,16
d2d_module_east,exceptions,9
d2d_module_east,hold_slack_ns,0.01029
d2d_module_east,period_ns,0.88889
d2d_module_east,power_mw,11.77
d2d_module_east,setup_slack_ns,0.055311
d2d_module_east,synth_cells,18984
d2d_module_east,timed_endpoints,22319
d2d_module_east,wire_length_um,102777
d2d_module_eco,bench_cycles,6985
d2d_module_eco,bench_rx_cycles_per_flit,2.25
d2d_module_eco,bench_rx_latency_cycles,9
d2d_module_eco,bench_tx_cycles_per_flit,2.25
d2d_module_eco,cell_area_um2,3460.2
d2d_module_eco,core_area_um2,6027.72
d2d_module_eco,die_area_um2,6199.65
d2d_module_eco,excepted_endpoints,16
d2d_module_eco,exceptions,9
d2d_module_eco,hold_slack_ns,0.010271
d2d_module_eco,period_ns,0.88889
d2d_module_eco,power_mw,11.7499
d2d_module_eco,setup_slack_ns,0.083637
d2d_module_eco,synth_cells,18984
d2d_module_eco,timed_endpoints,22253
d2d_module_eco,wire_length_um,102523
