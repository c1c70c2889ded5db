set ::gap_paths {
  {setup_ctl max ctl_chunk[2]_reg/CLK - u_port0/core_ctl_chunk[2]}
  {setup_head max multicast.head_register.q[185]_reg/CLK - u_port0/core_tx_data[185]}
  {hold_ss min - u_port2/core_sum_data[130] chain[2].slice.skid_data[130]_reg/D}
}
