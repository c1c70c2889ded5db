// Testbench of one port partition alone, between a link controller and the top's side, one run for each +test=NAME
module are_port_tb;

  import are_pkg::*;

  localparam int DEPTH = 8;
  localparam int RESET_HOLD = 16;

  // Link cycles after core_rst_n rises before a packet is taken whole (interface specification, Core reset alone)
  localparam int CORE_RESET_END = 24;

  // Full-rate edges from the release of lnk_rst_n to the first edge that samples lnk_clk_ready high: 2 to
  // synchronize the release, 6 of stop delay, 1 to open the gate, 7 start edges, 2 to bring the start into the link
  // side, 1 for its reset flag, 4 of the rate sequencer's settling wait, the last of which raises lnk_clk_ready, and
  // the sampling edge
  localparam int READY_EDGES = 24;

  logic         core_clk;
  logic         core_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         lnk_f_clk;
  logic         lnk_c_clk;
  logic         lnk_rate;
  logic         lnk_rst_n;
  logic         lnk_clk_ready;
  logic         lnk_rx_valid;
  logic [255:0] lnk_rx_data;
  logic         lnk_rx_credit;
  logic         lnk_tx_valid;
  logic [255:0] lnk_tx_data;
  logic         lnk_tx_credit;
  logic         core_sum_valid;
  logic [255:0] core_sum_data;
  logic         core_sum_ready;
  logic         core_opd_valid;
  logic [255:0] core_opd_data;
  logic         core_opd_ready;
  logic         core_tx_valid;
  logic [255:0] core_tx_data;
  logic         core_tx_hdr;
  logic         core_tx_ready;
  logic         core_hdr_valid;
  logic         core_hdr_error;
  logic [3:0]   core_hdr_type;
  logic [15:0]  core_hdr_chunk;
  logic         core_cfg_valid;
  logic [15:0]  core_cfg_addr;
  logic [63:0]  core_cfg_data;
  logic         core_cfg_ready;
  logic         core_ctl_valid;
  logic [3:0]   core_ctl_type;
  logic [15:0]  core_ctl_chunk;
  logic [8:0]   core_ctl_count;
  logic         core_ctl_add;
  logic         core_ctl_ready;
  logic         core_ctl_discard;
  logic         core_stat_up;

`ifdef PORT_SOUTH
  are_port_s dut (
`else
  are_port_w dut (
`endif
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .lnk_f_clk        (lnk_f_clk),
    .lnk_c_clk        (lnk_c_clk),
    .lnk_rate         (lnk_rate),
    .lnk_rst_n        (lnk_rst_n),
    .lnk_clk_ready    (lnk_clk_ready),
    .lnk_rx_valid     (lnk_rx_valid),
    .lnk_rx_data      (lnk_rx_data),
    .lnk_rx_credit    (lnk_rx_credit),
    .lnk_tx_valid     (lnk_tx_valid),
    .lnk_tx_data      (lnk_tx_data),
    .lnk_tx_credit    (lnk_tx_credit),
    .core_sum_valid   (core_sum_valid),
    .core_sum_data    (core_sum_data),
    .core_sum_ready   (core_sum_ready),
    .core_opd_valid   (core_opd_valid),
    .core_opd_data    (core_opd_data),
    .core_opd_ready   (core_opd_ready),
    .core_tx_valid    (core_tx_valid),
    .core_tx_data     (core_tx_data),
    .core_tx_hdr      (core_tx_hdr),
    .core_tx_ready    (core_tx_ready),
    .core_hdr_valid   (core_hdr_valid),
    .core_hdr_error   (core_hdr_error),
    .core_hdr_type    (core_hdr_type),
    .core_hdr_chunk   (core_hdr_chunk),
    .core_cfg_valid   (core_cfg_valid),
    .core_cfg_addr    (core_cfg_addr),
    .core_cfg_data    (core_cfg_data),
    .core_cfg_ready   (core_cfg_ready),
    .core_ctl_valid   (core_ctl_valid),
    .core_ctl_type    (core_ctl_type),
    .core_ctl_chunk   (core_ctl_chunk),
    .core_ctl_count   (core_ctl_count),
    .core_ctl_add     (core_ctl_add),
    .core_ctl_ready   (core_ctl_ready),
    .core_ctl_discard (core_ctl_discard),
    .core_stat_up     (core_stat_up)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // Checks
  string name;
  bit    setup_done = 1'b0;
  bit    failed = 1'b0;

  function automatic void fail(string reason);
    if (failed)
      return;
    failed = 1'b1;
    $display("first failing check at %0.3f ns: %s", $realtime, reason);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic logic [255:0] header(logic [3:0] kind, logic [15:0] chunk, int count);
    logic [255:0] flit;
    flit = '0;
    flit[3:0] = kind;
    flit[31:16] = chunk;
    flit[40:32] = 9'(count);
    return flit;
  endfunction

  function automatic logic [255:0] spread(int unsigned seed);
    logic [255:0] value;
    for (int part = 0; part < 8; part++)
      value[32 * part +: 32] = (seed + 32'(part)) * 32'h9E37_79B9 ^ 32'h5A5A_0F0F;
    return value;
  endfunction

  // Clocks
  // A clock whose run flag is cleared stops low after its current cycle, and starts with a rising edge when the
  // flag is set again.
  real    period_ns = 0.9434;
  longint core_cycles = 0;
  bit     core_clock_on = 1'b1;
  bit     f_clock_on = 1'b1;
  bit     c_clock_on = 1'b1;
  real    core_edge_time = -1.0;
  real    f_edge_time = -1.0;
  longint f_edges = 0;
  real    c_edge_time = -1.0;

  initial begin
    core_clk = 1'b0;
    wait (setup_done);
    #0.3;
    forever begin
      wait (core_clock_on);
      core_edge_time = $realtime;
      core_cycles++;
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    lnk_f_clk = 1'b0;
    wait (setup_done);
    #0.05;
    forever begin
      wait (f_clock_on);
      f_edge_time = $realtime;
      f_edges++;
      lnk_f_clk = 1'b1;
      #0.5;
      lnk_f_clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    lnk_c_clk = 1'b0;
    wait (setup_done);
    #0.11;
    forever begin
      wait (c_clock_on);
      c_edge_time = $realtime;
      lnk_c_clk = 1'b1;
      #0.6667;
      lnk_c_clk = 1'b0;
      #0.6666;
    end
  end

  // Link controller on the full-rate clock
  bit           link_hold = 1'b1;
  bit           link_up = 1'b0;
  int           link_resets = 0;
  int           reset_edges = 0;
  int           ready_low_edges = 0;
  int           release_edges = 0;
  int           rx_credits = 0;
  int           tx_credits = 0;
  int           tx_grants = 0;
  longint       link_edges = 0;
  int           core_low_edges = 0;
  logic [255:0] rx_queue [$];
  logic [255:0] tx_expected [$];
  bit           controller_on = 1'b1;
  bit           grant_on_up = 1'b1;
  longint       grant_edge = -1;
  int           grant_count = 0;

  // Transmit framing as the far side reads it
  int           tx_left = 0;
  int           tx_due = 0;
  bit           tx_filling = 1'b0;
  bit           tx_cut_allowed = 1'b0;
  bit           tx_released = 1'b0;
  int           tx_headers = 0;
  int           tx_words = 0;
  int           tx_zeros = 0;

  // A header must be the next one that the top sent. A packet that a core reset cuts may end in zero data flits,
  // and once the reset is over no data flit from before it may follow.
  function automatic void check_transmit(logic [255:0] data);
    int count;
    if (tx_left == 0) begin
      count = int'(data[40:32]);
      if (tx_expected.size() == 0) begin
        fail($sformatf("transmit flit %h that the top did not send", data[63:0]));
      end else if (data != tx_expected[0]) begin
        fail($sformatf("transmit flit %h, expected the header %h", data, tx_expected[0]));
      end else begin
        void'(tx_expected.pop_front());
        tx_left = count >= 1 && count <= 256 ? count : 0;
        tx_due = tx_left;
        tx_filling = 1'b0;
        tx_headers++;
      end
      return;
    end

    tx_left--;
    if (!tx_filling && tx_due > 0 && data == tx_expected[0]) begin
      if (tx_released)
        fail($sformatf("data flit %h from before the core reset sent after core_rst_n rose", data[63:0]));
      void'(tx_expected.pop_front());
      tx_due--;
      tx_words++;
    end else if (tx_cut_allowed && data == '0) begin
      tx_filling = 1'b1;
      tx_zeros++;
    end else begin
      fail($sformatf("transmit flit %h, expected %h", data, tx_filling ? 256'h0 : tx_expected[0]));
    end
    if (tx_left == 0) begin
      repeat (tx_due)
        void'(tx_expected.pop_front());
      tx_due = 0;
    end
  endfunction

  task automatic link_step(logic ready, logic credit, logic valid, logic [255:0] data);
    logic         drive_reset_n;
    logic         drive_valid;
    logic [255:0] drive_data;
    logic         drive_credit;

    link_edges++;
    drive_reset_n = lnk_rst_n;
    drive_valid = 1'b0;
    drive_data = spread(32'(link_edges) ^ 32'hC0DE_0000);
    drive_credit = 1'b0;
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;

    if (link_hold && lnk_rst_n) begin
      drive_reset_n = 1'b0;
      link_up = 1'b0;
      reset_edges = 0;
      ready_low_edges = 0;
      rx_credits = 0;
      tx_credits = 0;
      note("link reset asserted");
    end else if (!lnk_rst_n) begin
      // The port's outputs are low eight edges into the reset, and the reset ends once lnk_clk_ready has been low
      // long enough for the clock to stop
      reset_edges++;
      if (reset_edges > 8 && (ready || credit || valid))
        fail($sformatf("lnk_clk_ready %b rx_credit %b tx_valid %b eight link edges into the link reset", ready, credit,
                       valid));
      ready_low_edges = ready ? 0 : ready_low_edges + 1;
      if (!link_hold && ready_low_edges > RESET_HOLD) begin
        drive_reset_n = 1'b1;
        release_edges = 0;
        link_resets++;
      end
    end else if (!link_up) begin
      release_edges++;
      if (ready) begin
        link_up = 1'b1;
        tx_grants = grant_on_up ? DEPTH : 0;
        note($sformatf("lnk_clk_ready sampled high %0d full-rate edges after the release", release_edges));
        if (release_edges < READY_EDGES)
          fail($sformatf("lnk_clk_ready rose %0d full-rate edges after lnk_rst_n, before the port's start sequence of %0d edges had run",
                         release_edges, READY_EDGES));
      end else begin
        if (credit || valid)
          fail("rx_credit or tx_valid before lnk_clk_ready rose");
        if (release_edges > 200)
          fail("lnk_clk_ready did not rise within 200 link cycles of the release");
      end
    end else begin
      if (!ready)
        fail("lnk_clk_ready fell with no rate change or link reset");
      if (credit) begin
        rx_credits++;
        if (rx_credits > DEPTH)
          fail($sformatf("receive credit beyond DEPTH (%0d)", DEPTH));
        if (core_low_edges > 8)
          fail("receive credit granted while the core was in reset");
      end
      if (valid) begin
        if (tx_credits <= 0)
          fail("transmit flit without a transmit credit");
        tx_credits--;
        check_transmit(data);
      end
      if (rx_credits > 0 && rx_queue.size() > 0) begin
        drive_valid = 1'b1;
        drive_data = rx_queue.pop_front();
        rx_credits--;
      end
      if (link_edges == grant_edge)
        tx_grants += grant_count;
      if (tx_grants > 0) begin
        drive_credit = 1'b1;
        tx_grants--;
        tx_credits++;
      end
    end

    #0.1;
    lnk_rst_n = drive_reset_n;
    lnk_rx_valid = drive_valid;
    lnk_rx_data = drive_data;
    lnk_tx_credit = drive_credit;
  endtask

  initial begin
    logic [258:0] sampled;
    lnk_rst_n = 1'b0;
    lnk_rate = 1'b0;
    test_mode = 1'b0;
    lnk_rx_valid = 1'b0;
    lnk_rx_data = '0;
    lnk_tx_credit = 1'b0;
    wait (setup_done);
    forever begin
      @(negedge lnk_f_clk);
      sampled = {lnk_clk_ready, lnk_rx_credit, lnk_tx_valid, lnk_tx_data};
      @(posedge lnk_f_clk);
      if (controller_on)
        link_step(sampled[258], sampled[257], sampled[256], sampled[255:0]);
    end
  end

  // Top side
  // Between transfers every bus carries other values than its last word, so that logic reading a bus out of turn fails.
  bit           watch = 1'b0;
  bit           status_clear = 1'b0;
  bit           discard_level = 1'b0;
  logic [29:0]  descriptors [$];
  logic [255:0] operands [$];
  logic [256:0] transmit [$];
  logic [255:0] sums_expected [$];
  logic [79:0]  writes_expected [$];
  logic [20:0]  reports_expected [$];
  int           reports_seen = 0;

  task automatic core_observe();
    logic [20:0] report;
    if (!watch)
      return;

    // Header status
    // A reset of the core side clears the header status, which then holds 0 until the next header.
    report = {core_hdr_error, core_hdr_type, core_hdr_chunk};
    if (!core_stat_up)
      status_clear = 1'b1;
    if (core_hdr_valid) begin
      status_clear = 1'b0;
      reports_seen++;
      if (!core_stat_up)
        fail("core_hdr_valid with the core side in reset");
      else if (reports_expected.size() == 0)
        fail($sformatf("header status error %b type %0d chunk %04h that no header asked for", core_hdr_error,
                       core_hdr_type, core_hdr_chunk));
      else if (report != reports_expected[0])
        fail($sformatf("header status error %b type %0d chunk %04h, expected error %b type %0d chunk %04h",
                       core_hdr_error, core_hdr_type, core_hdr_chunk, reports_expected[0][20],
                       reports_expected[0][19:16], reports_expected[0][15:0]));
      else
        void'(reports_expected.pop_front());
    end else if (status_clear && report != '0) begin
      fail($sformatf("header status error %b type %0d chunk %04h after a reset of the core side, before any header",
                     core_hdr_error, core_hdr_type, core_hdr_chunk));
    end

    // Transfers at the next edge
    if (core_sum_valid && core_sum_ready) begin
      if (sums_expected.size() == 0)
        fail($sformatf("sum word %h that no packet asked for", core_sum_data[63:0]));
      else if (core_sum_data != sums_expected[0])
        fail($sformatf("sum word %h, expected %h", core_sum_data, sums_expected[0]));
      else
        void'(sums_expected.pop_front());
    end
    if (core_cfg_valid && core_cfg_ready) begin
      if (writes_expected.size() == 0)
        fail($sformatf("configuration write %04h %h that no packet asked for", core_cfg_addr, core_cfg_data));
      else if ({core_cfg_addr, core_cfg_data} != writes_expected[0])
        fail($sformatf("configuration write %04h %h, expected %04h %h", core_cfg_addr, core_cfg_data,
                       writes_expected[0][79:64], writes_expected[0][63:0]));
      else
        void'(writes_expected.pop_front());
    end
    if (core_ctl_valid && core_ctl_ready)
      void'(descriptors.pop_front());
    if (core_opd_valid && core_opd_ready)
      void'(operands.pop_front());
    if (core_tx_valid && core_tx_ready)
      void'(transmit.pop_front());
  endtask

  task automatic core_drive();
    logic [255:0] other;
    other = spread(32'(core_cycles));
    core_ctl_discard = discard_level;
    core_sum_ready = 1'b1;
    core_cfg_ready = 1'b1;

    core_ctl_valid = descriptors.size() > 0;
    {core_ctl_type, core_ctl_chunk, core_ctl_count, core_ctl_add} = core_ctl_valid ? descriptors[0] : other[29:0];
    core_opd_valid = operands.size() > 0;
    core_opd_data = core_opd_valid ? operands[0] : ~other;
    core_tx_valid = transmit.size() > 0;
    {core_tx_hdr, core_tx_data} = core_tx_valid ? transmit[0] : {other[7], other ^ 256'hFF};
  endtask

  initial begin
    core_ctl_discard = 1'b0;
    core_sum_ready = 1'b0;
    core_cfg_ready = 1'b0;
    core_ctl_valid = 1'b0;
    {core_ctl_type, core_ctl_chunk, core_ctl_count, core_ctl_add} = '0;
    core_opd_valid = 1'b0;
    core_opd_data = '0;
    core_tx_valid = 1'b0;
    core_tx_hdr = 1'b0;
    core_tx_data = '0;
    wait (setup_done);
    forever begin
      @(negedge core_clk);
      core_observe();
      @(posedge core_clk);
      #0.1;
      core_drive();
    end
  end

  // Watchdog
  initial begin
    wait (setup_done);
    #20000;
    fail("watchdog: the run took more than 20 us");
  end

  // Sequencing
  task automatic wait_up(string what);
    int step;
    for (step = 0; step < 3000; step++) begin
      if (link_up && core_stat_up && rx_credits == DEPTH)
        break;
      #1;
    end
    if (step == 3000)
      fail($sformatf("port did not come up with DEPTH receive credits after %s", what));
  endtask

  task automatic wait_drained(string what);
    int step;
    for (step = 0; step < 3000; step++) begin
      if (rx_queue.size() == 0 && reports_expected.size() == 0 && sums_expected.size() == 0
          && writes_expected.size() == 0 && tx_expected.size() == 0 && descriptors.size() == 0
          && operands.size() == 0 && transmit.size() == 0)
        break;
      #1;
    end
    if (step == 3000)
      fail($sformatf("%s: %0d flits unsent, %0d header reports, %0d sums, %0d writes and %0d transmit flits outstanding, %0d descriptors, %0d operands and %0d transmit words not taken",
                     what, rx_queue.size(), reports_expected.size(), sums_expected.size(), writes_expected.size(),
                     tx_expected.size(), descriptors.size(), operands.size(), transmit.size()));
    #20;
    note($sformatf("%s done", what));
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    #40;
    watch = 1'b1;
    link_hold = 1'b0;
    #30;
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    wait_up("power-on");
  endtask

  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    repeat (cycles)
      @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    note($sformatf("core_rst_n low for %0d core cycles", cycles));
    repeat (CORE_RESET_END)
      @(posedge lnk_f_clk);
    wait_up("a core reset");
  endtask

  task automatic link_reset();
    int resets;
    resets = link_resets;
    link_hold = 1'b1;
    #40;
    link_hold = 1'b0;
    while (link_resets == resets)
      #1;
    note("link reset released");
    wait_up("a link reset");
  endtask

  // A packet from the link, with the header status and sum words that it gives
  function automatic void expect_report(bit error, logic [3:0] kind, logic [15:0] chunk);
    reports_expected.push_back({error, kind, chunk});
  endfunction

  function automatic void send_packet(logic [3:0] kind, logic [15:0] chunk, logic [255:0] words [$]);
    rx_queue.push_back(header(kind, chunk, words.size()));
    foreach (words[index])
      rx_queue.push_back(words[index]);
  endfunction

  // A header dropped with no report still counts as the next header after a reset, so the status may change from then on
  function automatic void silent_packet(logic [3:0] kind, logic [15:0] chunk, logic [255:0] words [$]);
    send_packet(kind, chunk, words);
    status_clear = 1'b0;
  endfunction

  function automatic void accepted_packet(logic [3:0] kind, logic [15:0] chunk, logic [255:0] words [$]);
    descriptors.push_back({kind, chunk, 9'(words.size()), 1'b0});
    send_packet(kind, chunk, words);
    expect_report(1'b0, kind, chunk);
    foreach (words[index])
      sums_expected.push_back(words[index]);
  endfunction

  function automatic void added_packet(logic [3:0] kind, logic [15:0] chunk, logic [255:0] words [$],
                                       logic [255:0] addends [$], logic [255:0] sums [$]);
    descriptors.push_back({kind, chunk, 9'(words.size()), 1'b1});
    send_packet(kind, chunk, words);
    expect_report(1'b0, kind, chunk);
    foreach (words[index]) begin
      operands.push_back(addends[index]);
      sums_expected.push_back(sums[index]);
    end
  endfunction

  function automatic void config_packet(logic [15:0] chunk, int writes, int seed);
    logic [255:0] words [$];
    logic [255:0] flit;
    for (int write = 0; write < writes; write++) begin
      flit = spread(32'(seed + write));
      words.push_back(flit);
      writes_expected.push_back({flit[15:0], flit[127:64]});
    end
    send_packet(TYPE_CONFIG, chunk, words);
    expect_report(1'b0, TYPE_CONFIG, chunk);
  endfunction

  function automatic void plain_words(output logic [255:0] words [$], input int count, input int seed);
    words.delete();
    for (int word = 0; word < count; word++)
      words.push_back(spread(32'(seed + 16 * word)));
  endfunction

  // Runs
  task automatic run_headers();
    logic [255:0] words [$];

    // With no descriptor held, malformed headers are dropped alone and the CONFIG packet behind them gets through
    rx_queue.push_back(header(TYPE_DATA, 16'h0BAD, 300));
    expect_report(1'b1, TYPE_DATA, 16'h0BAD);
    rx_queue.push_back(header(TYPE_REDUCE, 16'h0BAE, 0));
    expect_report(1'b1, TYPE_REDUCE, 16'h0BAE);
    config_packet(16'h0C01, 3, 100);
    wait_drained("malformed headers with no descriptor held");

    // Three descriptors offered back to back, the third while the port holds two
    plain_words(words, 3, 200);
    accepted_packet(TYPE_DATA, 16'h0101, words);
    plain_words(words, 2, 300);
    accepted_packet(TYPE_REDUCE, 16'h0202, words);
    plain_words(words, 4, 400);
    accepted_packet(TYPE_GATHER, 16'h0303, words);
    wait_drained("three packets on descriptors queued back to back");

    // A RESULT packet out to the link, then a core reset while the header status holds the GATHER header
    transmit.push_back({1'b1, header(TYPE_RESULT, 16'h0404, 2)});
    tx_expected.push_back(header(TYPE_RESULT, 16'h0404, 2));
    for (int word = 0; word < 2; word++) begin
      transmit.push_back({1'b0, spread(32'(500 + word))});
      tx_expected.push_back(spread(32'(500 + word)));
    end
    wait_drained("transmit packet");

    core_reset(4);
    config_packet(16'h0C02, 1, 600);
    wait_drained("CONFIG packet after the core reset");

    // While the top discards, a DATA packet is dropped with no report and a CONFIG packet is still unpacked
    discard_level = 1'b1;
    #10;
    plain_words(words, 2, 700);
    send_packet(TYPE_DATA, 16'h0505, words);
    config_packet(16'h0C03, 1, 800);
    wait_drained("DATA packet discarded with no report");
    discard_level = 1'b0;
  endtask

  // Sums that cancel down to the guard bit: operands one exponent apart, the fifth pair with a subnormal result
  localparam int CASES = 6;
  localparam logic [15:0] LEFT [CASES] = '{16'h3F80, 16'hBF7F, 16'hBF80, 16'h4000, 16'h0100, 16'h7F00};
  localparam logic [15:0] RIGHT [CASES] = '{16'hBF7F, 16'h3F80, 16'h3F7F, 16'hBFFF, 16'h80FF, 16'hFEFF};
  localparam logic [15:0] SUM [CASES] = '{16'h3B80, 16'h3B80, 16'hBB80, 16'h3C00, 16'h0001, 16'h7B00};

  task automatic run_lanes();
    logic [255:0] words [$];
    logic [255:0] addends [$];
    logic [255:0] sums [$];
    logic [255:0] word;
    logic [255:0] addend;
    logic [255:0] sum;
    for (int index = 0; index < 2 * CASES; index++) begin
      for (int lane = 0; lane < 16; lane++) begin
        word[16 * lane +: 16] = LEFT[(lane + index) % CASES];
        addend[16 * lane +: 16] = RIGHT[(lane + index) % CASES];
        sum[16 * lane +: 16] = SUM[(lane + index) % CASES];
      end
      words.push_back(word);
      addends.push_back(addend);
      sums.push_back(sum);
    end
    added_packet(TYPE_DATA, 16'h0A0A, words, addends, sums);
    wait_drained("sums with cancellation in every lane");
  endtask

  task automatic run_link_reset();
    logic [255:0] words [$];
    plain_words(words, 2, 900);
    accepted_packet(TYPE_DATA, 16'h0606, words);
    wait_drained("DATA packet before the link reset");
    link_reset();
    plain_words(words, 3, 1000);
    accepted_packet(TYPE_DATA, 16'h0707, words);
    config_packet(16'h0C04, 2, 1100);
    wait_drained("packets after the link reset");
  endtask

  // Data flits shaped as malformed headers, so that a flit read as a header gives a report that no packet asked for
  function automatic void header_like_words(output logic [255:0] words [$], input int count, input logic [15:0] chunk);
    words.delete();
    for (int word = 0; word < count; word++)
      words.push_back(header(TYPE_DATA, chunk + 16'(word), 0));
  endfunction

  task automatic wait_credits(string what);
    int step;
    for (step = 0; step < 200 && rx_credits != DEPTH; step++)
      #1;
    if (rx_credits != DEPTH)
      fail($sformatf("%s: the controller holds %0d receive credits, expected %0d", what, rx_credits, DEPTH));
  endtask

  task automatic run_discard();
    logic [255:0] words [$];
    logic [255:0] addends [$];
    logic [255:0] sums [$];
    logic [255:0] word;
    logic [255:0] addend;
    logic [255:0] sum;
    int           sent;

    discard_level = 1'b1;
    #10;

    // A matching descriptor and operand words are offered as well, and the port takes and drops them
    descriptors.push_back({TYPE_DATA, 16'h0D01, 9'd2, 1'b1});
    for (int index = 0; index < 3; index++)
      operands.push_back(spread(32'(1200 + index)));

    // DATA, REDUCE and GATHER packets are dropped with no report
    header_like_words(words, 2, 16'h0E00);
    silent_packet(TYPE_DATA, 16'h0D01, words);
    header_like_words(words, 3, 16'h0E10);
    silent_packet(TYPE_REDUCE, 16'h0D02, words);
    header_like_words(words, 1, 16'h0E20);
    silent_packet(TYPE_GATHER, 16'h0D03, words);

    // Malformed headers go alone, RESULT and unknown types with their data flits, and each gives an error report
    rx_queue.push_back(header(TYPE_DATA, 16'h0D04, 0));
    expect_report(1'b1, TYPE_DATA, 16'h0D04);
    rx_queue.push_back(header(TYPE_GATHER, 16'h0D05, 300));
    expect_report(1'b1, TYPE_GATHER, 16'h0D05);
    header_like_words(words, 3, 16'h0E30);
    send_packet(TYPE_RESULT, 16'h0D06, words);
    expect_report(1'b1, TYPE_RESULT, 16'h0D06);
    header_like_words(words, 2, 16'h0E40);
    send_packet(4'd9, 16'h0D07, words);
    expect_report(1'b1, 4'd9, 16'h0D07);
    header_like_words(words, 1, 16'h0E50);
    send_packet(4'd0, 16'h0D08, words);
    expect_report(1'b1, 4'd0, 16'h0D08);
    header_like_words(words, 2, 16'h0E60);
    send_packet(4'd15, 16'h0D09, words);
    expect_report(1'b1, 4'd15, 16'h0D09);

    // A CONFIG packet is still unpacked, and a DATA packet behind it dropped
    config_packet(16'h0C05, 2, 1300);
    header_like_words(words, 4, 16'h0E70);
    silent_packet(TYPE_DATA, 16'h0D0A, words);
    sent = rx_queue.size();
    wait_drained("headers of every kind while the top discards");
    wait_credits("after the discarded packets");
    note($sformatf("%0d flits sent while the top discards, %0d receive credits back with the controller", sent,
                   rx_credits));

    // Once the discard ends, no descriptor or operand from before is left: a kept descriptor fails the REDUCE header
    // below, and a kept operand word the first sum
    discard_level = 1'b0;
    #10;
    words.delete();
    for (int index = 0; index < CASES; index++) begin
      for (int lane = 0; lane < 16; lane++) begin
        word[16 * lane +: 16] = LEFT[(lane + index) % CASES];
        addend[16 * lane +: 16] = RIGHT[(lane + index) % CASES];
        sum[16 * lane +: 16] = SUM[(lane + index) % CASES];
      end
      words.push_back(word);
      addends.push_back(addend);
      sums.push_back(sum);
    end
    added_packet(TYPE_REDUCE, 16'h0D11, words, addends, sums);
    rx_queue.push_back(header(TYPE_DATA, 16'h0D12, 0));
    expect_report(1'b1, TYPE_DATA, 16'h0D12);
    header_like_words(words, 2, 16'h0E80);
    send_packet(TYPE_RESULT, 16'h0D13, words);
    expect_report(1'b1, TYPE_RESULT, 16'h0D13);
    plain_words(words, 3, 1500);
    accepted_packet(TYPE_GATHER, 16'h0D14, words);
    config_packet(16'h0C06, 1, 1600);
    wait_drained("packets after the discard ends");
    wait_credits("after the discard ends");
  endtask

  // Core reset across a transmit packet
  // A RESULT packet waits in the transmit FIFO with no credit. The controller then grants a credit for each of its
  // flits, and core_rst_n falls at a set offset from that grant, in steps of a quarter link cycle. The fall is
  // placed on a core edge, so each offset comes from the core edge and link edge whose distance is closest to it.
  int sweep_dropped = 0;
  int sweep_cut = 0;
  int sweep_whole = 0;

  task automatic wait_transmitted(string what);
    int step;
    for (step = 0; step < 400 && (tx_expected.size() != 0 || transmit.size() != 0 || tx_left != 0); step++)
      #1;
    if (step == 400)
      fail($sformatf("%s: %0d flits not sent, %0d words not taken, %0d data flits due", what, tx_expected.size(),
                     transmit.size(), tx_left));
  endtask

  task automatic core_reset_at(int words, real offset, int seed);
    logic [15:0] chunk;
    longint      fall_edge;
    real         fall_time;
    real         grant_time;
    real         error;
    real         best;
    real         link_time;
    longint      link_edge;
    int          headers;
    int          sent;
    int          zeros;
    int          owed;
    int          extra;
    string       outcome;

    chunk = 16'(16'h5000 + seed);
    headers = tx_headers;
    transmit.push_back({1'b1, header(TYPE_RESULT, chunk, words)});
    tx_expected.push_back(header(TYPE_RESULT, chunk, words));
    for (int word = 0; word < words; word++) begin
      transmit.push_back({1'b0, spread(32'(4000 + 16 * seed + word))});
      tx_expected.push_back(spread(32'(4000 + 16 * seed + word)));
    end
    for (int step = 0; step < 100 && transmit.size() != 0; step++)
      #1;
    #10;
    if (transmit.size() != 0 || tx_headers != headers || tx_credits != 0)
      fail("testbench timing: the packet did not wait in the transmit FIFO");

    // Core edge and link edge for this offset
    @(negedge lnk_f_clk);
    best = 10.0;
    fall_edge = -1;
    link_edge = -1;
    for (longint edge_number = core_cycles + 20; edge_number < core_cycles + 60; edge_number++) begin
      fall_time = core_edge_time + real'(edge_number - core_cycles) * period_ns;
      link_time = f_edge_time + $floor(fall_time - offset - f_edge_time + 0.5);
      error = fall_time - link_time - offset;
      if (error < 0.0)
        error = -error;
      if (link_time > $realtime + 2.0 && error < best) begin
        best = error;
        fall_edge = edge_number;
        link_edge = link_edges + longint'(link_time - f_edge_time);
      end
    end
    if (fall_edge < 0)
      fail($sformatf("testbench timing: no core edge %0.3f ns from a link edge", offset));
    fall_time = core_edge_time + real'(fall_edge - core_cycles) * period_ns + 0.1;
    grant_time = f_edge_time + real'(link_edge - link_edges) + 0.1;
    grant_count = words + 1;
    grant_edge = link_edge;
    tx_cut_allowed = 1'b1;
    headers = tx_headers;
    sent = tx_words;
    zeros = tx_zeros;

    #(fall_time - $realtime);
    core_rst_n = 1'b0;
    repeat (12)
      @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    tx_released = 1'b1;
    repeat (CORE_RESET_END)
      @(posedge lnk_f_clk);
    wait_up("a core reset across a transmit packet");
    for (int step = 0; step < 100 && tx_left != 0; step++)
      #1;
    if (tx_left != 0)
      fail($sformatf("packet of chunk %04h cut by the core reset was not completed: %0d data flits due", chunk,
                     tx_left));

    // What left the port
    headers = tx_headers - headers;
    sent = tx_words - sent;
    zeros = tx_zeros - zeros;
    if (headers == 0) begin
      tx_expected.delete();
      sweep_dropped++;
      outcome = "dropped whole";
    end else if (zeros > 0) begin
      sweep_cut++;
      outcome = $sformatf("header and %0d data flits, then %0d zero flits", sent, zeros);
    end else begin
      sweep_whole++;
      outcome = "whole";
    end
    tx_cut_allowed = 1'b0;
    tx_released = 1'b0;
    note($sformatf("%0d-word packet, core_rst_n fell %0.3f ns after the grant: %s", words, fall_time - grant_time,
                   outcome));

    // More credits and nothing to send, then a packet that must start with its header
    owed = tx_credits;
    extra = 3;
    tx_grants += extra;
    repeat (40)
      @(posedge lnk_f_clk);
    transmit.push_back({1'b1, header(TYPE_RESULT, chunk ^ 16'h0800, owed + extra - 1)});
    tx_expected.push_back(header(TYPE_RESULT, chunk ^ 16'h0800, owed + extra - 1));
    for (int word = 0; word < owed + extra - 1; word++) begin
      transmit.push_back({1'b0, spread(32'(9000 + 16 * seed + word))});
      tx_expected.push_back(spread(32'(9000 + 16 * seed + word)));
    end
    wait_transmitted($sformatf("packet after the core reset at offset %0.3f ns", fall_time - grant_time));
    #5;
    if (tx_credits != 0)
      fail($sformatf("the port holds %0d transmit credits after the packet that used them", tx_credits));
  endtask

  task automatic run_core_reset_sweep();
    int seed;
    seed = 0;
    for (int step = 0; step <= 40; step++) begin
      core_reset_at(6, -4.0 + 0.25 * step, seed);
      seed++;
    end
    for (int step = 0; step <= 20; step++) begin
      core_reset_at(1, -4.0 + 0.25 * step, seed);
      seed++;
    end
    note($sformatf("%0d falls: %0d packets dropped whole, %0d cut and completed with zero flits, %0d sent whole",
                   seed, sweep_dropped, sweep_cut, sweep_whole));
    if (sweep_dropped == 0 || sweep_cut == 0 || sweep_whole == 0)
      fail("testbench timing: the sweep does not reach from a packet dropped whole to one sent whole");
    config_packet(16'h0C07, 1, 1700);
    wait_drained("CONFIG packet after the sweep");
  endtask

  // Power-up at lnk_rate 0 with the mux's enables low, its start flag and the link side's select high, and
  // lnk_clk_ready high, reached at the pins. The port first runs at compatibility rate. Test mode then parks the
  // link side on the stopped core clock and lnk_f_clk stops, so the full-rate side keeps its start flag. A short
  // link reset on lnk_c_clk alone closes the compatibility gate in the stop delay after the release, where lnk_c_clk
  // stops too. Every synchronizer holds what it last sampled.
  bit     power_watch = 1'b0;
  longint power_start = 0;

  always @(lnk_clk_ready or lnk_rx_credit or lnk_tx_valid) begin
    if (power_watch && $realtime != f_edge_time)
      fail($sformatf("lnk_clk_ready %b rx_credit %b tx_valid %b changed off the edges of lnk_f_clk, %0d of its edges after power-up",
                     lnk_clk_ready, lnk_rx_credit, lnk_tx_valid, f_edges - power_start));
  end

  task automatic run_power_up();
    logic [2:0] sampled;
    int         step;
    controller_on = 1'b0;
    lnk_rate = 1'b1;
    #40;
    lnk_rst_n = 1'b1;
    for (step = 0; step < 400 && !lnk_clk_ready; step++)
      #1;
    if (!lnk_clk_ready)
      fail("lnk_clk_ready did not rise at compatibility rate");
    #20;
    note("port running at compatibility rate");

    // Link side parked
    core_clock_on = 1'b0;
    #2;
    @(negedge lnk_c_clk);
    #0.1;
    test_mode = 1'b1;
    lnk_rate = 1'b0;
    repeat (4)
      @(posedge lnk_c_clk);
    f_clock_on = 1'b0;
    #2;

    // Compatibility gate closed
    @(negedge lnk_c_clk);
    lnk_rst_n = 1'b0;
    repeat (10)
      @(posedge lnk_c_clk);
    @(negedge lnk_c_clk);
    lnk_rst_n = 1'b1;
    repeat (4)
      @(posedge lnk_c_clk);
    c_clock_on = 1'b0;
    #3;
    if (lnk_clk_ready !== 1'b1)
      fail("testbench timing: lnk_clk_ready is not high in the start state");

    // Power-up with every reset low and both link clocks running
    lnk_rst_n = 1'b0;
    test_mode = 1'b0;
    #1;
    note("power-up at lnk_rate 0 with lnk_clk_ready high");
    power_watch = 1'b1;
    power_start = f_edges;
    sampled = {lnk_clk_ready, lnk_rx_credit, lnk_tx_valid};
    core_clock_on = 1'b1;
    fork
      begin
        #0.05;
        f_clock_on = 1'b1;
        #0.06;
        c_clock_on = 1'b1;
      end
    join_none

    // Outputs sampled half a cycle before each edge, from the start state before the first
    for (int edge_number = 1; edge_number <= 40; edge_number++) begin
      if (edge_number > 1) begin
        @(negedge lnk_f_clk);
        sampled = {lnk_clk_ready, lnk_rx_credit, lnk_tx_valid};
      end
      @(posedge lnk_f_clk);
      if (edge_number > 8 && sampled != '0)
        fail($sformatf("lnk_clk_ready %b rx_credit %b tx_valid %b sampled on lnk_f_clk edge %0d after power-up",
                       sampled[2], sampled[1], sampled[0], edge_number));
    end
    power_watch = 1'b0;
    note("link outputs low within eight lnk_f_clk edges and changed only on its edges");

    // The port comes up as from any reset
    controller_on = 1'b1;
    power_on();
    config_packet(16'h0C08, 2, 1800);
    wait_drained("CONFIG packet after the power-up");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", name))
      name = "headers";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9434;
    core_rst_n = 1'b0;
    setup_done = 1'b1;
    note($sformatf("run %s, core clock period %0.4f ns", name, period_ns));

    if (name == "core_reset_sweep")
      grant_on_up = 1'b0;
    if (name != "power_up")
      power_on();
    case (name)
      "headers": run_headers();
      "lanes": run_lanes();
      "link_reset": run_link_reset();
      "discard": run_discard();
      "core_reset_sweep": run_core_reset_sweep();
      "power_up": run_power_up();
      default: fail($sformatf("unknown run %s", name));
    endcase
    if (reports_seen == 0)
      fail("no header status seen");
    $display("BENCH PASS");
    $finish;
  end

endmodule
