# Port partition, shared by the modes after their clocks, with core_clock and core_budget set

# ports by interface
set link_inputs  [get_ports {lnk_rx_valid lnk_rx_data* lnk_tx_credit}]
set link_outputs [get_ports {lnk_rx_credit lnk_tx_valid lnk_tx_data* lnk_clk_ready}]
set core_inputs  [get_ports {core_rst_n core_sum_ready core_opd_valid core_opd_data* core_tx_valid core_tx_data*
                             core_tx_hdr core_cfg_ready core_ctl_valid core_ctl_type* core_ctl_chunk*
                             core_ctl_count* core_ctl_add core_ctl_discard}]
set core_outputs [get_ports {core_sum_valid core_sum_data* core_opd_ready core_tx_ready core_hdr_valid core_hdr_error
                             core_hdr_type* core_hdr_chunk* core_cfg_valid core_cfg_addr* core_cfg_data*
                             core_ctl_ready core_stat_up}]
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set async_inputs [get_ports {lnk_rst_n lnk_rate}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 $link_outputs
set_load 5.0 $core_outputs
set_load 5.0 $scan_outputs

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival $core_clock]

# core side
lassign $core_budget input_max input_min output_max output_min sum_ready_max
set_input_delay {*}$core_arrival -max $input_max $core_inputs
set_input_delay {*}$core_arrival -min $input_min $core_inputs
# The top drives core_sum_ready straight from a register and uses well under its 650 ps, while inside the
# partition the pin enables the sum slice's clock gates, which are clocked ahead of the flops. Its budget gives
# the top 550 ps and the partition the rest (budgets, Core side of a partition).
set_input_delay {*}$core_arrival -max $sum_ready_max [get_ports core_sum_ready]
set_output_delay {*}$core_arrival -max $output_max $core_outputs
set_output_delay {*}$core_arrival -min $output_min $core_outputs

# scan ports
set_input_delay {*}$core_arrival -max $input_max $scan_inputs
set_input_delay {*}$core_arrival -min $input_min $scan_inputs
set_output_delay {*}$core_arrival -max $output_max $scan_outputs
set_output_delay {*}$core_arrival -min $output_min $scan_outputs

# asynchronous inputs
# lnk_rst_n and lnk_rate are asynchronous by the interface specification and enter only two-flop synchronizers, so
# their wires are bounded to one full-rate cycle and carry no hold check.
set_max_delay 1000.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# synchronizer first stages by domain
set raw_f_first [get_pins *link_clock.mux_f_*_sync.stage1*_reg/D]
set raw_c_first [get_pins *link_clock.mux_c_*_sync.stage1*_reg/D]
set tree_first  [get_pins {*rate_control.*_sync.stage1*_reg/D *reset_control.link_*_sync.stage1*_reg/D
                           *rx_fifo.read_pointer_sync.stage1*_reg/D *tx_fifo.write_pointer_sync.stage1*_reg/D}]
set core_first  [get_pins *reset_control.core_hold_sync.stage1*_reg/D]
