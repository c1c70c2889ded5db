# Port partition in scan shift

# clocks
# The top's test mux puts scan_clk on the core_clk pin in this mode.
create_clock -name scan_clk -period 10000.0 [get_ports core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 10.0 [get_clocks scan_clk]

create_clock -name lnk_f -period 1000.0 [get_ports lnk_f_clk]
set_clock_uncertainty -setup 30.0 [get_clocks lnk_f]
set_clock_uncertainty -hold 10.0 [get_clocks lnk_f]

create_clock -name lnk_c -period 1333.3 [get_ports lnk_c_clk]
set_clock_uncertainty -setup 40.0 [get_clocks lnk_c]
set_clock_uncertainty -hold 10.0 [get_clocks lnk_c]

# mode
# The test mux puts the core_clk pin, and with it scan_clk, on the link tree in scan shift.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input in scan shift.
set_case_analysis 1 [get_ports scan_en]

# shared settings
set core_clock scan_clk
set core_budget {2000.0 0.0 2000.0 0.0 2000.0}
source [file join [file dirname [info script]] common.sdc]

# link side, against scan_clk
set_input_delay {*}$core_arrival -max 2000.0 $link_inputs
set_input_delay {*}$core_arrival -min 0.0 $link_inputs
set_output_delay {*}$core_arrival -max 2000.0 $link_outputs
set_output_delay {*}$core_arrival -min 0.0 $link_outputs

# mux enables to rate sequencer and the mux's hold to the core side
# The mux's enable registers stay on the raw link clocks, which run apart from scan_clk, and they exchange the
# select and the enables with the rate sequencer through two-flop synchronizers only. Each such wire is bounded
# to the shorter period and has no hold check.
foreach {launch first_stages bound} [list \
  scan_clk $raw_f_first 1000.0 \
  scan_clk $raw_c_first 1333.3 \
  lnk_f    $tree_first  1000.0 \
  lnk_c    $tree_first  1333.3 \
  lnk_f    $raw_c_first 1000.0 \
  lnk_c    $raw_f_first 1000.0 \
  lnk_f    $core_first  1000.0 \
] {
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to $first_stages
  set_false_path -hold -from [get_clocks $launch] -to $first_stages
}
