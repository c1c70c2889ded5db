// Testbench of are_top, one run for each +test=NAME
module are_tb;

  import are_pkg::*;
  import are_tb_pkg::*;

  logic         core_clk;
  logic         core_rst_n;
  logic         scan_clk;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         evt_valid;
  logic [63:0]  evt_data;
  logic         evt_ready;

  logic         link_f_clk [PORTS];
  logic         link_c_clk [PORTS];
  logic         link_rate [PORTS];
  logic         link_rst_n [PORTS];
  logic         link_clk_ready [PORTS];
  logic         rx_valid [PORTS];
  logic [255:0] rx_data [PORTS];
  logic         rx_credit [PORTS];
  logic         tx_valid [PORTS];
  logic [255:0] tx_data [PORTS];
  logic         tx_credit [PORTS];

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
    .p0_lnk_rst_n     (link_rst_n[0]),
    .p0_lnk_clk_ready (link_clk_ready[0]),
    .p0_rx_valid      (rx_valid[0]),
    .p0_rx_data       (rx_data[0]),
    .p0_rx_credit     (rx_credit[0]),
    .p0_tx_valid      (tx_valid[0]),
    .p0_tx_data       (tx_data[0]),
    .p0_tx_credit     (tx_credit[0]),
    .p1_lnk_f_clk     (link_f_clk[1]),
    .p1_lnk_c_clk     (link_c_clk[1]),
    .p1_lnk_rate      (link_rate[1]),
    .p1_lnk_rst_n     (link_rst_n[1]),
    .p1_lnk_clk_ready (link_clk_ready[1]),
    .p1_rx_valid      (rx_valid[1]),
    .p1_rx_data       (rx_data[1]),
    .p1_rx_credit     (rx_credit[1]),
    .p1_tx_valid      (tx_valid[1]),
    .p1_tx_data       (tx_data[1]),
    .p1_tx_credit     (tx_credit[1]),
    .p2_lnk_f_clk     (link_f_clk[2]),
    .p2_lnk_c_clk     (link_c_clk[2]),
    .p2_lnk_rate      (link_rate[2]),
    .p2_lnk_rst_n     (link_rst_n[2]),
    .p2_lnk_clk_ready (link_clk_ready[2]),
    .p2_rx_valid      (rx_valid[2]),
    .p2_rx_data       (rx_data[2]),
    .p2_rx_credit     (rx_credit[2]),
    .p2_tx_valid      (tx_valid[2]),
    .p2_tx_data       (tx_data[2]),
    .p2_tx_credit     (tx_credit[2]),
    .p3_lnk_f_clk     (link_f_clk[3]),
    .p3_lnk_c_clk     (link_c_clk[3]),
    .p3_lnk_rate      (link_rate[3]),
    .p3_lnk_rst_n     (link_rst_n[3]),
    .p3_lnk_clk_ready (link_clk_ready[3]),
    .p3_rx_valid      (rx_valid[3]),
    .p3_rx_data       (rx_data[3]),
    .p3_rx_credit     (rx_credit[3]),
    .p3_tx_valid      (tx_valid[3]),
    .p3_tx_data       (tx_data[3]),
    .p3_tx_credit     (tx_credit[3]),
    .p4_lnk_f_clk     (link_f_clk[4]),
    .p4_lnk_c_clk     (link_c_clk[4]),
    .p4_lnk_rate      (link_rate[4]),
    .p4_lnk_rst_n     (link_rst_n[4]),
    .p4_lnk_clk_ready (link_clk_ready[4]),
    .p4_rx_valid      (rx_valid[4]),
    .p4_rx_data       (rx_data[4]),
    .p4_rx_credit     (rx_credit[4]),
    .p4_tx_valid      (tx_valid[4]),
    .p4_tx_data       (tx_data[4]),
    .p4_tx_credit     (tx_credit[4]),
    .p5_lnk_f_clk     (link_f_clk[5]),
    .p5_lnk_c_clk     (link_c_clk[5]),
    .p5_lnk_rate      (link_rate[5]),
    .p5_lnk_rst_n     (link_rst_n[5]),
    .p5_lnk_clk_ready (link_clk_ready[5]),
    .p5_rx_valid      (rx_valid[5]),
    .p5_rx_data       (rx_data[5]),
    .p5_rx_credit     (rx_credit[5]),
    .p5_tx_valid      (tx_valid[5]),
    .p5_tx_data       (tx_data[5]),
    .p5_tx_credit     (tx_credit[5]),
    .p6_lnk_f_clk     (link_f_clk[6]),
    .p6_lnk_c_clk     (link_c_clk[6]),
    .p6_lnk_rate      (link_rate[6]),
    .p6_lnk_rst_n     (link_rst_n[6]),
    .p6_lnk_clk_ready (link_clk_ready[6]),
    .p6_rx_valid      (rx_valid[6]),
    .p6_rx_data       (rx_data[6]),
    .p6_rx_credit     (rx_credit[6]),
    .p6_tx_valid      (tx_valid[6]),
    .p6_tx_data       (tx_data[6]),
    .p6_tx_credit     (tx_credit[6]),
    .p7_lnk_f_clk     (link_f_clk[7]),
    .p7_lnk_c_clk     (link_c_clk[7]),
    .p7_lnk_rate      (link_rate[7]),
    .p7_lnk_rst_n     (link_rst_n[7]),
    .p7_lnk_clk_ready (link_clk_ready[7]),
    .p7_rx_valid      (rx_valid[7]),
    .p7_rx_data       (rx_data[7]),
    .p7_rx_credit     (rx_credit[7]),
    .p7_tx_valid      (tx_valid[7]),
    .p7_tx_data       (tx_data[7]),
    .p7_tx_credit     (tx_credit[7]),
    .evt_valid        (evt_valid),
    .evt_data         (evt_data),
    .evt_ready        (evt_ready)
  );

  for (genvar port = 0; port < PORTS; port++) begin : link
    are_tb_link #(
      .PORT (port)
    ) model (
      .lnk_f_clk     (link_f_clk[port]),
      .lnk_c_clk     (link_c_clk[port]),
      .lnk_rate      (link_rate[port]),
      .lnk_rst_n     (link_rst_n[port]),
      .lnk_clk_ready (link_clk_ready[port]),
      .rx_valid      (rx_valid[port]),
      .rx_data       (rx_data[port]),
      .rx_credit     (rx_credit[port]),
      .tx_valid      (tx_valid[port]),
      .tx_data       (tx_data[port]),
      .tx_credit     (tx_credit[port])
    );
  end

  // Core clock and test pins
  real    period_ns = 0.9434;
  longint core_cycles = 0;

  assign core_rst_n = core_reset_n;
  assign scan_clk = 1'b0;
  assign test_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  initial begin
    core_clk = 1'b0;
    core_cycles = 0;
    wait (setup_done);
    #0.3;
    forever begin
      core_clk = 1'b1;
      core_cycles++;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // Event port
  int  event_phase = -1;
  int  done_next = 0;
  bit  schedule_done_seen = 1'b0;
  bit  phase_abandoned = 1'b0;
  int  expected_reset_port = -1;
  bit  reset_event_seen = 1'b0;
  bit  lost_seen = 1'b0;
  bit  evt_ready_level = 1'b1;
  int  events_taken = 0;

  function automatic void take_event(logic [63:0] data);
    logic [3:0]  code;
    logic [3:0]  port;
    logic [15:0] chunk;
    int          index;
    bit          lost;
    bit          lost_expected;
    bit          matched;
    string       window_senders;

    code = data[3:0];
    port = data[7:4];
    chunk = data[39:24];
    index = int'(data[48:40]);
    lost = data[63];
    lost_expected = 1'b0;
    events_taken++;
    if (data[23:8] != 0 || data[62:49] != 0)
      fail($sformatf("event %h has reserved bits set", data));

    case (code)
      EVENT_CHUNK_DONE: begin
        if (port != 0)
          fail($sformatf("CHUNK_DONE names port %0d", port));
        if (event_phase < 0 || phase_abandoned || done_next >= phase_end(event_phase))
          fail($sformatf("CHUNK_DONE for chunk %04h was not expected", chunk));
        if (chunk != chunk_of(done_next) || index != done_next - phase_first(event_phase))
          fail($sformatf("CHUNK_DONE for chunk %04h entry %0d, expected chunk %04h entry %0d", chunk, index,
                         chunk_of(done_next), done_next - phase_first(event_phase)));
        lost_expected = done_next == lost_expected_entry;
        done_next++;
      end
      EVENT_SCHEDULE_DONE: begin
        if (port != 0)
          fail($sformatf("SCHEDULE_DONE names port %0d", port));
        if (event_phase < 0 || phase_abandoned || schedule_done_seen || done_next != phase_end(event_phase))
          fail("SCHEDULE_DONE before the CHUNK_DONE of the last entry, or twice");
        if (chunk != chunk_of(done_next - 1) || index != done_next - 1 - phase_first(event_phase))
          fail($sformatf("SCHEDULE_DONE names chunk %04h entry %0d, expected the last entry's chunk %04h entry %0d", chunk,
                         index, chunk_of(done_next - 1), done_next - 1 - phase_first(event_phase)));
        schedule_done_seen = 1'b1;
      end
      EVENT_HEADER_ERROR: begin
        matched = 1'b0;
        foreach (expected_errors_port[position])
          if (!matched && expected_errors_port[position] == int'(port) && expected_errors_chunk[position] == int'(chunk)) begin
            expected_errors_port.delete(position);
            expected_errors_chunk.delete(position);
            matched = 1'b1;
          end
        foreach (allowed_errors_port[position])
          if (!matched && allowed_errors_port[position] == int'(port) && allowed_errors_chunk[position] == int'(chunk)) begin
            allowed_errors_port.delete(position);
            allowed_errors_chunk.delete(position);
            allowed_errors_seen++;
            matched = 1'b1;
          end
        if (!matched) begin
          window_senders = "";
          foreach (window_packet_done[port])
            if (window_packet_done[port] && window_edge[port] <= CORE_RESET_DISCARD)
              window_senders = {window_senders, $sformatf(" P%0d", port)};
          if (window_senders != "")
            note($sformatf("CONFIG packets that started inside a core reset on%s would write chunk %04h into SCHEDULE[0]; each must have been discarded whole",
                           window_senders, chunk ^ 16'h0800));
          foreach (window_packet_done[sender])
            if (window_packet_done[sender] && window_edge[sender] > CORE_RESET_DISCARD && window_entry[sender] >= 0
                && chunk_of(window_entry[sender]) == chunk)
              note($sformatf("P%0d started a CONFIG packet at link edge %0d after core_rst_n rose that writes chunk %04h into SCHEDULE[%0d] and puts chunk %04h back in its last write: it was taken in part",
                             sender, window_edge[sender], chunk ^ 16'h0800,
                             window_entry[sender] - phase_first(phase_of(window_entry[sender])), chunk));
          foreach (follow_entry[sender])
            if (follow_entry[sender] >= 0 && chunk_of(follow_entry[sender]) == chunk)
              note($sformatf("P%0d's CONFIG packet after the end of the core reset, which puts chunk %04h back into SCHEDULE[%0d], was not taken",
                             sender, chunk, follow_entry[sender] - phase_first(phase_of(follow_entry[sender]))));
          for (int entry = 0; entry < entries; entry++)
            if (chunk_of(entry) == chunk)
              note($sformatf("chunk %04h is the bench's entry %0d, written to SCHEDULE[%0d] for schedule run %0d", chunk,
                             entry, entry - phase_first(phase_of(entry)), phase_of(entry)));
          fail($sformatf("unexpected HEADER_ERROR for port %0d chunk %04h", port, chunk));
        end
      end
      EVENT_PORT_RESET: begin
        if (expected_reset_port < 0 || reset_event_seen)
          fail($sformatf("unexpected PORT_RESET for port %0d", port));
        if (int'(port) != expected_reset_port)
          fail($sformatf("PORT_RESET names port %0d, expected %0d", port, expected_reset_port));
        if (done_next >= phase_end(event_phase) || chunk != chunk_of(done_next)
            || index != done_next - phase_first(event_phase))
          fail($sformatf("PORT_RESET names chunk %04h entry %0d, expected the oldest in flight, chunk %04h entry %0d", chunk,
                         index, done_next < entries ? chunk_of(done_next) : 16'h0, done_next - phase_first(event_phase)));
        reset_event_seen = 1'b1;
        phase_abandoned = 1'b1;
      end
      default: fail($sformatf("event %h has an unknown code", data));
    endcase

    if (lost != lost_expected)
      fail($sformatf("event %h has lost bit %b, expected %b", data, lost, lost_expected));
    if (lost)
      lost_seen = 1'b1;
  endfunction

  initial begin
    logic        valid;
    logic        ready;
    logic [63:0] data;
    bit          held;
    logic [63:0] held_data;
    int          reset_cycles;
    evt_ready = 1'b1;
    held = 1'b0;
    reset_cycles = 0;
    events_taken = 0;
    wait (setup_done);
    forever begin
      @(negedge core_clk);
      valid = evt_valid;
      ready = evt_ready;
      data = evt_data;
      @(posedge core_clk);
      if (!core_reset_n) begin
        reset_cycles++;
        if (reset_cycles > 4 && valid)
          fail("evt_valid is high during the core reset");
        held = 1'b0;
      end else begin
        reset_cycles = 0;
        if (held && (!valid || data != held_data))
          fail($sformatf("evt_valid or evt_data changed before the event was taken (%b %h, held %h)", valid, data,
                         held_data));
        if (valid && ready)
          take_event(data);
        held = valid && !ready;
        held_data = data;
      end
      #0.1;
      evt_ready = evt_ready_level;
    end
  end

  // Watchdogs
  task automatic dump_status();
    for (int port = 0; port < PORTS; port++)
      $display("port %0d: link up %b, receive credits %0d, next entry %0d, sender idle %b, receiver idle %b",
               port, link_up[port], rx_credits[port], rx_next[port], source_idle[port], receive_idle[port]);
    $display("events taken %0d, next CHUNK_DONE entry %0d, SCHEDULE_DONE %b", events_taken, done_next, schedule_done_seen);
  endtask

  initial begin
    longint last;
    wait (setup_done);
    last = -1;
    forever begin
      #2000;
      if (activity == last) begin
        dump_status();
        fail("no flit moved on any link for 2 us");
      end
      last = activity;
    end
  end

  initial begin
    wait (setup_done);
    #20000;
    dump_status();
    fail("watchdog: the run took more than 20 us");
  end

  // Sequencing
  function automatic bit links_ready();
    for (int port = 0; port < PORTS; port++)
      if (!link_up[port] || rx_credits[port] != DEPTH || rate_busy[port])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic power_on();
    #40;
    for (int port = 0; port < PORTS; port++)
      link_hold[port] = 1'b0;
    #30;
    core_reset_n = 1'b1;
    for (int step = 0; step < 3000 && !links_ready(); step++)
      #1;
    if (!links_ready()) begin
      dump_status();
      fail("links did not come up with DEPTH receive credits after reset");
    end
    for (int port = 0; port < PORTS; port++)
      if ($isunknown({link_clk_ready[port], rx_credit[port], tx_valid[port]}))
        fail($sformatf("port %0d has an unknown control output after reset", port));
    if ($isunknown(evt_valid))
      fail("evt_valid is unknown after reset");
  endtask

  function automatic bit port_done(int port, int phase);
    int last;
    last = -1;
    for (int entry = phase_first(phase); entry < phase_end(phase); entry++)
      if (port_transmits(port, entry))
        last = entry;
    return last < 0 || rx_next[port] > last;
  endfunction

  task automatic prepare_phase(int phase, bit check_idle = 1'b1);
    phase_go = -1;
    for (int port = 0; port < PORTS; port++) begin
      if (check_idle && !receive_idle[port])
        fail($sformatf("port %0d was inside a packet when phase %0d started", port, phase));
      rx_next[port] = phase_first(phase);
      abandon[port] = 1'b0;
    end
    phase_started = phase;
    event_phase = phase;
    done_next = phase_first(phase);
    schedule_done_seen = 1'b0;
    phase_abandoned = 1'b0;
    expected_reset_port = -1;
    reset_event_seen = 1'b0;
  endtask

  task automatic queue_schedule(int phase, int port, int skip_index);
    logic [15:0] addresses [$];
    logic [63:0] values [$];
    for (int entry = phase_first(phase); entry < phase_end(phase); entry++)
      if (entry - phase_first(phase) != skip_index) begin
        addresses.push_back(16'(entry - phase_first(phase)));
        values.push_back(entry_value(entry));
      end
    addresses.push_back(ADDR_CTRL);
    values.push_back(ctrl_value(phase_count(phase)));
    inject_config(port, addresses, values);
  endtask

  // The dies and neighbours send only once the engine has been started
  task automatic wait_config_taken(int port);
    int step;
    for (step = 0; step < 5000; step++) begin
      if (inject_lengths[port].size() == 0 && source_idle[port] && link_up[port] && rx_credits[port] == DEPTH)
        break;
      #1;
    end
    if (step == 5000) begin
      dump_status();
      fail($sformatf("configuration packet on port %0d was not taken", port));
    end
    #100;
  endtask

  task automatic start_phase(int phase, int port, int skip_index = -1);
    prepare_phase(phase);
    queue_schedule(phase, port, skip_index);
    wait_config_taken(port);
    phase_go = phase;
  endtask

  task automatic wait_phase(int phase);
    bit done;
    forever begin
      done = schedule_done_seen;
      for (int port = 0; port < PORTS; port++)
        if (!port_done(port, phase))
          done = 1'b0;
      if (done)
        break;
      #5;
    end
  endtask

  task automatic wait_quiet();
    bit quiet;
    for (int step = 0; step < 3000; step++) begin
      quiet = 1'b1;
      for (int port = 0; port < PORTS; port++)
        if (!source_idle[port] || !receive_idle[port])
          quiet = 1'b0;
      if (quiet)
        break;
      #1;
    end
    if (!quiet) begin
      dump_status();
      for (int port = 0; port < PORTS; port++)
        if (!receive_idle[port])
          $display("port %0d stopped inside its packet for chunk %04h after %0d of %0d words", port,
                   chunk_of(rx_packet_entry[port]), rx_packet_words[port], words_of(rx_packet_entry[port]));
      fail("links did not settle after the reset: a transmit packet was left incomplete");
    end
    #300;
  endtask

  task automatic abandon_phase(int phase);
    abandoned_limit = phase_end(phase);
    for (int port = 0; port < PORTS; port++)
      abandon[port] = 1'b1;
  endtask

  // The controller stops returning transmit credits a few words into the port's next packet of the phase, and
  // waits until the port has used up the credits it holds
  task automatic hold_inside_packet(int port, int phase);
    longint taken;
    int     step;
    for (step = 0; step < 3000; step++) begin
      if (!receive_idle[port] && rx_packet_entry[port] >= phase_first(phase) && rx_packet_words[port] >= 1
          && rx_packet_words[port] <= 4)
        break;
      #1;
    end
    if (step == 3000)
      fail($sformatf("port %0d started no transmit packet of phase %0d to hold (testbench timing)", port, phase));
    tx_hold[port] = 1'b1;
    do begin
      taken = flits_taken[port];
      #50;
    end while (flits_taken[port] != taken);
    if (receive_idle[port])
      fail($sformatf("port %0d finished its packet while its transmit credits were held (testbench timing)", port));
    note($sformatf("port %0d stopped after word %0d of %0d of chunk %04h, its transmit credits held", port,
                   rx_packet_words[port], words_of(rx_packet_entry[port]), chunk_of(rx_packet_entry[port])));
  endtask

  task automatic finish_run();
    #300;
    for (int port = 0; port < PORTS; port++) begin
      if (!link_up[port] || rx_credits[port] != DEPTH)
        fail($sformatf("port %0d left the controller %0d receive credits after the run, expected %0d", port,
                       rx_credits[port], DEPTH));
      if (!receive_idle[port])
        fail($sformatf("port %0d stopped inside a packet", port));
    end
    if (expected_errors_port.size() != 0)
      fail($sformatf("no HEADER_ERROR event for port %0d chunk %04h", expected_errors_port[0], expected_errors_chunk[0]));
    if (lost_expected_entry >= 0 && !lost_seen)
      fail("no event carried the lost bit");
    if (padded_packets > 0)
      $display("%0d packets of abandoned chunks arrived completed with zero words", padded_packets);
    $display("%0d events taken", events_taken);
    $display("BENCH PASS");
    $finish;
  endtask

  // Runs
  task automatic run_plain();
    start_phase(0, 0);
    wait_phase(0);
  endtask

  // While run is 0 every DATA, REDUCE and GATHER packet is discarded with no event. Each of these names the
  // next entry, with other words, so a packet that is kept instead shows up in the results or as a HEADER_ERROR.
  function automatic void inject_early(int port, int entry);
    logic [255:0] flits [$];
    flits.push_back(header(receive_type(port), chunk_of(entry), words_of(entry)));
    for (int word = 0; word < words_of(entry); word++)
      flits.push_back(input_word(entry, (port + 3) % 8, word));
    inject(port, flits);
  endfunction

  // Headers that give HEADER_ERROR while run is 1 and no event while it is 0: a malformed one, which goes alone,
  // then RESULT and an unknown type with their data flits, then one with a count above 256
  function automatic void inject_stray(int port, int entry);
    logic [255:0] flits [$];
    flits.push_back(header(receive_type(port), chunk_of(entry), 0));
    flits.push_back(header(TYPE_RESULT, chunk_of(entry), 3));
    for (int word = 0; word < 3; word++)
      flits.push_back(input_word(entry, (port + 5) % 8, word));
    flits.push_back(header(4'(6 + port), chunk_of(entry), 2));
    for (int word = 0; word < 2; word++)
      flits.push_back(input_word(entry, (port + 6) % 8, word));
    flits.push_back(header(receive_type(port), chunk_of(entry), 300));
    inject(port, flits);
  endfunction

  task automatic run_single();
    inject_early(4, phase_first(0));
    inject_stray(1, phase_first(0));
    inject_stray(3, phase_first(0));
    inject_stray(6, phase_first(0));
    inject_stray(7, phase_first(0));
    wait_config_taken(4);
    wait_config_taken(1);
    wait_config_taken(3);
    wait_config_taken(6);
    wait_config_taken(7);
    note("DATA packet on P4, and malformed, RESULT and unknown headers on P1, P3, P6 and P7, discarded before the first start");
    run_plain();

    // After SCHEDULE_DONE the engine has cleared run
    inject_early(2, phase_first(1));
    inject_early(6, phase_first(1));
    inject_early(7, phase_first(1));
    inject_stray(0, phase_first(1));
    inject_stray(5, phase_first(1));
    wait_config_taken(2);
    wait_config_taken(6);
    wait_config_taken(7);
    wait_config_taken(0);
    wait_config_taken(5);
    note("DATA, REDUCE and GATHER packets, and malformed, RESULT and unknown headers, discarded after SCHEDULE_DONE");
    start_phase(1, 0);
    wait_phase(1);

    // A schedule of 260 entries, so that the last four come from the second schedule macro. Its one-word chunks run
    // while the event port stalls, so the scheduler holds the ninth CHUNK_DONE with eight events queued and fetches
    // until every table slot is taken, the oldest by the chunk whose event waits.
    evt_ready_level = 1'b0;
    start_phase(2, 0);
    wait_dies_through(phase_first(2) + 8);
    #200;
    evt_ready_level = 1'b1;
    wait_phase(2);
  endtask

  // CTRL written with run 0 abandons the schedule like a port reset, with no event
  task automatic run_abandon();
    logic [15:0] addresses [$];
    logic [63:0] values [$];
    start_phase(0, 0);
    while (result_words[0] < words_of(phase_first(0)) + 4)
      #1;

    // The downstream package holds P7 inside a REDUCE packet, and the upstream one then holds P6 inside the
    // GATHER packet of the same chunk, which stops where the held REDUCE words stop. The engine completes both
    // with zero words. The downstream GATHER packet waits for the REDUCE words, so CTRL goes through P0.
    hold_inside_packet(7, 0);
    tx_hold[6] = 1'b1;
    abandon_phase(0);
    addresses.push_back(ADDR_CTRL);
    values.push_back(64'h0);
    inject_config(0, addresses, values);
    note("CTRL written with run 0 in mid-traffic");

    // Twelve writes to an unused address put the stray headers behind them about a dozen link cycles after the CTRL
    // write, inside the drain
    addresses.delete();
    values.delete();
    for (int write = 0; write < 12; write++) begin
      addresses.push_back(16'h2000);
      values.push_back(64'(write));
    end
    inject_config(0, addresses, values);
    inject_stray(0, phase_first(1));
    wait_config_taken(0);
    phase_abandoned = 1'b1;
    #200;
    tx_hold[6] = 1'b0;
    tx_hold[7] = 1'b0;
    wait_quiet();
    if (padded_on[6] == 0 || padded_on[7] == 0)
      fail($sformatf("%0d GATHER packets on P6 and %0d REDUCE packets on P7 were completed with zero words after the abandon, expected one or more of each",
                     padded_on[6], padded_on[7]));

    // After the drain run is still 0
    inject_stray(2, phase_first(1));
    inject_stray(5, phase_first(1));
    wait_config_taken(2);
    wait_config_taken(5);
    note("malformed, RESULT and unknown headers discarded in the drain after the abandon and after it");
    start_phase(1, 7);
    wait_phase(1);

    // Two rounds of headers around the CTRL flits that set and clear run, then a phase run to its end
    for (int round = 0; round < 2; round++)
      run_stray_round(2 + round, round);
    start_phase(4, 0);
    wait_phase(4);
    run_ctrl_pair(5);
  endtask

  // CTRL with run 0 and then run 1 in one CONFIG packet while the schedule runs. The dies hold their DATA packets
  // until the drain is over. The run 1 write must stay, so a malformed header then raises HEADER_ERROR, and the
  // schedule runs again from entry 0.
  task automatic run_ctrl_pair(int phase);
    logic [15:0]  addresses [$];
    logic [63:0]  values [$];
    logic [255:0] flits [$];
    int           step;
    prepare_phase(phase);
    queue_schedule(phase, 0, -1);
    wait_config_taken(0);

    addresses.push_back(ADDR_CTRL);
    values.push_back(64'h0);
    addresses.push_back(ADDR_CTRL);
    values.push_back(ctrl_value(phase_count(phase)));
    inject_config(0, addresses, values);
    wait_config_taken(0);
    note("CTRL written with run 0 and then run 1 in one CONFIG packet while the schedule runs");

    flits.push_back(header(TYPE_DATA, 16'h0BAE, 0));
    inject(4, flits);
    expect_error(4, 16'h0BAE);
    wait_config_taken(4);
    for (step = 0; step < 500 && expected_errors_port.size() != 0; step++)
      #1;
    if (expected_errors_port.size() != 0)
      fail("no HEADER_ERROR for a malformed header after CTRL run 0 and run 1 in one packet, so run was left at 0");

    phase_go = phase;
    for (step = 0; step < 1500 && done_next == phase_first(phase); step++)
      #1;
    if (done_next == phase_first(phase)) begin
      dump_status();
      fail("no CHUNK_DONE within 1.5 us of the dies' packets after CTRL run 0 and run 1 in one packet: the schedule did not run again");
    end
    wait_phase(phase);
  endtask

  // A header that starts at a given link edge after the CTRL flit, with data flits that read as malformed headers
  // whose chunks no event may name, so that a port that loses the framing fails the run while run is 1
  function automatic void push_stray(int port, int edge_count, logic [3:0] kind, logic [15:0] chunk, int count,
                                     int data_flits);
    stray_flits[port].push_back(header(kind, chunk, count));
    for (int word = 0; word < data_flits; word++)
      stray_flits[port].push_back(header(receive_type(port), chunk ^ (16'h1000 << word), 0));
    stray_lengths[port].push_back(1 + data_flits);
    stray_edges[port].push_back(edge_count);
    allow_error(port, chunk);
  endfunction

  // The port that is i places after the CTRL port sends a malformed header at link edge i + 1 after the CTRL flit and
  // a RESULT or unknown header at edge (i + 4) % 8 + 1, so every edge from 1 to 8 carries both. In round 0 the
  // malformed headers have a count of 0, and RESULT goes at edges 1 to 4 with one data flit. In round 1 the count is
  // 300, and RESULT goes at edges 5 to 8 with two data flits.
  function automatic void arm_strays(int ctrl_port_number, int round, bit set_run);
    int          port;
    int          malformed_edge;
    int          typed_edge;
    logic [3:0]  typed_kind;
    logic [15:0] tag;
    for (int place = 0; place < PORTS; place++) begin
      port = (ctrl_port_number + place) % PORTS;
      malformed_edge = place + 1;
      typed_edge = (place + 4) % PORTS + 1;
      if ((typed_edge <= 4) == (round == 0))
        typed_kind = TYPE_RESULT;
      else
        typed_kind = place == 0 ? 4'd0 : 4'(5 + place + 3 * round);
      tag = 16'hC000 | 16'((2 * round + (set_run ? 0 : 1)) << 8) | 16'(place << 4);
      if (typed_edge < malformed_edge)
        push_stray(port, typed_edge, typed_kind, tag | 16'(typed_edge), 1 + round, 1 + round);
      push_stray(port, malformed_edge, receive_type(port), tag | 16'(malformed_edge), round == 0 ? 0 : 300, 0);
      if (typed_edge > malformed_edge)
        push_stray(port, typed_edge, typed_kind, tag | 16'(typed_edge), 1 + round, 1 + round);
    end
  endfunction

  function automatic bit sources_idle();
    for (int port = 0; port < PORTS; port++)
      if (!source_idle[port])
        return 1'b0;
    return 1'b1;
  endfunction

  // CTRL written alone, with the headers on every port timed against its flit
  task automatic write_ctrl_with_strays(int port, logic [63:0] value, int round);
    logic [15:0] addresses [$];
    logic [63:0] values [$];
    int          headers;
    string       change;
    change = value[0] ? "sets" : "clears";
    allowed_errors_port.delete();
    allowed_errors_chunk.delete();
    allowed_errors_seen = 0;
    arm_strays(port, round, value[0]);
    headers = allowed_errors_port.size();
    ctrl_time = -1.0;
    ctrl_mark = config_flit(ADDR_CTRL, value);
    ctrl_port = port;
    addresses.push_back(ADDR_CTRL);
    values.push_back(value);
    inject_config(port, addresses, values);
    wait_all_taken($sformatf("the CTRL write that %s run", change));
    if (ctrl_time < 0.0)
      fail($sformatf("port %0d did not send its CTRL flit", port));
    note($sformatf("%0d malformed, RESULT and unknown headers 1 to 8 link cycles after the CTRL flit on P%0d that %s run: %0d raised HEADER_ERROR, %0d were discarded with no event",
                   headers, port, change, allowed_errors_seen, headers - allowed_errors_seen));
    ctrl_time = -1.0;
  endtask

  // Each round starts a phase with one CTRL write and abandons it with another. The phase ends in a one-word SINGLE
  // chunk whose DATA packet P0 keeps back, so the schedule still runs while every port is idle for the headers.
  task automatic run_stray_round(int phase, int round);
    logic [15:0] addresses [$];
    logic [63:0] values [$];
    int          last;
    int          step;
    last = phase_end(phase) - 1;
    if (role_of(last) != ROLE_SINGLE || words_of(last) != 1)
      fail($sformatf("abandon vectors: phase %0d does not end in a one-word SINGLE chunk", phase));
    prepare_phase(phase);
    for (int entry = phase_first(phase); entry < phase_end(phase); entry++) begin
      addresses.push_back(16'(entry - phase_first(phase)));
      values.push_back(entry_value(entry));
    end
    inject_config(1, addresses, values);
    wait_config_taken(1);
    write_ctrl_with_strays(round == 0 ? 3 : 6, ctrl_value(phase_count(phase)), round);
    phase_go = phase;

    for (step = 0; step < 5000 && packet_start_time[0][last - 1] < 0.0; step++)
      #1;
    abandon[0] = 1'b1;
    for (step = 0; step < 5000 && (done_next < last || !sources_idle()); step++)
      #1;
    if (step == 5000) begin
      dump_status();
      fail($sformatf("phase %0d did not reach its last chunk (testbench timing)", phase));
    end
    if (schedule_done_seen)
      fail($sformatf("phase %0d ended without the DATA packet that P0 kept back", phase));
    abandon_phase(phase);
    write_ctrl_with_strays(round == 0 ? 7 : 0, 64'h0, round);
    phase_abandoned = 1'b1;
    wait_quiet();
  endtask

  // The gather order case: A is MIDDLE, B right after it is LAST, B's REDUCE reaches P6 before A's GATHER reaches
  // P7, and the upstream package holds back P6's transmit credits meanwhile
  task automatic run_roles();
    int first;
    int chunk_a;
    int chunk_b;
    first = phase_first(0);
    chunk_a = first + 3;
    chunk_b = first + 4;
    if (role_of(chunk_a) != ROLE_MIDDLE || role_of(chunk_b) != ROLE_LAST)
      fail("roles vectors do not hold a MIDDLE entry followed by a LAST entry at entries 3 and 4");
    start_phase(0, 0);
    fork
      begin
        while (rx_headers_seen[6] == 0 || rx_packet_entry[6] < first + 2)
          #1;
        tx_hold[6] = 1'b1;
        note("the upstream package holds back P6's transmit credits");
        while (packet_start_time[7][chunk_a] < 0.0 || packet_end_time[6][chunk_b] < 0.0)
          #1;
        #100;
        tx_hold[6] = 1'b0;
        note("the upstream package returns P6's transmit credits");
      end
    join_none
    wait_phase(0);
    if (packet_end_time[6][chunk_b] < 0.0 || packet_start_time[7][chunk_a] < 0.0
        || packet_end_time[6][chunk_b] >= packet_start_time[7][chunk_a])
      fail("testbench timing: the REDUCE of the LAST entry did not reach P6 before the GATHER of the MIDDLE entry reached P7");
    note($sformatf("REDUCE of chunk %04h ended on P6 at %0.1f ns, GATHER of chunk %04h started on P7 at %0.1f ns",
                   chunk_of(chunk_b), packet_end_time[6][chunk_b], chunk_of(chunk_a), packet_start_time[7][chunk_a]));
  endtask

  // The event port stalls at first, so that the header errors of the first two entries queue up behind each other
  task automatic run_header_error();
    evt_ready_level = 1'b0;
    start_phase(0, 0);
    #400;
    evt_ready_level = 1'b1;
    wait_phase(0);
  endtask

  task automatic run_workload();
    int     first;
    int     last;
    longint flits;
    longint cycles;
    longint start_cycles;
    start_phase(0, 0);
    start_cycles = core_cycles;
    wait_phase(0);

    // The first two chunks fill the pipeline: the upstream package runs ahead into the second chunk's REDUCE
    // before the engine has taken its descriptor, so steady state starts at the third chunk's header
    first = phase_first(0) + 2;
    last = phase_end(0) - 1;
    flits = reduce_header_flits[last] - reduce_header_flits[first];
    cycles = reduce_header_cycle[last] - reduce_header_cycle[first];
    $display("P7 sent %0d flits in %0d of its link cycles, from chunk %04h's header to chunk %04h's", flits, cycles,
             chunk_of(first), chunk_of(last));
    for (int port = 0; port < 7; port++)
      $display("%s sent %0d flits to the engine in %0d of its link cycles over the same window",
               port < 6 ? $sformatf("die %0d", port) : "the upstream package",
               sent_at_header[last][port] - sent_at_header[first][port],
               cycles_at_header[last][port] - cycles_at_header[first][port]);
    for (int port = 0; port < PORTS; port++)
      if (loop_count[port] > 0)
        $display("port %0d receive credit loop: %0.2f link cycles on average (%0d at least) over the run, from a flit's launch to the launch its credit allows",
                 port, real'(loop_cycles[port]) / real'(loop_count[port]), loop_min[port]);
    for (int entry = phase_first(0); entry < last; entry++)
      $display("P7 idle link cycles in chunk %04h: %0d of %0d", chunk_of(entry),
               (reduce_header_cycle[entry + 1] - reduce_header_cycle[entry])
               - (reduce_header_flits[entry + 1] - reduce_header_flits[entry]),
               reduce_header_cycle[entry + 1] - reduce_header_cycle[entry]);
    $display("FIGURE ring_permille %0d", (1000 * flits) / cycles);
    $display("FIGURE ring_window_start_ns %0.1f", reduce_header_time[first]);
    $display("FIGURE ring_window_end_ns %0.1f", reduce_header_time[last]);
    $display("FIGURE cycles %0d", core_cycles - start_cycles);
  endtask

  task automatic run_backpressure();
    int first;
    logic [255:0] flits [$];
    evt_ready_level = 1'b0;
    start_phase(0, 0);
    first = phase_first(0);
    wait_dies_through(first + 8);

    // Eight events wait and the ninth CHUNK_DONE is held, so this error event is dropped
    #50;
    lost_expected_entry = first + 8;
    flits.push_back(header(TYPE_DATA, 16'h0BAD, 0));
    inject(7, flits);
    #300;

    fork
      begin
        while (!schedule_done_seen) begin
          evt_ready_level = 1'b1;
          #20;
          evt_ready_level = 1'b0;
          #400;
        end
        evt_ready_level = 1'b1;
      end
      wait_phase(0);
    join
  endtask

  function automatic bit port_done_through(int entry);
    for (int port = 0; port < 6; port++)
      if (rx_next[port] <= entry)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_dies_through(int entry);
    for (int step = 0; step < 20000; step++) begin
      if (port_done_through(entry))
        break;
      #1;
    end
    if (!port_done_through(entry)) begin
      dump_status();
      fail($sformatf("the dies did not receive chunk %04h while eight events waited", chunk_of(entry)));
    end
  endtask

  task automatic run_config();
    int           first;
    logic [15:0]  addresses [$];
    logic [63:0]  values [$];
    logic [63:0]  decoy;

    // Phase 0 written with stand-in values for entries 1, 2 and 4
    first = phase_first(0);
    prepare_phase(0);
    for (int index = 0; index < phase_count(0); index++) begin
      decoy = entry_value(first + index);
      if (index == 1 || index == 2 || index == 4)
        decoy[15:0] = decoy[15:0] ^ 16'h0800;
      addresses.push_back(16'(index));
      values.push_back(decoy);
    end
    inject_config(0, addresses, values);
    wait_config_taken(0);

    // P3 and P5 write entry 1 in one cycle after P0 was served: P3 goes first, P5's value stays
    same_cycle_write(1, 3, entry_value(first + 1) ^ 64'h0C00, 5, entry_value(first + 1));

    // P6 and P2 write entry 2 after P5 was served: P6 goes first, P2's value stays
    same_cycle_write(2, 6, entry_value(first + 2) ^ 64'h0C00, 2, entry_value(first + 2));

    // P1 and P3 write entry 3 after P2 was served: P3 goes first, P1's value stays
    same_cycle_write(3, 3, entry_value(first + 3) ^ 64'h0C00, 1, entry_value(first + 3));

    addresses.delete();
    values.delete();
    addresses.push_back(ADDR_CTRL);
    values.push_back(ctrl_value(phase_count(0)));
    inject_config(0, addresses, values);
    wait_config_taken(0);

    // Entry 4 is written while the schedule runs, before the scheduler reads it
    addresses.delete();
    values.delete();
    addresses.push_back(16'd4);
    values.push_back(entry_value(first + 4));
    inject_config(4, addresses, values);
    wait_config_taken(4);
    phase_go = 0;

    fork
      // Writes into both schedule macros against the scheduler's reads
      for (int packet = 0; packet < 6; packet++) begin
        addresses.delete();
        values.delete();
        for (int write = 0; write < 8; write++) begin
          addresses.push_back(16'(100 + 8 * packet + write));
          values.push_back(64'hFFFF_0000 | 64'(packet * 8 + write));
          addresses.push_back(16'(300 + 8 * packet + write));
          values.push_back(64'hEEEE_0000 | 64'(packet * 8 + write));
        end
        inject_config(packet % 2 == 0 ? 7 : 1, addresses, values);
        #60;
      end

      // Entry 0 is rewritten while it is in flight; the new value counts from the next run on
      begin
        while (rx_headers_seen[0] == 0)
          #1;
        addresses.delete();
        values.delete();
        addresses.push_back(16'd0);
        values.push_back(entry_value(phase_first(1)));
        inject_config(6, addresses, values);
      end
      wait_phase(0);
    join

    start_phase(1, 0, 0);
    wait_phase(1);
  endtask

  task automatic same_cycle_write(int index, int port_a, logic [63:0] value_a, int port_b, logic [63:0] value_b);
    logic [15:0] addresses [$];
    logic [63:0] values [$];
    addresses.push_back(16'(index));
    values.push_back(value_a);
    inject_config(port_a, addresses, values);
    addresses.delete();
    values.delete();
    addresses.push_back(16'(index));
    values.push_back(value_b);
    inject_config(port_b, addresses, values);
    wait_config_taken(port_a);
    wait_config_taken(port_b);
  endtask

  // Schedule writes of a phase, with CTRL or without, as a packet for the end of the core reset
  task automatic arm_release(int phase, int port, bit with_ctrl);
    logic [15:0]  addresses [$];
    logic [63:0]  values [$];
    logic [255:0] flits [$];
    for (int entry = phase_first(phase); entry < phase_end(phase); entry++) begin
      addresses.push_back(16'(entry - phase_first(phase)));
      values.push_back(entry_value(entry));
    end
    if (with_ctrl) begin
      addresses.push_back(ADDR_CTRL);
      values.push_back(ctrl_value(phase_count(phase)));
    end
    config_packet(flits, addresses, values);
    release_flits[port] = flits;
    release_access_done[port] = 1'b0;
  endtask

  // A CONFIG packet that starts inside the core reset and ends after it, so it must be discarded whole.
  // Every write puts a wrong chunk into the next phase's entry 0.
  task automatic arm_window(int phase, int port, int edge_count);
    logic [15:0]  addresses [$];
    logic [63:0]  values [$];
    logic [255:0] flits [$];
    for (int write = 0; write < 24; write++) begin
      addresses.push_back(16'd0);
      values.push_back(entry_value(phase_first(phase)) ^ 64'h0800);
    end
    config_packet(flits, addresses, values);
    window_flits[port] = flits;
    window_edge[port] = edge_count;
    window_packet_done[port] = 1'b0;
  endtask

  task automatic wait_release(int port);
    for (int step = 0; step < 500 && !release_access_done[port]; step++)
      #1;
    if (!release_access_done[port])
      fail($sformatf("port %0d did not start its access after the core reset", port));
  endtask

  task automatic run_reset_core();
    int   first;
    int   phase;
    int   base;
    int   access;
    real  fall_time;
    real  last_word;
    int   window_ports [6] = '{0, 1, 2, 4, 5, 6};
    first = phase_first(0);
    start_phase(0, 0);
    while (result_words[0] < words_of(first) + 4)
      #1;

    // P7 stops first, so that it holds credits for the access at the end of the reset
    abandon[7] = 1'b1;
    #200;
    abandon_phase(0);

    // P3's link reset stops its link clock, so the core side's reset request to P3 stays unanswered while
    // core_rst_n falls, rises and falls again. P3's link reset ends while the core is still in reset.
    expected_reset_port = 3;
    link_hold[3] = 1'b1;
    note("link reset of port 3 asserted in mid-traffic");
    for (int step = 0; step < 3000 && !reset_event_seen; step++)
      #1;
    if (!reset_event_seen)
      fail("no PORT_RESET event for port 3");
    #40;
    @(negedge core_clk);
    core_reset_n = 1'b0;
    repeat (3)
      @(negedge core_clk);
    core_reset_n = 1'b1;
    repeat (3)
      @(negedge core_clk);
    core_reset_n = 1'b0;
    note("core reset asserted twice in mid-traffic, with port 3 in link reset");
    #60;
    link_hold[3] = 1'b0;
    note("link reset of port 3 released while the core is in reset");
    #90;

    // P7 writes the next schedule and CTRL in a packet that starts in the first cycle after the reset ends. The
    // other ports with credits, all but P3 after its link reset, start a CONFIG packet at link edge 12, inside the
    // reset, and each of these must be discarded whole.
    prepare_phase(1, 1'b0);
    arm_release(1, 7, 1'b1);
    foreach (window_ports[index])
      arm_window(1, window_ports[index], 12);
    core_reset_n = 1'b1;
    release_time = $realtime;
    note("core reset released");
    wait_release(7);
    wait_config_taken(7);
    foreach (window_ports[index]) begin
      wait_config_taken(window_ports[index]);
      if (!window_packet_done[window_ports[index]])
        fail($sformatf("port %0d did not start its packet inside the core reset", window_ports[index]));
    end
    wait_quiet();
    phase_go = 1;
    wait_phase(1);

    // Pulses of three core cycles while P0 sends RESULT packets at full rate, each released close to P0's last
    // transmit word. In the first, on SINGLE chunks, P6 starts a packet inside the reset that must be discarded
    // whole. The second, on FIRST chunks of 256 words, also cuts P7's REDUCE packet, with P6 idle for the access.
    for (int pulse = 0; pulse < 2; pulse++) begin
      phase = 2 + pulse;
      access = pulse == 0 ? 7 : 6;
      base = result_words[0];
      start_phase(phase, 0);
      while (result_words[0] < base + words_of(phase_first(phase)) + 40)
        #1;
      arm_release(phase + 1, access, 1'b0);
      if (pulse == 0)
        arm_window(phase + 1, 6, 12);
      last_word = last_word_time[0];
      wait (last_word_time[0] != last_word);
      #(1.3 * pulse);
      @(negedge core_clk);
      abandon_phase(phase);
      core_reset_n = 1'b0;
      fall_time = $realtime;
      repeat (3)
        @(negedge core_clk);
      core_reset_n = 1'b1;
      release_time = $realtime;
      phase_abandoned = 1'b1;
      #10;
      prepare_phase(phase + 1, 1'b0);
      phase_abandoned = 1'b1;
      note($sformatf("core_rst_n pulsed low for three core cycles, %0.3f ns after P0 took a transmit word", fall_time - last_word));
      wait_release(access);
      wait_config_taken(access);
      if (pulse == 0) begin
        wait_config_taken(6);
        if (!window_packet_done[6])
          fail("port 6 did not start its packet inside the core reset");
      end
      wait_quiet();
      if (last_word_time[0] > release_time)
        note($sformatf("P0's last word from before the reset left the port %0.3f ns after core_rst_n rose",
                       last_word_time[0] - release_time));
      else
        note($sformatf("P0's last word from before the reset left the port %0.3f ns before core_rst_n rose",
                       release_time - last_word_time[0]));
      start_ctrl(phase + 1, 7);
    end
    wait_phase(4);
    run_late_windows();
  endtask

  // A CONFIG packet that starts 13 to 23 link cycles after core_rst_n rises, which the port may take or discard,
  // but only whole. All its writes but the last put a wrong chunk into SCHEDULE[index] and the last puts the right
  // one back, so a packet taken in part leaves the wrong chunk for the next phase.
  // The ignored bits of every write read as a header of 256 data flits. A port that takes the rest of the packet as
  // new packets therefore swallows the port's next CONFIG packet, which puts right an entry that was written wrong
  // before the reset.
  localparam int LATE_WRITES = 14;
  localparam int LATE_FOLLOW = 8;

  task automatic arm_late_window(int phase, int port, int edge_count, int index);
    logic [255:0] flits [$];
    logic [255:0] flit;
    logic [63:0]  value;
    flits.push_back(header(TYPE_CONFIG, 16'h0, LATE_WRITES));
    for (int write = 0; write < LATE_WRITES; write++) begin
      value = entry_value(phase_first(phase) + index);
      if (write < LATE_WRITES - 1)
        value = value ^ 64'h0800;
      flit = config_flit(16'(index), value);
      flit[40:32] = 9'd256;
      flits.push_back(flit);
    end
    window_flits[port] = flits;
    window_edge[port] = edge_count;
    window_entry[port] = phase_first(phase) + index;
    window_packet_done[port] = 1'b0;
  endtask

  // Every port idle with DEPTH receive credits, its packets taken and its credits back
  task automatic wait_all_taken(string what);
    int  busy;
    busy = -1;
    for (int step = 0; step < 1500; step++) begin
      busy = -1;
      for (int port = PORTS - 1; port >= 0; port--)
        if (inject_lengths[port].size() != 0 || !source_idle[port] || !link_up[port] || rx_credits[port] != DEPTH)
          busy = port;
      if (busy < 0)
        break;
      #1;
    end
    if (busy >= 0) begin
      dump_status();
      fail($sformatf("port %0d holds %0d receive credits, expected %0d, or has not sent its packets, 1.5 us after %s",
                     busy, rx_credits[busy], DEPTH, what));
    end
    #100;
  endtask

  task automatic set_rates(int ports [$], int rate);
    bit done;
    foreach (ports[position])
      rate_request[ports[position]] = rate;
    for (int step = 0; step < 3000; step++) begin
      done = 1'b1;
      foreach (ports[position])
        if (rate_request[ports[position]] >= 0 || rate_busy[ports[position]] || link_rate[ports[position]] != 1'(rate))
          done = 1'b0;
      if (done)
        break;
      #1;
    end
    if (!done)
      fail($sformatf("ports did not change to lnk_rate %0d within 3 us", rate));
    note($sformatf("%0d ports changed to lnk_rate %0d", ports.size(), rate));
  endtask

  task automatic late_window_pulse(int phase, int ports [$], int edges [$]);
    int          first;
    logic [15:0] addresses [$];
    logic [63:0] values [$];
    string       list;
    first = phase_first(phase);
    if (phase_count(phase) < LATE_FOLLOW + ports.size())
      fail($sformatf("reset_core vectors: phase %0d has %0d entries, too few for %0d ports", phase, phase_count(phase),
                     ports.size()));

    // Before the pulse the window packets' entries are right and the follow-up packets' entries wrong
    prepare_phase(phase);
    for (int index = 0; index < phase_count(phase); index++) begin
      addresses.push_back(16'(index));
      if (index >= LATE_FOLLOW && index < LATE_FOLLOW + ports.size())
        values.push_back(entry_value(first + index) ^ 64'h0800);
      else
        values.push_back(entry_value(first + index));
    end
    inject_config(7, addresses, values);
    wait_config_taken(7);
    list = "";
    foreach (ports[position]) begin
      arm_late_window(phase, ports[position], edges[position], position);
      follow_entry[ports[position]] = -1;
      list = {list, $sformatf(" P%0d at %0d", ports[position], edges[position])};
    end

    @(negedge core_clk);
    core_reset_n = 1'b0;
    repeat (3)
      @(negedge core_clk);
    core_reset_n = 1'b1;
    release_time = $realtime;
    note($sformatf("core_rst_n pulsed low for three core cycles while idle, with packets at link edges%s", list));

    // 40 ns is past the 24th link cycle at either rate, so the follow-up packets must be taken
    #40;
    foreach (ports[position]) begin
      if (!window_packet_done[ports[position]])
        fail($sformatf("port %0d did not start its packet at link edge %0d after core_rst_n rose", ports[position],
                       edges[position]));
      addresses.delete();
      values.delete();
      addresses.push_back(16'(LATE_FOLLOW + position));
      values.push_back(entry_value(first + LATE_FOLLOW + position));
      inject_config(ports[position], addresses, values);
      follow_entry[ports[position]] = first + LATE_FOLLOW + position;
    end
    wait_all_taken("the core reset");
    start_ctrl(phase, 7);
    for (int step = 0; step < 1500 && done_next == first; step++)
      #1;
    if (done_next == first) begin
      dump_status();
      fail($sformatf("no CHUNK_DONE within 1.5 us of the CTRL write that starts phase %0d after the core reset, so a packet sent after the 24th link cycle was lost",
                     phase));
    end
    wait_phase(phase);
  endtask

  // Packets at every link edge from 13 to 23 after core_rst_n rises, at both rates, in three pulses while idle
  task automatic run_late_windows();
    int ports [$];
    int edges [$];
    ports = '{0, 1, 2, 3, 4, 5, 6, 7};
    edges = '{13, 14, 15, 16, 17, 18, 19, 20};
    late_window_pulse(5, ports, edges);

    ports = '{0, 1, 2, 3, 4};
    set_rates(ports, 1);
    ports = '{5, 6, 7, 0, 1, 2, 3, 4};
    edges = '{21, 22, 23, 13, 14, 15, 16, 17};
    late_window_pulse(6, ports, edges);

    ports = '{5};
    set_rates(ports, 1);
    ports = '{0, 1, 2, 3, 4, 5};
    edges = '{18, 19, 20, 21, 22, 23};
    late_window_pulse(7, ports, edges);
  endtask

  task automatic start_ctrl(int phase, int port);
    logic [15:0] addresses [$];
    logic [63:0] values [$];
    addresses.push_back(ADDR_CTRL);
    values.push_back(ctrl_value(phase_count(phase)));
    prepare_phase(phase, 1'b1);
    inject_config(port, addresses, values);
    wait_config_taken(port);
    phase_go = phase;
  endtask

  task automatic run_reset_link();
    int base;
    start_phase(0, 0);
    for (int phase = 0; phase < 8; phase++) begin
      base = result_words[0];
      if (phase == 7) begin
        // P7 resets while its downstream package holds it inside a REDUCE packet
        hold_inside_packet(7, 7);
      end else begin
        while (result_words[0] < base + words_of(phase_first(phase)) + 6)
          #1;
      end
      abandon_phase(phase);
      expected_reset_port = phase;
      if (phase == 0) begin
        // P0 resets at the edge that takes one of its transmit data flits, held for the shortest time allowed
        reset_at_flit[0] = 1'b1;
        for (int step = 0; step < 500 && !link_hold[0]; step++)
          #1;
        if (!link_hold[0])
          fail("port 0 took no transmit data flit to time its link reset against");
        link_hold[0] = 1'b0;
      end else if (phase == 6) begin
        // P6 resets one link cycle into a change to compatibility rate
        reset_in_rate[6] = 1'b1;
        rate_request[6] = 1;
        for (int step = 0; step < 500 && !link_hold[6]; step++)
          #1;
        if (!link_hold[6])
          fail("port 6 did not start its rate change");
      end else begin
        link_hold[phase] = 1'b1;
        note($sformatf("link reset of port %0d asserted in mid-traffic", phase));
      end
      for (int step = 0; step < 3000 && !reset_event_seen; step++)
        #1;
      if (!reset_event_seen)
        fail($sformatf("no PORT_RESET event for port %0d", phase));
      tx_hold[phase] = 1'b0;
      #100;
      wait_quiet();

      // The reset port carries the next CONFIG packet, sent on its first credit
      prepare_phase(phase + 1);
      queue_schedule(phase + 1, phase, -1);
      if (phase != 0)
        note($sformatf("link reset of port %0d released", phase));
      link_hold[phase] = 1'b0;
      wait_config_taken(phase);
      if (phase == 6 && (ready_rises[6] != 2 || link_rate[6] != 1'b1))
        fail($sformatf("port 6 raised lnk_clk_ready %0d times since power-on, expected 2, with lnk_rate %0d", ready_rises[6],
                       link_rate[6]));
      phase_go = phase + 1;
    end
    wait_phase(8);
  endtask

  task automatic run_rate_switch();
    start_phase(0, 0);
    while (result_words[0] == 0)
      #1;
    fork
      begin
        for (int port = 0; port < PORTS; port++) begin
          automatic int switched = port;
          fork
            begin
              #(30 + 45 * switched);
              change_rate(switched, 1, 1'b0);
              #200;
              change_rate(switched, 0, 1'b0);
              if (switched == 3) begin
                #60;
                change_rate(switched, 1, 1'b1);
              end
            end
          join_none
        end
        wait fork;
      end
      wait_phase(0);
    join
  endtask

  task automatic change_rate(int port, int rate, bit bounce);
    longint moved;
    string  how;
    moved = flits_sent[port] + flits_taken[port];
    #100;
    if (flits_sent[port] + flits_taken[port] == moved)
      fail($sformatf("port %0d carried no traffic before its rate change", port));
    rate_bounce[port] = bounce;
    rate_request[port] = rate;
    while (!rate_busy[port])
      #1;
    how = bounce ? " and back at once" : "";
    note($sformatf("port %0d changes lnk_rate to %0d%s", port, rate, how));
    while (rate_busy[port])
      #1;
    note($sformatf("port %0d runs again", port));
  endtask

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9434;
    load(name);
    for (int port = 0; port < PORTS; port++) begin
      link_hold[port] = 1'b1;
      rate_initial[port] = name == "compat" ? 1 : 0;
    end
    if (name == "roles")
      gather_delay[phase_first(0) + 3] = 600;
    if (name == "backpressure")
      for (int port = 0; port < 6; port++) begin
        tx_credit_limit[port] = 2;
        tx_drain_gap[port] = 2 + port;
      end
    // The ring neighbours return transmit credits slowly, so REDUCE and GATHER headers wait for room
    if (name == "compat")
      for (int port = 6; port < PORTS; port++) begin
        tx_credit_limit[port] = 2;
        tx_drain_gap[port] = 6;
      end
    setup_done = 1'b1;
    note($sformatf("run %s, core clock period %0.4f ns", name, period_ns));

    power_on();
    case (name)
      "workload": run_workload();
      "compat", "bf16": run_plain();
      "header_error": run_header_error();
      "roles": run_roles();
      "single": run_single();
      "abandon": run_abandon();
      "backpressure": run_backpressure();
      "config": run_config();
      "reset_core": run_reset_core();
      "reset_link": run_reset_link();
      "rate_switch": run_rate_switch();
      default: fail($sformatf("unknown run %s", name));
    endcase
    finish_run();
  end

endmodule
