# Top level, shared by the modes after their clocks, with core_clock and core_budget set

# ports by interface
set event_inputs  [get_ports evt_ready]
set event_outputs [get_ports {evt_valid evt_data*}]
set scan_inputs   [get_ports scan_in*]
set scan_outputs  [get_ports scan_out*]
set link_async_inputs [get_ports {p*_lnk_rst_n p*_lnk_rate}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so their delays take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival $core_clock]

# event port
lassign $core_budget input_max input_min output_max output_min
set_input_delay {*}$core_arrival -max $input_max $event_inputs
set_input_delay {*}$core_arrival -min $input_min $event_inputs
set_output_delay {*}$core_arrival -max $output_max $event_outputs
set_output_delay {*}$core_arrival -min $output_min $event_outputs

# scan ports
set_input_delay {*}$core_arrival -max $input_max $scan_inputs
set_input_delay {*}$core_arrival -min $input_min $scan_inputs
set_output_delay {*}$core_arrival -max $output_max $scan_outputs
set_output_delay {*}$core_arrival -min $output_min $scan_outputs

# asynchronous inputs
# core_rst_n is asynchronous by the interface specification and enters only the core reset synchronizer, so its
# wire is bounded to one core cycle and carries no hold check.
set_max_delay 943.4 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# Each port's link reset and rate select are asynchronous as well and pass to the partition's synchronizers, so
# their wires are bounded to one full-rate cycle and carry no hold check.
set_max_delay 1000.0 -ignore_clock_latency -from $link_async_inputs
set_false_path -hold -from $link_async_inputs
