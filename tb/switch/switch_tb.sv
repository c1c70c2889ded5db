// Rate switch test of a port partition netlist with the delays of one SDF corner
`timescale 1ps/100fs

`include "probes.vh"

module switch_tb;

  localparam int DEPTH = 8;
  localparam real F_HALF = 500.0;
  localparam real C_HIGH = 666.7;
  localparam real C_LOW = 666.6;
  localparam real CORE_HALF = 471.7;
  // A lnk_c edge sits at the same place against the lnk_f edges every 333.3 ps of offset, since 3 lnk_c periods
  // take as long as 4 lnk_f periods.
  localparam real PHASE_SPAN = 1000.0 / 3.0;

  // Settings
  string  delays;
  string  edge_file;
  integer seed;
  integer switches_each;
  real    threshold;
  real    link_sample;
  real    link_drive;
  real    core_drive;
  integer tx_buffer;

  // Pins
  logic         lnk_f_clk = 1'b0;
  logic         lnk_c_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         lnk_rst_n = 1'b1;
  logic         in_reset = 1'b0;
  logic         armed = 1'b0;
  logic         lnk_rate = 1'b0;
  logic         lnk_clk_ready;
  logic         lnk_rx_valid = 1'b0;
  logic [255:0] lnk_rx_data = '0;
  logic         lnk_rx_credit;
  logic         lnk_tx_valid;
  logic [255:0] lnk_tx_data;
  logic         lnk_tx_credit = 1'b0;
  logic         core_sum_valid;
  logic [255:0] core_sum_data;
  logic         core_sum_ready = 1'b0;
  logic         core_opd_ready;
  logic         core_tx_valid = 1'b0;
  logic [255:0] core_tx_data = '0;
  logic         core_tx_hdr = 1'b0;
  logic         core_tx_ready;
  logic         core_hdr_valid;
  logic         core_hdr_error;
  logic [3:0]   core_hdr_type;
  logic [15:0]  core_hdr_chunk;
  logic         core_cfg_valid;
  logic [15:0]  core_cfg_addr;
  logic [63:0]  core_cfg_data;
  logic         core_ctl_valid = 1'b0;
  logic [3:0]   core_ctl_type = '0;
  logic [15:0]  core_ctl_chunk = '0;
  logic [8:0]   core_ctl_count = '0;
  logic         core_ctl_ready;
  logic         core_stat_up;
  logic [7:0]   scan_out;

  `SWITCH_DUT dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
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
    .core_opd_valid   (1'b0),
    .core_opd_data    (256'd0),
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
    .core_cfg_ready   (1'b1),
    .core_ctl_valid   (core_ctl_valid),
    .core_ctl_type    (core_ctl_type),
    .core_ctl_chunk   (core_ctl_chunk),
    .core_ctl_count   (core_ctl_count),
    .core_ctl_add     (1'b0),
    .core_ctl_ready   (core_ctl_ready),
    .core_ctl_discard (1'b0),
    .core_stat_up     (core_stat_up)
  );

  // Errors
  integer errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("switch: error at %0.1f ps: %s", $realtime, message);
  endtask

  function automatic integer below(input integer limit);
    below = $unsigned($random(seed)) % limit;
  endfunction

  // Words
  // A data word carries its number in every 32-bit lane, each lane scrambled differently, so a lost, repeated or
  // torn word shows up in the compare.
  function automatic logic [255:0] data_word(input integer stream, input integer number);
    for (int lane = 0; lane < 8; lane++)
      data_word[32*lane +: 32] = number ^ (32'h9E3779B9 * (lane + 1)) ^ (stream << 28);
  endfunction

  function automatic logic [255:0] header_flit(input logic [3:0] kind, input integer chunk, input integer count);
    header_flit = '0;
    header_flit[3:0] = kind;
    header_flit[31:16] = chunk[15:0];
    header_flit[40:32] = count[8:0];
  endfunction

  // Power-up
  // The cell models load every flop with 0 on one pulse of power_up_clk, and the clocks start after 5 ns, once
  // that state has passed through the logic.
  logic power_up = 1'b1;
  logic power_up_clk = 1'b0;

  initial begin
    #(1000.0);
    power_up_clk = 1'b1;
    #(1000.0);
    power_up_clk = 1'b0;
    #(1000.0);
    power_up = 1'b0;
  end

  // Clocks
  real f_rise = 0.0;
  real c_rise = 0.0;
  real f_stretch = 0.0;
  real c_stretch = 0.0;

  initial begin
    real stretch;
    #(5137.0);
    forever begin
      f_rise = $realtime;
      lnk_f_clk = 1'b1;
      #(F_HALF);
      lnk_f_clk = 1'b0;
      stretch = f_stretch;
      f_stretch = 0.0;
      #(F_HALF + stretch);
    end
  end

  initial begin
    real stretch;
    #(5311.0);
    forever begin
      c_rise = $realtime;
      lnk_c_clk = 1'b1;
      #(C_HIGH);
      lnk_c_clk = 1'b0;
      stretch = c_stretch;
      c_stretch = 0.0;
      #(C_LOW + stretch);
    end
  end

  initial begin
    #(5053.0);
    forever begin
      core_clk = 1'b1;
      #(CORE_HALF);
      core_clk = 1'b0;
      #(CORE_HALF);
    end
  end

  function automatic real phase_now();
    real offset;
    offset = c_rise - f_rise;
    while (offset < 0.0)
      offset = offset + 3.0 * PHASE_SPAN;
    while (offset >= PHASE_SPAN)
      offset = offset - PHASE_SPAN;
    phase_now = offset;
  endfunction

  // Switch record
  integer switches_to_c = 0;
  integer switches_to_f = 0;
  real    switch_start [64];
  real    switch_phase [64];
  real    switch_shortest [64];
  integer switch_rx [64];
  integer switch_tx [64];
  real    switch_length [64];
  logic   switch_to_c [64];
  logic   stopping = 1'b0;

  // Pulse monitor
  // Every edge of the mux output is written to the edge file. Pulses are timed from the first fall of lnk_rst_n,
  // so the reset's own clock stop is checked too, and an unknown level from then on is an error.
  integer edge_fd;
  logic   link_seen_up = 1'b0;
  integer window = -1;
  logic   window_to_c;
  integer pulses = 0;
  real    mux_last = -1.0;
  logic   mux_level = 1'bx;
  real    shortest = 1.0e9;
  real    shortest_high = 1.0e9;
  real    shortest_low = 1.0e9;
  real    shortest_to_c = 1.0e9;
  real    shortest_to_f = 1.0e9;
  real    shortest_steady = 1.0e9;
  integer short_pulses = 0;
  real    or_last = -1.0;
  logic   or_level = 1'bx;
  real    or_shortest = 1.0e9;

  always @(`SWITCH_MUX_OUT) begin
    logic level;
    real  width;
    level = `SWITCH_MUX_OUT;
    $fdisplay(edge_fd, "%0.1f %b", $realtime, level);
    if (level !== 1'b0 && level !== 1'b1) begin
      if (armed)
        fail("the link clock mux output went unknown");
      mux_last = -1.0;
    end else begin
      if (armed && mux_last >= 0.0 && (mux_level === 1'b0 || mux_level === 1'b1)) begin
        width = $realtime - mux_last;
        pulses++;
        if (width < shortest)
          shortest = width;
        if (mux_level && width < shortest_high)
          shortest_high = width;
        if (!mux_level && width < shortest_low)
          shortest_low = width;
        if (window >= 0 && window_to_c && width < shortest_to_c)
          shortest_to_c = width;
        if (window >= 0 && !window_to_c && width < shortest_to_f)
          shortest_to_f = width;
        if (window < 0 && width < shortest_steady)
          shortest_steady = width;
        if (window >= 0 && width < switch_shortest[window])
          switch_shortest[window] = width;
        if (width < threshold) begin
          short_pulses++;
          if (short_pulses <= 5 && mux_level)
            $display("switch: error at %0.1f ps: high pulse of %0.1f ps at the link clock mux output", $realtime,
                     width);
          if (short_pulses <= 5 && !mux_level)
            $display("switch: error at %0.1f ps: low pulse of %0.1f ps at the link clock mux output", $realtime,
                     width);
        end
      end
      mux_last = $realtime;
    end
    mux_level = level;
  end

  always @(`SWITCH_OR_OUT) begin
    logic level;
    level = `SWITCH_OR_OUT;
    if (level !== 1'b0 && level !== 1'b1) begin
      if (armed)
        fail("the gated clock OR output went unknown");
      or_last = -1.0;
    end else begin
      if (armed && or_last >= 0.0 && (or_level === 1'b0 || or_level === 1'b1) && $realtime - or_last < or_shortest)
        or_shortest = $realtime - or_last;
      or_last = $realtime;
    end
    or_level = level;
  end

  // Receive stream, link to core
  // The controller makes up DATA packets of 1 to 16 words, and the same packet's descriptor goes to the core
  // side, which passes the words bit-exact (core_ctl_add is 0).
  logic [256:0] rx_send [$];
  logic [255:0] rx_expect [$];
  logic [29:0]  descriptors [$];
  integer       rx_chunk = 0;
  integer       rx_words_made = 0;
  integer       rx_words_sent = 0;
  integer       rx_words_received = 0;
  integer       rx_headers_sent = 0;
  integer       headers_seen = 0;

  task automatic make_rx_packet();
    integer count;
    count = 1 + below(16);
    rx_send.push_back({1'b1, header_flit(4'd1, rx_chunk, count)});
    descriptors.push_back({4'd1, rx_chunk[15:0], count[8:0], 1'b0});
    for (int word = 0; word < count; word++) begin
      rx_send.push_back({1'b0, data_word(1, rx_words_made)});
      rx_words_made++;
    end
    rx_chunk++;
  endtask

  // Transmit stream, core to link
  logic [256:0] tx_send [$];
  logic [256:0] tx_expect [$];
  integer       tx_chunk = 0;
  integer       tx_words_made = 0;
  integer       tx_words_sent = 0;
  integer       tx_words_received = 0;
  integer       tx_headers_sent = 0;
  integer       tx_headers_received = 0;

  task automatic make_tx_packet();
    integer count;
    count = 1 + below(16);
    tx_send.push_back({1'b1, header_flit(4'd4, tx_chunk, count)});
    for (int word = 0; word < count; word++) begin
      tx_send.push_back({1'b0, data_word(2, tx_words_made)});
      tx_words_made++;
    end
    tx_chunk++;
  endtask

  // Link controller
  // It runs on the raw clock that its own lnk_rate names, samples the port's outputs link_sample after that
  // clock's rising edge (on the edge itself by default) and drives its own outputs link_drive after it.
  typedef enum integer {
    LINK_DOWN,
    LINK_RUN,
    LINK_FALL,
    LINK_RISE
  } link_state_t;

  link_state_t link_state = LINK_DOWN;
  logic   on_c = 1'b0;
  integer rx_credits = 0;
  integer tx_outstanding = 0;
  integer quiet_edges = 0;
  integer run_edges = 0;
  integer run_length = 0;
  integer state_edges = 0;
  integer recent_rx [16];
  integer recent_tx [16];
  integer edge_count = 0;
  logic   stretched = 1'b0;

  // The controller starts at the release of lnk_rst_n and ignores the port's outputs before
  always @(posedge lnk_f_clk) begin
    if (!on_c && armed && !in_reset) begin
      #(link_sample);
      link_edge();
    end
  end

  always @(posedge lnk_c_clk) begin
    if (on_c && armed && !in_reset) begin
      #(link_sample);
      link_edge();
    end
  end

  task automatic link_edge();
    logic         ready;
    logic         credit;
    logic         valid;
    logic [255:0] data;
    logic         drive_valid;
    logic [255:0] drive_data;
    logic         drive_credit;
    logic         drive_rate;
    logic [256:0] expected;
    real          target;
    ready = lnk_clk_ready;
    credit = lnk_rx_credit;
    valid = lnk_tx_valid;
    data = lnk_tx_data;
    drive_valid = 1'b0;
    drive_data = '0;
    drive_credit = 1'b0;
    drive_rate = lnk_rate;
    edge_count++;
    state_edges++;

    // Unknown bits are found by a reduction, because Icarus gives $isunknown of a concatenation of automatic
    // variables wrongly.
    if (link_seen_up && (^{ready, credit, valid}) === 1'bx)
      fail($sformatf("unknown link output: lnk_clk_ready %b lnk_rx_credit %b lnk_tx_valid %b", ready, credit, valid));

    // Port outputs
    if (link_state == LINK_DOWN && (credit !== 1'b0 || valid !== 1'b0))
      fail("a flit or credit came before lnk_clk_ready rose");
    if (link_state == LINK_RISE && (credit === 1'b1 || valid === 1'b1))
      fail("a flit or credit came during a rate change after lnk_clk_ready fell");
    if (quiet_edges > 0 && (credit || valid))
      fail("a flit or credit came in the first two link cycles after lnk_clk_ready rose");
    if (quiet_edges > 0)
      quiet_edges--;
    if (link_state != LINK_DOWN && credit === 1'b1) begin
      rx_credits++;
      if (rx_credits > DEPTH)
        fail($sformatf("the port granted %0d receive credits, more than %0d", rx_credits, DEPTH));
    end
    if (link_state != LINK_DOWN && valid === 1'b1) begin
      if (tx_outstanding == 0)
        fail("a transmit flit came without a credit");
      tx_outstanding--;
      if (tx_expect.size() == 0) begin
        fail("a transmit flit came that the core side never sent");
      end else begin
        expected = tx_expect.pop_front();
        if (data !== expected[255:0])
          fail($sformatf("transmit flit %0h differs from the expected %0h", data[31:0], expected[31:0]));
        if (expected[256])
          tx_headers_received++;
        else
          tx_words_received++;
      end
    end

    // Sequence
    case (link_state)
      LINK_DOWN: begin
        if (ready === 1'b1) begin
          link_state = LINK_RUN;
          link_seen_up = 1'b1;
          state_edges = 0;
          run_length = 30 + below(40);
          quiet_edges = 1;
        end else if (state_edges > 400) begin
          fail("lnk_clk_ready did not rise after the link reset");
          state_edges = 0;
        end
      end
      LINK_RUN: begin
        if (ready !== 1'b1)
          fail("lnk_clk_ready fell with no rate change");
        run_edges++;

        // The clock that is gated off takes a stretched low phase, so the next switch meets another phase
        if (!stretched && run_edges == run_length / 2) begin
          stretched = 1'b1;
          target = PHASE_SPAN * ((on_c ? switches_to_f : switches_to_c) + below(1000) / 1000.0) / switches_each;
          if (on_c)
            f_stretch = phase_now() - target + (phase_now() < target ? PHASE_SPAN : 0.0);
          else
            c_stretch = target - phase_now() + (phase_now() > target ? PHASE_SPAN : 0.0);
        end

        if (!stopping && run_edges >= run_length && switches_to_c + switches_to_f < 2 * switches_each) begin
          drive_rate = ~lnk_rate;
          record_switch(drive_rate);
          link_state = LINK_FALL;
          state_edges = 0;
        end
      end
      LINK_FALL: begin
        if (ready === 1'b0) begin
          link_state = LINK_RISE;
          on_c = lnk_rate;
          state_edges = 0;
        end else if (state_edges > 40) begin
          fail("lnk_clk_ready stayed high 40 link cycles after lnk_rate changed");
          state_edges = 0;
        end
      end
      LINK_RISE: begin
        if (ready === 1'b1) begin
          switch_length[switches_to_c + switches_to_f - 1] = $realtime - switch_start[switches_to_c + switches_to_f - 1];
          link_state = LINK_RUN;
          window = -1;
          quiet_edges = 1;
          run_edges = 0;
          run_length = 30 + below(60);
          stretched = 1'b0;
          state_edges = 0;
        end else if (state_edges > 100) begin
          fail("lnk_clk_ready did not rise within 100 cycles of the new clock");
          state_edges = 0;
        end
      end
      default: ;
    endcase

    // Traffic
    if (link_state == LINK_RUN) begin
      if (tx_outstanding < tx_buffer) begin
        drive_credit = 1'b1;
        tx_outstanding++;
      end
      if (rx_send.size() == 0 && !stopping)
        make_rx_packet();
      if (rx_send.size() != 0 && rx_credits > 0 && below(16) != 0) begin
        drive_valid = 1'b1;
        expected = rx_send.pop_front();
        drive_data = expected[255:0];
        rx_credits--;
        if (expected[256]) begin
          rx_headers_sent++;
        end else begin
          rx_expect.push_back(drive_data);
          rx_words_sent++;
        end
      end
    end
    recent_rx[edge_count % 16] = drive_valid;
    recent_tx[edge_count % 16] = valid === 1'b1;

    lnk_rx_valid <= #(link_drive - link_sample) drive_valid;
    lnk_rx_data <= #(link_drive - link_sample) drive_data;
    lnk_tx_credit <= #(link_drive - link_sample) drive_credit;
    lnk_rate <= #(link_drive - link_sample) drive_rate;
  endtask

  // Flits on the link in the last 16 cycles, as a measure of the traffic that a switch meets
  function automatic integer recent_flits(input logic transmit);
    recent_flits = 0;
    for (int index = 0; index < 16; index++)
      recent_flits += transmit ? recent_tx[index] : recent_rx[index];
  endfunction

  task automatic record_switch(input logic to_c);
    integer index;
    index = switches_to_c + switches_to_f;
    switch_start[index] = $realtime;
    switch_phase[index] = phase_now();
    switch_shortest[index] = 1.0e9;
    switch_to_c[index] = to_c;
    switch_rx[index] = recent_flits(1'b0);
    switch_tx[index] = recent_flits(1'b1);
    switch_length[index] = 0.0;
    window = index;
    window_to_c = to_c;
    if (to_c)
      switches_to_c++;
    else
      switches_to_f++;
  endtask

  // Core side
  // Inputs change core_drive after the core_clk edge, and the port's outputs are sampled on the edge.
  logic core_seen_up = 1'b0;

  always @(posedge core_clk) begin
    logic         up;
    logic         ctl_ready;
    logic         sum_valid;
    logic [255:0] sum_data;
    logic         tx_ready;
    logic         next_ctl_valid;
    logic [29:0]  next_ctl;
    logic         next_tx_valid;
    logic [256:0] next_tx;
    logic         next_sum_ready;
    logic [255:0] expected;
    up = core_stat_up;
    ctl_ready = core_ctl_ready;
    sum_valid = core_sum_valid;
    sum_data = core_sum_data;
    tx_ready = core_tx_ready;
    if (up === 1'b1 && armed && !in_reset)
      core_seen_up = 1'b1;
    if (core_seen_up && (^{up, ctl_ready, sum_valid, tx_ready, core_hdr_valid, core_cfg_valid}) === 1'bx)
      fail("unknown core-side output");
    if (core_seen_up && up !== 1'b1)
      fail("core_stat_up fell");

    // Transfers of the cycle that ends here
    if (core_ctl_valid && ctl_ready === 1'b1)
      void'(descriptors.pop_front());
    if (core_tx_valid && tx_ready === 1'b1) begin
      if (core_tx_hdr)
        tx_headers_sent++;
      else
        tx_words_sent++;
      tx_expect.push_back({core_tx_hdr, core_tx_data});
      void'(tx_send.pop_front());
    end
    if (core_sum_ready && sum_valid === 1'b1) begin
      if (rx_expect.size() == 0) begin
        fail("a sum word came that the link side never sent");
      end else begin
        expected = rx_expect.pop_front();
        if (sum_data !== expected)
          fail($sformatf("sum word %0h differs from the expected %0h", sum_data[31:0], expected[31:0]));
        rx_words_received++;
      end
    end
    if (core_seen_up && core_hdr_valid === 1'b1) begin
      headers_seen++;
      if (core_hdr_error !== 1'b0)
        fail($sformatf("header of chunk %0d was discarded", core_hdr_chunk));
    end
    if (core_seen_up && core_cfg_valid !== 1'b0)
      fail("a configuration write came out of DATA packets");

    // Next cycle
    next_ctl_valid = core_seen_up && descriptors.size() != 0;
    next_ctl = descriptors.size() != 0 ? descriptors[0] : '0;
    if (tx_send.size() == 0 && !stopping)
      make_tx_packet();
    next_tx_valid = core_seen_up && tx_send.size() != 0 && below(16) != 0;
    next_tx = tx_send.size() != 0 ? tx_send[0] : '0;
    next_sum_ready = core_seen_up && below(8) != 0;

    core_ctl_valid <= #(core_drive) next_ctl_valid;
    {core_ctl_type, core_ctl_chunk, core_ctl_count} <= #(core_drive) next_ctl[29:1];
    core_tx_valid <= #(core_drive) next_tx_valid;
    {core_tx_hdr, core_tx_data} <= #(core_drive) next_tx;
    core_sum_ready <= #(core_drive) next_sum_ready;
  end

  // Run
  initial begin
    integer drained;
    if (!$value$plusargs("delays=%s", delays)) begin
      $display("switch: the run does not say which delays the netlist carries (+delays=)");
      $finish;
    end
    if (!$value$plusargs("edges=%s", edge_file))
      edge_file = "edges.txt";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("switches=%d", switches_each))
      switches_each = 10;
    if (!$value$plusargs("threshold=%f", threshold))
      threshold = 450.0;
    if (!$value$plusargs("link_sample=%f", link_sample))
      link_sample = 0.0;
    if (!$value$plusargs("link_drive=%f", link_drive))
      link_drive = 300.0;
    if (link_drive <= link_sample || link_drive >= 1000.0) begin
      $display("switch: link_drive must lie after link_sample and within the full-rate period");
      $finish;
    end
    if (!$value$plusargs("core_drive=%f", core_drive))
      core_drive = 500.0;
    if (!$value$plusargs("tx_buffer=%d", tx_buffer))
      tx_buffer = 16;
    edge_fd = $fopen(edge_file, "w");
    $display("switch: delays %s, seed %0d, %0d switches each way, threshold %0.1f ps, longest path delay %0.1f ps",
             delays, seed, switches_each, threshold, `SWITCH_LONGEST_DELAY);
    $display("switch: link outputs are sampled %0.1f ps and link inputs change %0.1f ps after the link clock edge",
             link_sample, link_drive);
    $display("switch: core outputs are sampled on the core clock edge and core inputs change %0.1f ps after it",
             core_drive);

    // Resets
    // Both resets fall once the clocks run and are held for 100 ns, far longer than the synchronizers and the
    // eight link edges that a link reset needs. As the interface asks, lnk_rst_n is released only once
    // lnk_clk_ready is low and the link clock has stopped.
    #(20000.0);
    armed = 1'b1;
    in_reset = 1'b1;
    lnk_rst_n = 1'b0;
    @(posedge core_clk);
    core_rst_n <= #(core_drive) 1'b0;
    #(100000.0);
    if (lnk_clk_ready !== 1'b0 || $realtime - mux_last < 3000.0)
      fail("lnk_clk_ready is not low or the link clock still runs 100 ns into the link reset");
    lnk_rst_n = 1'b1;
    @(posedge core_clk);
    core_rst_n <= #(core_drive) 1'b1;
    in_reset = 1'b0;

    // Switches under traffic, then a drain
    wait (switches_to_c + switches_to_f == 2 * switches_each && link_state == LINK_RUN);
    repeat (200)
      @(posedge core_clk);
    stopping = 1'b1;
    drained = 0;
    while (drained < 4000 && (rx_send.size() != 0 || rx_expect.size() != 0 || tx_send.size() != 0 ||
                              tx_expect.size() != 0)) begin
      @(posedge core_clk);
      drained++;
    end
    repeat (20)
      @(posedge core_clk);
    finish_run();
  end

  // Watchdog
  initial begin
    #(1.0);
    #(400000.0 + 600000.0 * switches_each);
    fail("the run did not finish in time");
    finish_run();
  end

  task automatic finish_run();
    $display("switch: switch  direction  start_ns  phase_ps  rx_flits_before  tx_flits_before  length_ns  shortest_pulse_ps");
    for (int index = 0; index < switches_to_c + switches_to_f; index++)
      $display("switch: %6d  %9s  %8.1f  %8.1f  %15d  %15d  %9.1f  %17.1f", index, switch_to_c[index] ? "f->c" : "c->f",
               switch_start[index] / 1000.0, switch_phase[index], switch_rx[index], switch_tx[index],
               switch_length[index] / 1000.0, switch_shortest[index]);
    if (switches_to_c < switches_each || switches_to_f < switches_each)
      fail($sformatf("only %0d switches to lnk_c and %0d to lnk_f completed", switches_to_c, switches_to_f));
    if (rx_send.size() != 0 || rx_expect.size() != 0)
      fail($sformatf("%0d receive flits unsent and %0d words not delivered at the end", rx_send.size(),
                     rx_expect.size()));
    if (tx_send.size() != 0 || tx_expect.size() != 0)
      fail($sformatf("%0d transmit flits unsent and %0d not delivered at the end", tx_send.size(), tx_expect.size()));
    if (rx_words_sent != rx_words_received || tx_words_sent != tx_words_received)
      fail("word counts differ");
    if (rx_words_received == 0 || tx_words_received == 0 || pulses == 0)
      fail("no traffic or no clock pulses");
    if (headers_seen != rx_headers_sent)
      fail($sformatf("%0d headers sent on the link and %0d seen on the core side", rx_headers_sent, headers_seen));
    if (tx_headers_received != tx_headers_sent)
      fail($sformatf("%0d headers sent on the core side and %0d seen on the link", tx_headers_sent,
                     tx_headers_received));
    $display("switch: shortest pulse %0.1f ps, high %0.1f, low %0.1f, in switches to lnk_c %0.1f, to lnk_f %0.1f, outside switches %0.1f, OR output %0.1f, %0d pulses",
             shortest, shortest_high, shortest_low, shortest_to_c, shortest_to_f, shortest_steady, or_shortest,
             pulses);
    if (`SWITCH_LONGEST_DELAY >= threshold)
      fail($sformatf("a cell or wire delay of %0.1f ps reaches the threshold, and Icarus drops pulses shorter than the delay of the path they enter",
                     `SWITCH_LONGEST_DELAY));
    if (short_pulses != 0)
      fail($sformatf("%0d pulses at the link clock mux output shorter than %0.1f ps", short_pulses, threshold));
    $display("SWITCH %s shortest pulse %0.1f ps (f->c %0.1f, c->f %0.1f), switches %0d f->c %0d c->f, words rx %0d/%0d tx %0d/%0d, errors %0d",
             errors == 0 ? "PASS" : "FAIL", shortest, shortest_to_c, shortest_to_f, switches_to_c, switches_to_f,
             rx_words_received, rx_words_sent, tx_words_received, tx_words_sent, errors);
    $fclose(edge_fd);
    $finish;
  endtask

endmodule
