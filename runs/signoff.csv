name,figure,value
host_layer,bench_cycles,5514
host_layer,bench_read_cycles_per_burst,2
host_layer,bench_read_cycles_per_burst_host5,2
host_layer,bench_read_cycles_per_burst_host6,2
host_layer,bench_read_cycles_per_burst_latency320,2.508
host_layer,bench_send_latency_cycles,6
host_layer,bench_write_cycles_per_burst,2
host_layer,cell_area_um2,11310.7
host_layer,core_area_um2,31605.1
host_layer,die_area_um2,33257.2
host_layer,die_aspect,1.99665
host_layer,excepted_endpoints,5658
host_layer,exceptions,20
host_layer,hold_slack_ns,0.012187
host_layer,max_delays_ns,11.111
host_layer,period_ns,1.111
host_layer,power_mw,131.133
host_layer,setup_slack_ns,0.057279
host_layer,synth_cells,58872
host_layer,timed_endpoints,68240
host_layer,wire_length_um,540647
host_layer_8000,bench_cycles,5503
host_layer_8000,bench_read_cycles_per_burst,2
host_layer_8000,bench_read_cycles_per_burst_host5,2
host_layer_8000,bench_read_cycles_per_burst_host6,2
host_layer_8000,bench_read_cycles_per_burst_latency320,2.508
host_layer_8000,bench_send_latency_cycles,6
host_layer_8000,bench_write_cycles_per_burst,2
host_layer_8000,cell_area_um2,11202.7
host_layer_8000,core_area_um2,31605.1
host_layer_8000,die_area_um2,33257.2
host_layer_8000,die_aspect,1.99665
host_layer_8000,excepted_endpoints,5658
host_layer_8000,exceptions,20
host_layer_8000,hold_slack_ns,0.009712
host_layer_8000,max_delays_ns,11
host_layer_8000,period_ns,1
host_layer_8000,power_mw,140.535
host_layer_8000,setup_slack_ns,0.062287
host_layer_8000,synth_cells,58782
host_layer_8000,timed_endpoints,68240
host_layer_8000,wire_length_um,523186
host_layer_compact,bench_cycles,5514
host_layer_compact,bench_read_cycles_per_burst,2
host_layer_compact,bench_read_cycles_per_burst_host5,2
host_layer_compact,bench_read_cycles_per_burst_host6,2
host_layer_compact,bench_read_cycles_per_burst_latency320,2.508
host_layer_compact,bench_send_latency_cycles,6
host_layer_compact,bench_write_cycles_per_burst,2
host_layer_compact,cell_area_um2,11184
host_layer_compact,core_area_um2,26456.9
host_layer_compact,die_area_um2,27970.9
host_layer_compact,die_aspect,2
host_layer_compact,excepted_endpoints,5658
host_layer_compact,exceptions,20
host_layer_compact,hold_slack_ns,0.009133
host_layer_compact,max_delays_ns,11.111
host_layer_compact,period_ns,1.111
host_layer_compact,power_mw,131.358
host_layer_compact,setup_slack_ns,0.078133
host_layer_compact,synth_cells,58872
host_layer_compact,timed_endpoints,68240
host_layer_compact,wire_length_um,482453
