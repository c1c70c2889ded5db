set ::gap_paths {
  {setup_ctl max ctl_chunk[2]_reg/CLK - u_port0/port.ctl_slice.out_data[12]_reg/D}
  {setup_head max multicast.head_register.q[185]_reg/CLK - u_port0/port.tx_slice.skid_data[185]_reg/D}
  {hold_ss min u_port2/core_sum_data[130]_reg/CLK - chain[2].slice.skid_data[130]_reg/D}
}
set ::gap_boundary_loads {u_port0/hold_leg_52/A u_port0/clkbuf_0_core_clk/A u_port2/clkbuf_0_core_clk/A}
