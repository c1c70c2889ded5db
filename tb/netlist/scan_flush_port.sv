// Scan flush of a port partition netlist (PORT_MODULE is are_port_w or are_port_s)
`timescale 1ns/1ps
module scan_flush_port;

  logic       clock = 1'b0;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  // scan_clk reaches the partition on its core_clk pin
  always #5.0 clock = ~clock;

  // Scan shift mode
  // Resets stay asserted and the link clocks stay still, since nothing on the chains depends on them in shift.
  `PORT_MODULE dut (
    .core_clk         (clock),
    .core_rst_n       (1'b0),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .lnk_f_clk        (1'b0),
    .lnk_c_clk        (1'b0),
    .lnk_rate         (1'b0),
    .lnk_rst_n        (1'b0),
    .lnk_clk_ready    (),
    .lnk_rx_valid     (1'b0),
    .lnk_rx_data      (256'd0),
    .lnk_rx_credit    (),
    .lnk_tx_valid     (),
    .lnk_tx_data      (),
    .lnk_tx_credit    (1'b0),
    .core_sum_valid   (),
    .core_sum_data    (),
    .core_sum_ready   (1'b0),
    .core_opd_valid   (1'b0),
    .core_opd_data    (256'd0),
    .core_opd_ready   (),
    .core_tx_valid    (1'b0),
    .core_tx_data     (256'd0),
    .core_tx_hdr      (1'b0),
    .core_tx_ready    (),
    .core_hdr_valid   (),
    .core_hdr_error   (),
    .core_hdr_type    (),
    .core_hdr_chunk   (),
    .core_cfg_valid   (),
    .core_cfg_addr    (),
    .core_cfg_data    (),
    .core_cfg_ready   (1'b0),
    .core_ctl_valid   (1'b0),
    .core_ctl_type    (4'd0),
    .core_ctl_chunk   (16'd0),
    .core_ctl_count   (9'd0),
    .core_ctl_add     (1'b0),
    .core_ctl_ready   (),
    .core_ctl_discard (1'b0),
    .core_stat_up     ()
  );

  scan_flush_check check (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
