# Top level at compatibility rate on every port

# clocks
create_clock -name core_clk -period 943.4 [get_ports core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks core_clk]
set_clock_uncertainty -hold 10.0 [get_clocks core_clk]

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 30.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 10.0 [get_clocks scan_clk]

for {set port 0} {$port < 8} {incr port} {
  create_clock -name p${port}_lnk_f -period 1000.0 [get_ports p${port}_lnk_f_clk]
  set_clock_uncertainty -setup 30.0 [get_clocks p${port}_lnk_f]
  set_clock_uncertainty -hold 10.0 [get_clocks p${port}_lnk_f]
  create_clock -name p${port}_lnk_c -period 1333.3 [get_ports p${port}_lnk_c_clk]
  set_clock_uncertainty -setup 40.0 [get_clocks p${port}_lnk_c]
  set_clock_uncertainty -hold 10.0 [get_clocks p${port}_lnk_c]
}

# mode
# The test mux passes core_clk to the top's flops and the partitions in the functional modes.
set_case_analysis 0 [get_ports test_mode]
# Every scan flop takes its functional input outside scan shift.
set_case_analysis 0 [get_ports scan_en]
# Every controller holds its port at compatibility rate in this mode.
set_case_analysis 1 [get_ports p*_lnk_rate]

# partition views
# A partition's view times its link pins against both raw clock pins. Every port runs at compatibility rate
# in this mode, so the arcs from the lnk_f_clk pins belong to none of its paths.
set_disable_timing -from lnk_f_clk [get_cells -filter "ref_name =~ are_port_*" *]

# shared settings
set core_clock core_clk
set core_budget {470.0 0.0 470.0 0.0}
source [file join [file dirname [info script]] common.sdc]

# link side, against each port's lnk_c at its pin
for {set port 0} {$port < 8} {incr port} {
  set inputs [get_ports "p${port}_rx_valid p${port}_rx_data* p${port}_tx_credit"]
  set outputs [get_ports "p${port}_rx_credit p${port}_tx_valid p${port}_tx_data*"]
  set_input_delay -clock p${port}_lnk_c -max 560.0 $inputs
  set_input_delay -clock p${port}_lnk_c -min 80.0 $inputs
  set_output_delay -clock p${port}_lnk_c -max 500.0 $outputs
  set_output_delay -clock p${port}_lnk_c -min -40.0 $outputs
}

# link clock ready, with the link outputs' figures
# The specification's limits give lnk_clk_ready no pin budget, so it counts from the link clock's mean arrival at
# the top's registers. No register of the top runs on a link clock, so that reference is the clock pin itself.
for {set port 0} {$port < 8} {incr port} {
  set ready_arrival [at_mean_arrival p${port}_lnk_c]
  set_output_delay {*}$ready_arrival -max 500.0 [get_ports p${port}_lnk_clk_ready]
  set_output_delay {*}$ready_arrival -min -40.0 [get_ports p${port}_lnk_clk_ready]
}

# scan links
# A partition's chains run on the core clock and on the link clock, so in this mode a scan link can join a chain's
# end on one clock to the next chain's start on another. scan_en holds every scan flop on its functional input
# here, so the links carry nothing, and they get a bound of one core cycle and no hold check.
set scan_link_ends [get_pins */scan_in*]
set scan_link_starts [get_pins */scan_out*]
set_max_delay 943.4 -ignore_clock_latency -to $scan_link_ends
set_false_path -hold -to $scan_link_ends
set_max_delay 943.4 -ignore_clock_latency -through $scan_link_starts
set_false_path -hold -through $scan_link_starts
# The scan inputs feed only P0's scan_in pins, whose bound above ignores clock latency, so their budgets count
# from the clock's edge in this mode: counted from the reference register, the launch carried that register's
# latency and the capture none (-334.5 ps after the top's tree, run 29).
set_input_delay -clock $core_clock -max $input_max $scan_inputs
set_input_delay -clock $core_clock -min $input_min $scan_inputs
