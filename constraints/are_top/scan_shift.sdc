# Top level in scan shift

# clocks
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 30.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 10.0 [get_clocks scan_clk]

create_clock -name core_clk -period 943.4 [get_ports core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks core_clk]
set_clock_uncertainty -hold 10.0 [get_clocks core_clk]

for {set port 0} {$port < 8} {incr port} {
  create_clock -name p${port}_lnk_f -period 1000.0 [get_ports p${port}_lnk_f_clk]
  set_clock_uncertainty -setup 30.0 [get_clocks p${port}_lnk_f]
  set_clock_uncertainty -hold 10.0 [get_clocks p${port}_lnk_f]
  create_clock -name p${port}_lnk_c -period 1333.3 [get_ports p${port}_lnk_c_clk]
  set_clock_uncertainty -setup 40.0 [get_clocks p${port}_lnk_c]
  set_clock_uncertainty -hold 10.0 [get_clocks p${port}_lnk_c]
}

# mode
# The test mux puts scan_clk on the top's flops and the partitions' core_clk pins in scan shift.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input in scan shift.
set_case_analysis 1 [get_ports scan_en]

# partition views
# A partition's view times its link pins against both raw clock pins. The link pins keep their full-rate
# figures in this mode, so the arcs from the lnk_c_clk pins belong to none of its paths.
set_disable_timing -from lnk_c_clk [get_cells -filter "ref_name =~ are_port_*" *]

# shared settings
set core_clock scan_clk
set core_budget {2000.0 0.0 2000.0 0.0}
source [file join [file dirname [info script]] common.sdc]

# link side, against each port's lnk_f
# The partitions' timing views time their link pins against the link clock pins, so the link pins keep their
# full-rate figures here. They count from the link clock's mean arrival at the top's registers, which is the clock
# pin itself, since no register of the top runs on a link clock. The controllers send nothing during shift.
for {set port 0} {$port < 8} {incr port} {
  set inputs [get_ports "p${port}_rx_valid p${port}_rx_data* p${port}_tx_credit"]
  set outputs [get_ports "p${port}_rx_credit p${port}_tx_valid p${port}_tx_data* p${port}_lnk_clk_ready"]
  set link_arrival [at_mean_arrival p${port}_lnk_f]
  set_input_delay {*}$link_arrival -max 420.0 $inputs
  set_input_delay {*}$link_arrival -min 80.0 $inputs
  set_output_delay {*}$link_arrival -max 380.0 $outputs
  set_output_delay {*}$link_arrival -min -40.0 $outputs
}
