// Four-state reset of the top netlist with its partitions as netlists
`timescale 1ns/1ps
module reset_x_top;

  localparam realtime HOLD = 100.0;
  localparam realtime UP_LIMIT = 400.0;
  localparam realtime WINDOW = 200.0;
  localparam int WATCHES = 4;

  logic         core_clk = 1'b0;
  logic [7:0]   lnk_f_clk = '0;
  logic [7:0]   lnk_c_clk = '0;
  logic [7:0]   link_rate;
  logic [7:0]   sample_clk;
  logic         core_rst_n;
  logic         lnk_rst_n;
  logic         check = 1'b0;
  logic         done = 1'b0;

  wire  [7:0]   scan_out;
  wire  [7:0]   lnk_clk_ready;
  wire  [7:0]   rx_credit;
  wire  [7:0]   tx_valid;
  wire  [255:0] tx_data [8];
  wire          evt_valid;
  wire  [63:0]  evt_data;

  // Clocks
  // P6 and P7 select the compatibility rate from reset, the other ports the full rate. Each port's clocks have a
  // phase of their own.
  always #0.4717 core_clk = ~core_clk;

  for (genvar port = 0; port < 8; port++) begin : clocks
    initial begin
      #(0.13 + 0.053 * port);
      forever #0.5 lnk_f_clk[port] = ~lnk_f_clk[port];
    end

    initial begin
      #(0.29 + 0.071 * port);
      forever #0.6667 lnk_c_clk[port] = ~lnk_c_clk[port];
    end

    assign link_rate[port] = port >= 6;
    assign sample_clk[port] = link_rate[port] ? lnk_c_clk[port] : lnk_f_clk[port];
  end

  // Functional mode with no traffic
  // Every valid and credit input is low, evt_ready is high, and every receive flit is unknown.
  are_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_clk         (1'b0),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .p0_lnk_f_clk     (lnk_f_clk[0]),
    .p0_lnk_c_clk     (lnk_c_clk[0]),
    .p0_lnk_rate      (link_rate[0]),
    .p0_lnk_rst_n     (lnk_rst_n),
    .p0_lnk_clk_ready (lnk_clk_ready[0]),
    .p0_rx_valid      (1'b0),
    .p0_rx_data       (256'bx),
    .p0_rx_credit     (rx_credit[0]),
    .p0_tx_valid      (tx_valid[0]),
    .p0_tx_data       (tx_data[0]),
    .p0_tx_credit     (1'b0),
    .p1_lnk_f_clk     (lnk_f_clk[1]),
    .p1_lnk_c_clk     (lnk_c_clk[1]),
    .p1_lnk_rate      (link_rate[1]),
    .p1_lnk_rst_n     (lnk_rst_n),
    .p1_lnk_clk_ready (lnk_clk_ready[1]),
    .p1_rx_valid      (1'b0),
    .p1_rx_data       (256'bx),
    .p1_rx_credit     (rx_credit[1]),
    .p1_tx_valid      (tx_valid[1]),
    .p1_tx_data       (tx_data[1]),
    .p1_tx_credit     (1'b0),
    .p2_lnk_f_clk     (lnk_f_clk[2]),
    .p2_lnk_c_clk     (lnk_c_clk[2]),
    .p2_lnk_rate      (link_rate[2]),
    .p2_lnk_rst_n     (lnk_rst_n),
    .p2_lnk_clk_ready (lnk_clk_ready[2]),
    .p2_rx_valid      (1'b0),
    .p2_rx_data       (256'bx),
    .p2_rx_credit     (rx_credit[2]),
    .p2_tx_valid      (tx_valid[2]),
    .p2_tx_data       (tx_data[2]),
    .p2_tx_credit     (1'b0),
    .p3_lnk_f_clk     (lnk_f_clk[3]),
    .p3_lnk_c_clk     (lnk_c_clk[3]),
    .p3_lnk_rate      (link_rate[3]),
    .p3_lnk_rst_n     (lnk_rst_n),
    .p3_lnk_clk_ready (lnk_clk_ready[3]),
    .p3_rx_valid      (1'b0),
    .p3_rx_data       (256'bx),
    .p3_rx_credit     (rx_credit[3]),
    .p3_tx_valid      (tx_valid[3]),
    .p3_tx_data       (tx_data[3]),
    .p3_tx_credit     (1'b0),
    .p4_lnk_f_clk     (lnk_f_clk[4]),
    .p4_lnk_c_clk     (lnk_c_clk[4]),
    .p4_lnk_rate      (link_rate[4]),
    .p4_lnk_rst_n     (lnk_rst_n),
    .p4_lnk_clk_ready (lnk_clk_ready[4]),
    .p4_rx_valid      (1'b0),
    .p4_rx_data       (256'bx),
    .p4_rx_credit     (rx_credit[4]),
    .p4_tx_valid      (tx_valid[4]),
    .p4_tx_data       (tx_data[4]),
    .p4_tx_credit     (1'b0),
    .p5_lnk_f_clk     (lnk_f_clk[5]),
    .p5_lnk_c_clk     (lnk_c_clk[5]),
    .p5_lnk_rate      (link_rate[5]),
    .p5_lnk_rst_n     (lnk_rst_n),
    .p5_lnk_clk_ready (lnk_clk_ready[5]),
    .p5_rx_valid      (1'b0),
    .p5_rx_data       (256'bx),
    .p5_rx_credit     (rx_credit[5]),
    .p5_tx_valid      (tx_valid[5]),
    .p5_tx_data       (tx_data[5]),
    .p5_tx_credit     (1'b0),
    .p6_lnk_f_clk     (lnk_f_clk[6]),
    .p6_lnk_c_clk     (lnk_c_clk[6]),
    .p6_lnk_rate      (link_rate[6]),
    .p6_lnk_rst_n     (lnk_rst_n),
    .p6_lnk_clk_ready (lnk_clk_ready[6]),
    .p6_rx_valid      (1'b0),
    .p6_rx_data       (256'bx),
    .p6_rx_credit     (rx_credit[6]),
    .p6_tx_valid      (tx_valid[6]),
    .p6_tx_data       (tx_data[6]),
    .p6_tx_credit     (1'b0),
    .p7_lnk_f_clk     (lnk_f_clk[7]),
    .p7_lnk_c_clk     (lnk_c_clk[7]),
    .p7_lnk_rate      (link_rate[7]),
    .p7_lnk_rst_n     (lnk_rst_n),
    .p7_lnk_clk_ready (lnk_clk_ready[7]),
    .p7_rx_valid      (1'b0),
    .p7_rx_data       (256'bx),
    .p7_rx_credit     (rx_credit[7]),
    .p7_tx_valid      (tx_valid[7]),
    .p7_tx_data       (tx_data[7]),
    .p7_tx_credit     (1'b0),
    .evt_valid        (evt_valid),
    .evt_data         (evt_data),
    .evt_ready        (1'b1)
  );

  // Control outputs and buses under their valids
  int unknown [8 * WATCHES + 2];

  for (genvar port = 0; port < 8; port++) begin : watch
    reset_x_watch #(.NAME("lnk_clk_ready"), .PORT(port)) clk_ready (
      sample_clk[port], check, done, 1'b1, lnk_clk_ready[port], unknown[WATCHES * port]);
    reset_x_watch #(.NAME("rx_credit"), .PORT(port)) credit (
      sample_clk[port], check, done, 1'b1, rx_credit[port], unknown[WATCHES * port + 1]);
    reset_x_watch #(.NAME("tx_valid"), .PORT(port)) valid (
      sample_clk[port], check, done, 1'b1, tx_valid[port], unknown[WATCHES * port + 2]);
    reset_x_watch #(.NAME("tx_data"), .PORT(port), .WIDTH(256), .QUALIFIED(1'b1)) data (
      sample_clk[port], check, done, tx_valid[port], tx_data[port], unknown[WATCHES * port + 3]);
  end

  reset_x_watch #(.NAME("evt_valid")) watch_evt_valid (core_clk, check, done, 1'b1, evt_valid, unknown[8 * WATCHES]);
  reset_x_watch #(.NAME("evt_data"), .WIDTH(64), .QUALIFIED(1'b1)) watch_evt_data (
    core_clk, check, done, evt_valid, evt_data, unknown[8 * WATCHES + 1]);

  // Credits granted once each link is up
  int credits [8];

  for (genvar port = 0; port < 8; port++) begin : count
    initial
      credits[port] = 0;

    always @(negedge sample_clk[port])
      if (lnk_clk_ready[port] === 1'b1 && rx_credit[port] === 1'b1)
        credits[port]++;
  end

  // Reset sequence
  // Every flop and SRAM word starts unknown. The core reset and every link reset are held for 100 ns with the
  // clocks running and released together. The top has no status pin, so the window opens once every link is up
  // and 24 compatibility-rate cycles have passed since the core reset rose, when the interface specification has
  // the core reset end for a link controller.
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

    while (!(lnk_clk_ready === 8'hff && $realtime >= released + 24 * 1.3333) && $realtime < released + UP_LIMIT)
      @(negedge core_clk);
    up = $realtime;
    check = 1'b1;
    #WINDOW;
    check = 1'b0;
    done = 1'b1;
    #1;

    total = 0;
    for (int index = 0; index < 8 * WATCHES + 2; index++)
      total += unknown[index];
    for (int port = 0; port < 8; port++)
      $display("CHECK p%0d: %0d receive credits granted", port, credits[port]);
    if (lnk_clk_ready !== 8'hff)
      $display("RESULT FAIL not every link was up %0.0f ns after release (lnk_clk_ready %b)", UP_LIMIT,
               lnk_clk_ready);
    else if (total != 0)
      $display("RESULT FAIL %0d unknown samples of control outputs or valid buses from %0.3f to %0.3f ns", total,
               up, up + WINDOW);
    else
      $display("RESULT PASS no control output unknown from %0.3f to %0.3f ns, every link up %0.3f ns after release",
               up, up + WINDOW, up - released);
    $finish;
  end

endmodule
