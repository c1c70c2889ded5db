set ::gap_paths {
  {hold_ff min u_port3/core_sum_data[4]_reg/CLK - chain[3].slice.out_data[4]_reg/D}
  {setup_ctl max ctl_chunk[2]_reg/CLK - u_port0/port.ctl_slice.out_data[12]_reg/D}
}
set ::gap_boundary_loads {u_port3/clkbuf_0_core_clk/A u_port0/hold_leg_52/A u_port0/clkbuf_0_core_clk/A}
