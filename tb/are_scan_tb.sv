// Testbench of are_top in test mode with scan_en at 0, where scan_clk clocks the core and every link tree
module are_scan_tb;

  localparam int PORTS = 8;
  localparam int DEPTH = 8;
  localparam real SCAN_PERIOD_NS = 10.0;

  logic         core_clk;
  logic         core_rst_n;
  logic         scan_clk;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         evt_valid;
  logic [63:0]  evt_data;

  logic         link_f_clk [PORTS];
  logic         link_c_clk [PORTS];
  logic         link_rate [PORTS];
  logic         link_rst_n;
  logic         link_clk_ready [PORTS];
  logic         rx_credit [PORTS];
  logic         tx_valid [PORTS];
  logic [255:0] tx_data [PORTS];

  are_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .p0_lnk_f_clk     (link_f_clk[0]),
    .p0_lnk_c_clk     (link_c_clk[0]),
    .p0_lnk_rate      (link_rate[0]),
    .p0_lnk_rst_n     (link_rst_n),
    .p0_lnk_clk_ready (link_clk_ready[0]),
    .p0_rx_valid      (1'b0),
    .p0_rx_data       ('0),
    .p0_rx_credit     (rx_credit[0]),
    .p0_tx_valid      (tx_valid[0]),
    .p0_tx_data       (tx_data[0]),
    .p0_tx_credit     (1'b0),
    .p1_lnk_f_clk     (link_f_clk[1]),
    .p1_lnk_c_clk     (link_c_clk[1]),
    .p1_lnk_rate      (link_rate[1]),
    .p1_lnk_rst_n     (link_rst_n),
    .p1_lnk_clk_ready (link_clk_ready[1]),
    .p1_rx_valid      (1'b0),
    .p1_rx_data       ('0),
    .p1_rx_credit     (rx_credit[1]),
    .p1_tx_valid      (tx_valid[1]),
    .p1_tx_data       (tx_data[1]),
    .p1_tx_credit     (1'b0),
    .p2_lnk_f_clk     (link_f_clk[2]),
    .p2_lnk_c_clk     (link_c_clk[2]),
    .p2_lnk_rate      (link_rate[2]),
    .p2_lnk_rst_n     (link_rst_n),
    .p2_lnk_clk_ready (link_clk_ready[2]),
    .p2_rx_valid      (1'b0),
    .p2_rx_data       ('0),
    .p2_rx_credit     (rx_credit[2]),
    .p2_tx_valid      (tx_valid[2]),
    .p2_tx_data       (tx_data[2]),
    .p2_tx_credit     (1'b0),
    .p3_lnk_f_clk     (link_f_clk[3]),
    .p3_lnk_c_clk     (link_c_clk[3]),
    .p3_lnk_rate      (link_rate[3]),
    .p3_lnk_rst_n     (link_rst_n),
    .p3_lnk_clk_ready (link_clk_ready[3]),
    .p3_rx_valid      (1'b0),
    .p3_rx_data       ('0),
    .p3_rx_credit     (rx_credit[3]),
    .p3_tx_valid      (tx_valid[3]),
    .p3_tx_data       (tx_data[3]),
    .p3_tx_credit     (1'b0),
    .p4_lnk_f_clk     (link_f_clk[4]),
    .p4_lnk_c_clk     (link_c_clk[4]),
    .p4_lnk_rate      (link_rate[4]),
    .p4_lnk_rst_n     (link_rst_n),
    .p4_lnk_clk_ready (link_clk_ready[4]),
    .p4_rx_valid      (1'b0),
    .p4_rx_data       ('0),
    .p4_rx_credit     (rx_credit[4]),
    .p4_tx_valid      (tx_valid[4]),
    .p4_tx_data       (tx_data[4]),
    .p4_tx_credit     (1'b0),
    .p5_lnk_f_clk     (link_f_clk[5]),
    .p5_lnk_c_clk     (link_c_clk[5]),
    .p5_lnk_rate      (link_rate[5]),
    .p5_lnk_rst_n     (link_rst_n),
    .p5_lnk_clk_ready (link_clk_ready[5]),
    .p5_rx_valid      (1'b0),
    .p5_rx_data       ('0),
    .p5_rx_credit     (rx_credit[5]),
    .p5_tx_valid      (tx_valid[5]),
    .p5_tx_data       (tx_data[5]),
    .p5_tx_credit     (1'b0),
    .p6_lnk_f_clk     (link_f_clk[6]),
    .p6_lnk_c_clk     (link_c_clk[6]),
    .p6_lnk_rate      (link_rate[6]),
    .p6_lnk_rst_n     (link_rst_n),
    .p6_lnk_clk_ready (link_clk_ready[6]),
    .p6_rx_valid      (1'b0),
    .p6_rx_data       ('0),
    .p6_rx_credit     (rx_credit[6]),
    .p6_tx_valid      (tx_valid[6]),
    .p6_tx_data       (tx_data[6]),
    .p6_tx_credit     (1'b0),
    .p7_lnk_f_clk     (link_f_clk[7]),
    .p7_lnk_c_clk     (link_c_clk[7]),
    .p7_lnk_rate      (link_rate[7]),
    .p7_lnk_rst_n     (link_rst_n),
    .p7_lnk_clk_ready (link_clk_ready[7]),
    .p7_rx_valid      (1'b0),
    .p7_rx_data       ('0),
    .p7_rx_credit     (rx_credit[7]),
    .p7_tx_valid      (tx_valid[7]),
    .p7_tx_data       (tx_data[7]),
    .p7_tx_credit     (1'b0),
    .evt_valid        (evt_valid),
    .evt_data         (evt_data),
    .evt_ready        (1'b1)
  );

  bit failed = 1'b0;

  function automatic void fail(string reason);
    if (failed)
      return;
    failed = 1'b1;
    $display("first failing check at %0.3f ns: %s", $realtime, reason);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Clocks
  // The functional clocks keep running at offsets that never meet a scan_clk edge, so an output launched by one of
  // them shows up off the scan_clk edges.
  real period_ns = 0.9434;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9434;
    core_clk = 1'b0;
    #0.31;
    forever begin
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  real scan_rise_time = -1.0;

  initial begin
    scan_clk = 1'b0;
    #2.0;
    forever begin
      scan_rise_time = $realtime;
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD_NS / 2.0);
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : link_clocks
    initial begin
      link_f_clk[port] = 1'b0;
      #(0.07 + 0.113 * port);
      forever begin
        link_f_clk[port] = 1'b1;
        #0.5;
        link_f_clk[port] = 1'b0;
        #0.5;
      end
    end

    initial begin
      link_c_clk[port] = 1'b0;
      #(0.13 + 0.149 * port);
      forever begin
        link_c_clk[port] = 1'b1;
        #0.6667;
        link_c_clk[port] = 1'b0;
        #0.6666;
      end
    end
  end

  // Link outputs
  // After the resets every link output of every port moves only at a rising edge of scan_clk, and each port raises
  // lnk_clk_ready and grants DEPTH receive credits.
  bit checking = 1'b0;
  int credits [PORTS];
  int ready_rises [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : link_check
    always @(link_clk_ready[port] or rx_credit[port] or tx_valid[port] or tx_data[port]) begin
      if (checking && $realtime != scan_rise_time)
        fail($sformatf("port %0d changed a link output %0.3f ns after a rising edge of scan_clk (lnk_clk_ready %b rx_credit %b tx_valid %b)",
                       port, $realtime - scan_rise_time, link_clk_ready[port], rx_credit[port], tx_valid[port]));
    end

    always @(negedge scan_clk) begin
      if (checking) begin
        if (rx_credit[port] && !link_clk_ready[port])
          fail($sformatf("port %0d granted a receive credit before lnk_clk_ready rose", port));
        if (rx_credit[port])
          credits[port]++;
        if (tx_valid[port])
          fail($sformatf("port %0d sent a flit with nothing to send", port));
      end
    end

    always @(posedge link_clk_ready[port])
      if (checking)
        ready_rises[port]++;
  end

  initial begin
    string name;
    bit    up;
    if (!$value$plusargs("test=%s", name))
      name = "capture";
    if (name != "capture")
      fail($sformatf("unknown run %s", name));
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      link_rate[port] = 1'b0;
      credits[port] = 0;
      ready_rises[port] = 0;
    end

    // Resets held for twenty scan_clk cycles, the link resets released first
    #(20 * SCAN_PERIOD_NS + 3.0);
    checking = 1'b1;
    link_rst_n = 1'b1;
    #(2 * SCAN_PERIOD_NS);
    core_rst_n = 1'b1;

    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge scan_clk);
      up = 1'b1;
      for (int port = 0; port < PORTS; port++)
        if (!link_clk_ready[port] || credits[port] != DEPTH)
          up = 1'b0;
      if (up)
        break;
    end

    // A few more cycles, in which no credit beyond DEPTH may come
    repeat (20)
      @(posedge scan_clk);
    for (int port = 0; port < PORTS; port++) begin
      if (ready_rises[port] != 1 || !link_clk_ready[port])
        fail($sformatf("port %0d raised lnk_clk_ready %0d times and holds it at %b", port, ready_rises[port],
                       link_clk_ready[port]));
      if (credits[port] != DEPTH)
        fail($sformatf("port %0d granted %0d receive credits, expected %0d", port, credits[port], DEPTH));
    end
    if (evt_valid !== 1'b0)
      fail($sformatf("evt_valid is %b with no traffic", evt_valid));
    $display("every port came up on scan_clk with %0d receive credits", DEPTH);
    $display("BENCH PASS");
    $finish;
  end

endmodule
