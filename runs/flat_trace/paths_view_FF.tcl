set ::gap_paths {
  {hold_ff min - u_port3/core_sum_data[4] chain[3].slice.out_data[4]_reg/D}
  {setup_ctl max ctl_chunk[2]_reg/CLK - u_port0/core_ctl_chunk[2]}
}
