name,figure,value
are_port_s,bench_cycles,2830
are_port_s,bench_ring_permille,1000
are_port_s,bench_ring_window_end_ns,2318.9
are_port_s,bench_ring_window_start_ns,1033.9
are_port_s,cell_area_um2,6704.82
are_port_s,core_area_um2,10381.1
are_port_s,die_area_um2,10826.2
are_port_s,excepted_endpoints,2328
are_port_s,exceptions,24
are_port_s,hold_slack_ns,0.001348
are_port_s,max_delays_ns,3.2767
are_port_s,period_ns,0.9434
are_port_s,power_mw,24.752
are_port_s,setup_slack_ns,-0.906845
are_port_s,synth_cells,35304
are_port_s,timed_endpoints,52087
are_port_s,wire_length_um,212301
are_port_w,bench_cycles,2830
are_port_w,bench_ring_permille,1000
are_port_w,bench_ring_window_end_ns,2318.9
are_port_w,bench_ring_window_start_ns,1033.9
are_port_w,cell_area_um2,6711.06
are_port_w,core_area_um2,10382.6
are_port_w,die_area_um2,10827.7
are_port_w,excepted_endpoints,2328
are_port_w,exceptions,24
are_port_w,hold_slack_ns,0.000799
are_port_w,max_delays_ns,3.2767
are_port_w,period_ns,0.9434
are_port_w,power_mw,25.6569
are_port_w,setup_slack_ns,-0.427286
are_port_w,synth_cells,35304
are_port_w,timed_endpoints,52105
are_port_w,wire_length_um,213278
