name,figure,value
are_port_s,bench_cycles,2830
are_port_s,bench_ring_permille,1000
are_port_s,bench_ring_window_end_ns,2318.9
are_port_s,bench_ring_window_start_ns,1033.9
are_port_s,cell_area_um2,6652.11
are_port_s,core_area_um2,12096.3
are_port_s,die_area_um2,12576.4
are_port_s,excepted_endpoints,2336
are_port_s,exceptions,24
are_port_s,hold_slack_ns,0.004728
are_port_s,max_delays_ns,3.2767
are_port_s,period_ns,0.9434
are_port_s,power_mw,24.3368
are_port_s,setup_slack_ns,0.012582
are_port_s,synth_cells,35466
are_port_s,timed_endpoints,52119
are_port_s,wire_length_um,215582
are_port_w,bench_cycles,2830
are_port_w,bench_ring_permille,1000
are_port_w,bench_ring_window_end_ns,2318.9
are_port_w,bench_ring_window_start_ns,1033.9
are_port_w,cell_area_um2,6742.1
are_port_w,core_area_um2,12098
are_port_w,die_area_um2,12578
are_port_w,excepted_endpoints,2336
are_port_w,exceptions,24
are_port_w,hold_slack_ns,0.005008
are_port_w,max_delays_ns,3.2767
are_port_w,period_ns,0.9434
are_port_w,power_mw,24.8579
are_port_w,setup_slack_ns,0.010113
are_port_w,synth_cells,35466
are_port_w,timed_endpoints,52227
are_port_w,wire_length_um,218523
