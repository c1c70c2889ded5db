# Port partition at compatibility rate

# clocks
create_clock -name core_clk -period 943.4 [get_ports core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks core_clk]
set_clock_uncertainty -hold 10.0 [get_clocks core_clk]

create_clock -name lnk_f -period 1000.0 [get_ports lnk_f_clk]
set_clock_uncertainty -setup 30.0 [get_clocks lnk_f]
set_clock_uncertainty -hold 10.0 [get_clocks lnk_f]

create_clock -name lnk_c -period 1333.3 [get_ports lnk_c_clk]
set_clock_uncertainty -setup 40.0 [get_clocks lnk_c]
set_clock_uncertainty -hold 10.0 [get_clocks lnk_c]

# mode
# The test mux passes the glitch-free mux, not the core_clk pin, in the functional modes.
set_case_analysis 0 [get_ports test_mode]
# Every scan flop takes its functional input outside scan shift.
set_case_analysis 0 [get_ports scan_en]
# The controller holds the rate at compatibility rate in this mode.
set_case_analysis 1 [get_ports lnk_rate]

# link tree
# The mux's enables come from registers, which stop the case analysis, so both raw clocks would reach the link
# flops. This clock on the test mux output stands for the selected lnk_c and stops lnk_f there. It is the only
# clock on that pin, which the tree builder accepts, and it stands before the tree as well.
create_generated_clock -name lnk_tree -source [get_ports lnk_c_clk] -master_clock lnk_c -combinational \
  [get_pins *link_clock.test_mux.ao22/Y]
set_clock_uncertainty -setup 40.0 [get_clocks lnk_tree]
set_clock_uncertainty -hold 10.0 [get_clocks lnk_tree]

# shared settings
set core_clock core_clk
set core_budget {650.0 0.0 650.0 0.0 550.0}
source [file join [file dirname [info script]] common.sdc]

# link side, against lnk_c at its pin
set_input_delay -clock lnk_c -max 575.0 $link_inputs
set_input_delay -clock lnk_c -min 65.0 $link_inputs
set_output_delay -clock lnk_c -max 540.0 $link_outputs
set_output_delay -clock lnk_c -min -40.0 $link_outputs

# core side to link tree
# The two sides meet only in two-flop synchronizers and in FIFO entries that a synchronized pointer qualifies.
# These paths are bounded to the core period, so that pointer bits and the entries behind them arrive within
# one cycle of each other, and hold means nothing between unrelated clocks.
set_max_delay 943.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lnk_tree]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lnk_tree]
set_max_delay 943.4 -ignore_clock_latency -from [get_clocks lnk_tree] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lnk_tree] -to [get_clocks core_clk]

# mux enables to rate sequencer and the mux's hold to the core side
# The raw clocks' enable registers and the rate sequencer exchange the select and the enables through two-flop
# synchronizers only. Those between the tree and the unselected lnk_f, and between the two raw clocks, are
# bounded to the shorter period and have no hold check. Those with lnk_c itself are timed as ordinary paths of
# that clock, since the tree is lnk_c delayed.
foreach {launch first_stages bound} [list \
  lnk_tree $raw_f_first 1000.0 \
  lnk_f    $tree_first  1000.0 \
  lnk_f    $raw_c_first 1000.0 \
  lnk_c    $raw_f_first 1000.0 \
  lnk_f    $core_first  943.4 \
] {
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to $first_stages
  set_false_path -hold -from [get_clocks $launch] -to $first_stages
}
