# lnk_clk_ready loses its output delay, so it is an endpoint without a constraint
unset_output_delay -clock lnk_f [get_ports lnk_clk_ready]
