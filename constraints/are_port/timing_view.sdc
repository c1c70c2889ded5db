# Port partition, for writing its timing views

# clocks
# Both raw link clocks reach the link flops here, so that the view carries the link pins' arcs against lnk_f_clk
# and against lnk_c_clk, and the top keeps those of its mode. A clock defined on the mux output, as in the
# sign-off modes, would leave the view with no link arcs at all, since a view times only against its clock pins.
create_clock -name core_clk -period 943.4 [get_ports core_clk]
create_clock -name lnk_f -period 1000.0 [get_ports lnk_f_clk]
create_clock -name lnk_c -period 1333.3 [get_ports lnk_c_clk]

# mode
# The test mux passes the glitch-free mux, not the core_clk pin, in the functional modes.
set_case_analysis 0 [get_ports test_mode]
# Every scan flop takes its functional input outside scan shift.
set_case_analysis 0 [get_ports scan_en]
