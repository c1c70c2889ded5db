// Four-state reset of a port partition netlist (PORT_MODULE is are_port_w or are_port_s, LINK_RATE 0 or 1)
`timescale 1ns/1ps
module reset_x_port;

  localparam realtime HOLD = 100.0;
  localparam realtime UP_LIMIT = 400.0;
  localparam realtime WINDOW = 200.0;

  logic         core_clk = 1'b0;
  logic         lnk_f_clk = 1'b0;
  logic         lnk_c_clk = 1'b0;
  logic         core_rst_n;
  logic         lnk_rst_n;
  logic         check = 1'b0;
  logic         done = 1'b0;
  logic         link_sample_clk;

  wire  [7:0]   scan_out;
  wire          lnk_clk_ready;
  wire          lnk_rx_credit;
  wire          lnk_tx_valid;
  wire  [255:0] lnk_tx_data;
  wire          core_sum_valid;
  wire  [255:0] core_sum_data;
  wire          core_opd_ready;
  wire          core_tx_ready;
  wire          core_hdr_valid;
  wire          core_hdr_error;
  wire  [3:0]   core_hdr_type;
  wire  [15:0]  core_hdr_chunk;
  wire          core_cfg_valid;
  wire  [15:0]  core_cfg_addr;
  wire  [63:0]  core_cfg_data;
  wire          core_ctl_ready;
  wire          core_stat_up;

  // Clocks
  // The three clocks start at unrelated phases, like the PLL and a link controller.
  always #0.4717 core_clk = ~core_clk;

  initial begin
    #0.13;
    forever #0.5 lnk_f_clk = ~lnk_f_clk;
  end

  initial begin
    #0.29;
    forever #0.6667 lnk_c_clk = ~lnk_c_clk;
  end

  assign link_sample_clk = `LINK_RATE ? lnk_c_clk : lnk_f_clk;

  // Functional mode with no traffic
  // Every valid and credit input is low, the readies and the discard level are high as the top drives them after
  // its own reset, and every bus that a valid qualifies is unknown.
  `PORT_MODULE dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .lnk_f_clk        (lnk_f_clk),
    .lnk_c_clk        (lnk_c_clk),
    .lnk_rate         (1'(`LINK_RATE)),
    .lnk_rst_n        (lnk_rst_n),
    .lnk_clk_ready    (lnk_clk_ready),
    .lnk_rx_valid     (1'b0),
    .lnk_rx_data      (256'bx),
    .lnk_rx_credit    (lnk_rx_credit),
    .lnk_tx_valid     (lnk_tx_valid),
    .lnk_tx_data      (lnk_tx_data),
    .lnk_tx_credit    (1'b0),
    .core_sum_valid   (core_sum_valid),
    .core_sum_data    (core_sum_data),
    .core_sum_ready   (1'b1),
    .core_opd_valid   (1'b0),
    .core_opd_data    (256'bx),
    .core_opd_ready   (core_opd_ready),
    .core_tx_valid    (1'b0),
    .core_tx_data     (256'bx),
    .core_tx_hdr      (1'bx),
    .core_tx_ready    (core_tx_ready),
    .core_hdr_valid   (core_hdr_valid),
    .core_hdr_error   (core_hdr_error),
    .core_hdr_type    (core_hdr_type),
    .core_hdr_chunk   (core_hdr_chunk),
    .core_cfg_valid   (core_cfg_valid),
    .core_cfg_addr    (core_cfg_addr),
    .core_cfg_data    (core_cfg_data),
    .core_cfg_ready   (1'b1),
    .core_ctl_valid   (1'b0),
    .core_ctl_type    (4'bx),
    .core_ctl_chunk   (16'bx),
    .core_ctl_count   (9'bx),
    .core_ctl_add     (1'bx),
    .core_ctl_ready   (core_ctl_ready),
    .core_ctl_discard (1'b1),
    .core_stat_up     (core_stat_up)
  );

  // Control outputs
  int unknown [15];

  reset_x_watch #(.NAME("lnk_clk_ready")) watch_clk_ready (link_sample_clk, check, done, 1'b1, lnk_clk_ready,
                                                           unknown[0]);
  reset_x_watch #(.NAME("lnk_rx_credit")) watch_rx_credit (link_sample_clk, check, done, 1'b1, lnk_rx_credit,
                                                           unknown[1]);
  reset_x_watch #(.NAME("lnk_tx_valid")) watch_tx_valid (link_sample_clk, check, done, 1'b1, lnk_tx_valid,
                                                         unknown[2]);
  reset_x_watch #(.NAME("core_sum_valid")) watch_sum_valid (core_clk, check, done, 1'b1, core_sum_valid, unknown[3]);
  reset_x_watch #(.NAME("core_opd_ready")) watch_opd_ready (core_clk, check, done, 1'b1, core_opd_ready, unknown[4]);
  reset_x_watch #(.NAME("core_tx_ready")) watch_tx_ready (core_clk, check, done, 1'b1, core_tx_ready, unknown[5]);
  reset_x_watch #(.NAME("core_hdr_valid")) watch_hdr_valid (core_clk, check, done, 1'b1, core_hdr_valid, unknown[6]);
  reset_x_watch #(.NAME("core_hdr_error")) watch_hdr_error (core_clk, check, done, 1'b1, core_hdr_error, unknown[7]);
  reset_x_watch #(.NAME("core_cfg_valid")) watch_cfg_valid (core_clk, check, done, 1'b1, core_cfg_valid, unknown[8]);
  reset_x_watch #(.NAME("core_ctl_ready")) watch_ctl_ready (core_clk, check, done, 1'b1, core_ctl_ready, unknown[9]);
  reset_x_watch #(.NAME("core_stat_up")) watch_stat_up (core_clk, check, done, 1'b1, core_stat_up, unknown[10]);

  // Buses under their valids
  reset_x_watch #(.NAME("lnk_tx_data"), .WIDTH(256), .QUALIFIED(1'b1)) watch_tx_data (
    link_sample_clk, check, done, lnk_tx_valid, lnk_tx_data, unknown[11]);
  reset_x_watch #(.NAME("core_sum_data"), .WIDTH(256), .QUALIFIED(1'b1)) watch_sum_data (
    core_clk, check, done, core_sum_valid, core_sum_data, unknown[12]);
  reset_x_watch #(.NAME("core_hdr_type and chunk"), .WIDTH(20), .QUALIFIED(1'b1)) watch_hdr_fields (
    core_clk, check, done, core_hdr_valid, {core_hdr_type, core_hdr_chunk}, unknown[13]);
  reset_x_watch #(.NAME("core_cfg_addr and data"), .WIDTH(80), .QUALIFIED(1'b1)) watch_cfg_fields (
    core_clk, check, done, core_cfg_valid, {core_cfg_addr, core_cfg_data}, unknown[14]);

  // Credits granted once the link is up
  int credits = 0;

  always @(negedge link_sample_clk)
    if (lnk_clk_ready === 1'b1 && lnk_rx_credit === 1'b1)
      credits++;

  // Reset sequence
  // Every flop starts unknown. Both resets are held for 100 ns with the clocks running, which is far more than the
  // eight link edges and the synchronizers that the reset needs, and released together. The window opens once the
  // port is up on both sides.
  realtime released;
  realtime up;
  int      total;

  initial begin
    core_rst_n = 1'b0;
    lnk_rst_n = 1'b0;
    #HOLD;
    lnk_rst_n = 1'b1;
    #0.3;
    core_rst_n = 1'b1;
    released = $realtime;

    while (!(lnk_clk_ready === 1'b1 && core_stat_up === 1'b1) && $realtime < released + UP_LIMIT)
      @(negedge core_clk);
    up = $realtime;
    check = 1'b1;
    #WINDOW;
    check = 1'b0;
    done = 1'b1;
    #1;

    total = 0;
    for (int index = 0; index < 15; index++)
      total += unknown[index];
    $display("CHECK port up %0.3f ns after release, %0d receive credits granted", up - released, credits);
    if (!(lnk_clk_ready === 1'b1 && core_stat_up === 1'b1))
      $display("RESULT FAIL the port was not up %0.0f ns after release (lnk_clk_ready %b, core_stat_up %b)",
               UP_LIMIT, lnk_clk_ready, core_stat_up);
    else if (total != 0)
      $display("RESULT FAIL %0d unknown samples of control outputs or valid buses from %0.3f to %0.3f ns", total,
               up, up + WINDOW);
    else
      $display("RESULT PASS no control output unknown from %0.3f to %0.3f ns, port up %0.3f ns after release", up,
               up + WINDOW, up - released);
    $finish;
  end

endmodule
