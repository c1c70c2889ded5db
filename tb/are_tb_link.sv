// Link controller of one port, with the die or ring neighbour behind it
module are_tb_link #(
  parameter int PORT = 0
) (
  output logic         lnk_f_clk,
  output logic         lnk_c_clk,
  output logic         lnk_rate,
  output logic         lnk_rst_n,
  input  logic         lnk_clk_ready,
  output logic         rx_valid,
  output logic [255:0] rx_data,
  input  logic         rx_credit,
  input  logic         tx_valid,
  input  logic [255:0] tx_data,
  output logic         tx_credit
);

  import are_pkg::*;
  import are_tb_pkg::*;

  typedef enum int {
    IN_RESET,
    WAIT_UP,
    UP,
    RATE_WAIT_LOW,
    RATE_WAIT_HIGH,
    RATE_WAIT_FALL
  } state_t;

  state_t       state;
  int           sample_clock;
  longint       cycle;
  int           credits;
  int           port_credits;
  int           tx_owed;
  int           tx_buffer;
  int           drain_count;
  int           quiet_edges;
  int           reset_edges;
  int           ready_low_edges;
  int           reset_countdown;
  bit           reset_now;
  int           wait_edges;
  int           grant_edges;
  bit           bounced;
  longint       flits_received;
  longint       flits_launched;
  logic [255:0] send_queue [$];
  longint       launch_cycles [$];
  int           tag_entry;
  longint       tag_first;
  longint       tag_last;
  int           source_phase;
  int           source_next;
  int           gather_entry [$];
  longint       gather_cycle [$];
  bit           error_sent [MAX_ENTRIES];
  bit           header_error_run;
  int           reduce_words [MAX_ENTRIES];

  // Core reset as this controller counts it
  bit           core_low;
  int           core_fall_edges;
  int           core_rise_edges;

  // Link edges since the CTRL flit that sets or clears run
  real          stray_base;
  int           stray_count;

  // Receive framing
  bit           in_packet;
  int           packet_entry;
  int           packet_word;
  int           packet_count;
  bit           packet_padded;
  bit           packet_cut;

  // Clocks at fixed, unrelated phases; the config run gives P1 and P5 the phase of P3
  // and P6 that of P2, so that their configuration writes arrive together
  function automatic int phase_port();
    if (test_name == "config" && PORT == 5)
      return 3;
    if (test_name == "config" && PORT == 6)
      return 2;
    if (test_name == "config" && PORT == 1)
      return 3;
    return PORT;
  endfunction

  // Each edge's time is stored before the edge, so that an output launched by it sees its own edge
  real f_edge_time = -1.0;
  real c_edge_time = -1.0;

  initial begin
    lnk_f_clk = 1'b0;
    wait (setup_done);
    #(0.05 + 0.117 * phase_port());
    forever begin
      f_edge_time = $realtime;
      lnk_f_clk = 1'b1;
      #0.5;
      lnk_f_clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    lnk_c_clk = 1'b0;
    wait (setup_done);
    #(0.11 + 0.151 * phase_port());
    forever begin
      c_edge_time = $realtime;
      lnk_c_clk = 1'b1;
      #0.6667;
      lnk_c_clk = 1'b0;
      #0.6666;
    end
  end

  // Link outputs change only on an edge of the clock that the port should run on
  logic ready_before = 1'b0;
  int   ready_rise_clock = -1;

  always @(lnk_clk_ready or rx_credit or tx_valid) begin
    bit on_f;
    bit on_c;
    bit on_expected;
    on_f = $realtime == f_edge_time;
    on_c = $realtime == c_edge_time;
    on_expected = sample_clock != 0 ? on_c : on_f;
    if (setup_done && state != IN_RESET && !$isunknown({lnk_clk_ready, rx_credit, tx_valid})) begin
      if (lnk_clk_ready && !ready_before)
        ready_rise_clock = on_expected ? sample_clock : on_f ? 0 : on_c ? 1 : -1;
      if (!on_expected && !(bounced && state == RATE_WAIT_HIGH && lnk_clk_ready && !ready_before && (on_f || on_c)))
        fail($sformatf("%s changed lnk_clk_ready %b rx_credit %b tx_valid %b off the edges of lnk_%s_clk, the clock that the controller runs on (lnk_rate %0d)",
                       where(), lnk_clk_ready, rx_credit, tx_valid, sample_clock != 0 ? "c" : "f", lnk_rate));
    end
    ready_before = lnk_clk_ready;
  end

  function automatic string where();
    return $sformatf("port %0d", PORT);
  endfunction

  // Packets this side sends
  function automatic void push_packet(logic [3:0] kind, logic [15:0] chunk, int count, int entry, int stream);
    send_queue.push_back(header(kind, chunk, count));
    for (int word = 0; word < count; word++)
      send_queue.push_back(input_word(entry, stream, word));
    tag_entry = entry;
    tag_first = flits_launched + send_queue.size() - count;
    tag_last = flits_launched + send_queue.size();
  endfunction

  function automatic void push_junk(logic [3:0] kind, logic [15:0] chunk, int header_count, int flits);
    send_queue.push_back(header(kind, chunk, header_count));
    for (int word = 0; word < flits; word++)
      send_queue.push_back({16{16'hDEAD ^ 16'(word)}});
  endfunction

  // Wrong headers of the header_error run, each sent once before the named entry's packet
  function automatic bit inject_header_error(int entry);
    int index;
    index = entry - phase_first(source_phase);
    if (!header_error_run || error_sent[entry])
      return 1'b0;
    if (PORT == 4 && index == 0) begin
      push_junk(TYPE_DATA, 16'h0BAD, 0, 0);
      expect_error(4, 16'h0BAD);
    end else if (PORT == 2 && index == 1) begin
      push_junk(TYPE_DATA, chunk_of(entry) ^ 16'h8000, words_of(entry), words_of(entry));
      expect_error(2, chunk_of(entry) ^ 16'h8000);
    end else if (PORT == 6 && index == 2) begin
      push_junk(TYPE_GATHER, chunk_of(entry), words_of(entry), words_of(entry));
      expect_error(6, chunk_of(entry));
    end else if (PORT == 1 && index == 3) begin
      push_junk(TYPE_DATA, chunk_of(entry), words_of(entry) - 1, words_of(entry) - 1);
      expect_error(1, chunk_of(entry));
    end else if (PORT == 0 && index == 1) begin
      // A count above 256 is malformed, so the header goes alone
      push_junk(TYPE_DATA, chunk_of(entry), 300, 0);
      expect_error(0, chunk_of(entry));
    end else if (PORT == 3 && index == 1) begin
      push_junk(TYPE_RESULT, chunk_of(entry) ^ 16'h4000, 5, 5);
      expect_error(3, chunk_of(entry) ^ 16'h4000);
    end else if (PORT == 5 && index == 1) begin
      push_junk(4'd9, 16'h0ABC, 3, 3);
      expect_error(5, 16'h0ABC);
    end else begin
      return 1'b0;
    end
    error_sent[entry] = 1'b1;
    return 1'b1;
  endfunction

  // Fill the send queue with the next packet
  function automatic void refill();
    int count;
    int entry;
    if (inject_lengths[PORT].size() > 0) begin
      count = inject_lengths[PORT].pop_front();
      for (int flit = 0; flit < count; flit++)
        send_queue.push_back(inject_flits[PORT].pop_front());
      return;
    end
    if (abandon[PORT] || phase_go < 0)
      return;
    if (source_phase != phase_go) begin
      source_phase = phase_go;
      source_next = phase_first(phase_go);
      gather_entry.delete();
      gather_cycle.delete();
    end
    if (PORT == 7) begin
      if (gather_entry.size() > 0 && gather_cycle[0] <= cycle) begin
        entry = gather_entry.pop_front();
        void'(gather_cycle.pop_front());
        push_packet(TYPE_GATHER, chunk_of(entry), words_of(entry), entry, STREAM_DOWNSTREAM);
      end
      return;
    end
    while (source_next < phase_end(source_phase) && !port_receives(PORT, source_next))
      source_next++;
    if (source_next >= phase_end(source_phase))
      return;
    entry = source_next;
    if (inject_header_error(entry))
      return;
    push_packet(receive_type(PORT), chunk_of(entry), words_of(entry), entry, PORT < 6 ? PORT : STREAM_UPSTREAM);
    source_next++;
  endfunction

  // A flit from the port, framed into packets and checked against the vectors
  function automatic void receive_flit(logic [255:0] data);
    logic [3:0]   kind;
    logic [15:0]  chunk;
    int           count;
    int           entry;
    int           found;
    logic [255:0] expected;

    if (port_credits <= 0)
      fail($sformatf("%s sent a flit without a transmit credit", where()));
    port_credits--;
    tx_buffer++;
    activity++;
    flits_received++;
    flits_taken[PORT]++;

    if (!in_packet) begin
      kind = data[3:0];
      chunk = data[31:16];
      count = int'(data[40:32]);
      if (data[15:4] != 0 || data[255:41] != 0)
        fail($sformatf("%s header %h has reserved bits set", where(), data[63:0]));
      if (kind != transmit_type(PORT))
        fail($sformatf("%s sent a header of type %0d, expected type %0d", where(), kind, transmit_type(PORT)));
      if (count < 1 || count > 256)
        fail($sformatf("%s sent a header with count %0d", where(), count));
      found = -1;
      entry = rx_next[PORT];
      while (entry < entries && phase_of(entry) <= phase_started) begin
        if (port_transmits(PORT, entry)) begin
          if (chunk_of(entry) == chunk) begin
            found = entry;
            break;
          end
          if (entry >= abandoned_limit)
            break;
        end
        entry++;
      end
      if (found < 0)
        fail($sformatf("%s sent a header for chunk %04h, not the next one expected (entry %0d, chunk %04h)",
                       where(), chunk, rx_next[PORT], rx_next[PORT] < entries ? chunk_of(rx_next[PORT]) : 16'h0));
      if (count != words_of(found))
        fail($sformatf("%s sent chunk %04h with count %0d, expected %0d", where(), chunk, count, words_of(found)));
      in_packet = 1'b1;
      packet_entry = found;
      packet_word = 0;
      packet_count = count;
      packet_padded = 1'b0;
      packet_cut = 1'b0;
      rx_headers_seen[PORT]++;
      rx_packet_entry[PORT] = found;
      rx_packet_words[PORT] = 0;
      receive_idle[PORT] = 1'b0;

      // The downstream package returns GATHER cut-through, a fixed time after the REDUCE header
      if (PORT == 7 && !abandon[PORT]) begin
        reduce_words[found] = 0;
        gather_entry.push_back(found);
        gather_cycle.push_back(cycle + longint'(gather_delay[found]));
      end
      if (PORT == 7) begin
        reduce_header_cycle[found] = cycle;
        reduce_header_flits[found] = flits_received - 1;
        reduce_header_time[found] = $realtime;
        for (int port = 0; port < PORTS; port++) begin
          sent_at_header[found][port] = flits_sent[port];
          cycles_at_header[found][port] = link_cycles[port];
        end
      end
      return;
    end

    // A packet that a core reset cuts carries only zero words once the reset has had its 24 link cycles
    expected = transmit_word(PORT, packet_entry, packet_word);
    if (packet_cut && data != '0) begin
      fail($sformatf("%s chunk %04h word %0d of %0d: a word from before the core reset left the port %0d link edges after core_rst_n fell%s",
                     where(), chunk_of(packet_entry), packet_word, packet_count, core_fall_edges,
                     data == expected ? "" : lane_difference(data, expected)));
    end else if (!packet_padded && data == expected) begin
      last_word_time[PORT] = $realtime;
      if (PORT < 6)
        result_words[PORT]++;
    end else if (packet_entry < abandoned_limit && data == '0) begin
      packet_padded = 1'b1;
    end else begin
      fail($sformatf("%s chunk %04h word %0d of %0d:%s", where(), chunk_of(packet_entry), packet_word, packet_count,
                     packet_padded ? " data after zero padding" : lane_difference(data, expected)));
    end
    packet_word++;
    rx_packet_words[PORT] = packet_word;
    reduce_words[packet_entry] = packet_padded || packet_cut ? MAX_WORDS : packet_word;
    if (reset_at_flit[PORT] && packet_word >= 4 && packet_word < packet_count - 2) begin
      reset_at_flit[PORT] = 1'b0;
      reset_now = 1'b1;
    end
    if (packet_word == packet_count) begin
      in_packet = 1'b0;
      receive_idle[PORT] = 1'b1;
      rx_next[PORT] = packet_entry + 1;
      if (packet_padded || packet_cut) begin
        padded_packets++;
        padded_on[PORT]++;
      end
    end
  endfunction

  // The link reset clears the credits and framing of both sides, and a rate change in progress
  function automatic void enter_reset();
    credits = 0;
    port_credits = 0;
    tx_owed = 0;
    tx_buffer = 0;
    drain_count = 0;
    quiet_edges = 0;
    send_queue.delete();
    launch_cycles.delete();
    gather_entry.delete();
    gather_cycle.delete();
    if (in_packet && packet_entry >= abandoned_limit)
      fail($sformatf("%s was reset inside chunk %04h, which is not abandoned", where(), chunk_of(packet_entry)));
    in_packet = 1'b0;
    receive_idle[PORT] = 1'b1;
    link_up[PORT] = 1'b0;
    rx_credits[PORT] = 0;
    rate_busy[PORT] = 1'b0;
    rate_bounce[PORT] = 1'b0;
    rate_request[PORT] = -1;
    bounced = 1'b0;
    reset_countdown = 0;
    state = IN_RESET;
    reset_edges = 0;
    ready_low_edges = -1;
  endfunction

  // Launch one flit from the send queue, when a credit allows
  function automatic bit launch(output logic [255:0] data);
    if (send_queue.size() == 0 || credits <= 0)
      return 1'b0;

    // A GATHER word never overtakes the REDUCE word of the same index
    if (PORT == 7 && tag_entry >= 0 && flits_launched + 1 > tag_first
        && longint'(reduce_words[tag_entry]) <= flits_launched - tag_first)
      return 1'b0;
    data = send_queue.pop_front();
    if (PORT == ctrl_port && data == ctrl_mark) begin
      ctrl_time = $realtime;
      ctrl_port = -1;
    end
    credits--;
    activity++;
    flits_sent[PORT]++;
    flits_launched++;
    launch_cycles.push_back(cycle);
    grant_edges = -1;
    if (tag_entry >= 0 && flits_launched == tag_first)
      packet_start_time[PORT][tag_entry] = $realtime;
    if (tag_entry >= 0 && flits_launched == tag_last)
      packet_end_time[PORT][tag_entry] = $realtime;
    return 1'b1;
  endfunction

  // A packet that must start at exactly this edge: the access after the core reset, or one inside it
  function automatic void start_now(bit early);
    logic [255:0] flits [$];
    string        what;
    flits = early ? window_flits[PORT] : release_flits[PORT];
    if (!early)
      what = "its access in the first cycle after the core reset";
    else if (window_edge[PORT] <= CORE_RESET_DISCARD)
      what = "a packet inside the core reset";
    else
      what = "a packet that the port may take or discard";
    if (send_queue.size() != 0 || credits <= 0)
      fail($sformatf("%s could not start %s at link edge %0d after core_rst_n rose: %0d credits, %0d flits queued (testbench timing)",
                     where(), what, core_rise_edges, credits, send_queue.size()));
    tag_entry = -1;
    foreach (flits[index])
      send_queue.push_back(flits[index]);
    if (early) begin
      window_flits[PORT].delete();
      window_packet_done[PORT] = 1'b1;
    end else begin
      release_flits[PORT].delete();
      release_access_done[PORT] = 1'b1;
    end
    note($sformatf("%s starts %s at link edge %0d after core_rst_n rose", where(), what, core_rise_edges));
  endfunction

  // A header, with its data flits, that must start at exactly this edge after the CTRL flit
  function automatic void start_stray();
    int count;
    if (send_queue.size() != 0 || credits <= 0)
      fail($sformatf("%s could not send a header at link edge %0d after the CTRL flit: %0d credits, %0d flits queued (testbench timing)",
                     where(), stray_count, credits, send_queue.size()));
    tag_entry = -1;
    count = stray_lengths[PORT].pop_front();
    void'(stray_edges[PORT].pop_front());
    for (int flit = 0; flit < count; flit++)
      send_queue.push_back(stray_flits[PORT].pop_front());
  endfunction

  // Outputs are sampled half a cycle before the edge that takes them, which
  // in a zero-delay simulation is the value launched by the previous edge
  task automatic edge_step(logic ready, logic credit, logic valid, logic [255:0] data);
    logic         drive_valid;
    logic [255:0] drive_data;
    logic         drive_credit;
    logic         drive_rate;
    logic         drive_reset_n;
    bit           count_outputs;

    cycle++;
    drive_valid = 1'b0;
    drive_data = {8{32'(cycle) ^ 32'hA5A5_0000}};
    drive_credit = 1'b0;
    drive_rate = lnk_rate;
    drive_reset_n = lnk_rst_n;
    count_outputs = 1'b0;

    // Link edges since core_rst_n last fell and rose
    if (!core_reset_n && !core_low) begin
      core_low = 1'b1;
      core_fall_edges = 0;
      core_rise_edges = -1;
    end else if (core_reset_n && core_low) begin
      core_low = 1'b0;
      core_rise_edges = 0;
    end
    if (core_fall_edges >= 0 && core_fall_edges < 1000000)
      core_fall_edges++;
    if (core_rise_edges >= 0 && core_rise_edges < 1000000)
      core_rise_edges++;
    if (core_low && core_fall_edges > 8 && credit && state != IN_RESET)
      fail($sformatf("%s granted a receive credit while the core was in reset", where()));
    if (core_fall_edges == CORE_RESET_END && in_packet && !packet_padded)
      packet_cut = 1'b1;

    if (ctrl_time != stray_base) begin
      stray_base = ctrl_time;
      stray_count = 0;
    end
    if (stray_base >= 0.0 && $realtime > stray_base)
      stray_count++;
    if (stray_lengths[PORT].size() > 0 && stray_base >= 0.0 && stray_count > stray_edges[PORT][0])
      fail($sformatf("%s missed its header at link edge %0d after the CTRL flit (testbench timing)", where(),
                     stray_edges[PORT][0]));

    // The link reset of a reset during a rate change falls one link cycle after lnk_rate changes
    if (reset_countdown > 0) begin
      reset_countdown--;
      if (reset_countdown == 0) begin
        if (!ready)
          note($sformatf("%s dropped lnk_clk_ready within one link cycle of the rate change", where()));
        link_hold[PORT] = 1'b1;
        note($sformatf("%s asserts lnk_rst_n during its rate change, before lnk_clk_ready falls", where()));
      end
    end

    if (link_hold[PORT] && state != IN_RESET) begin
      enter_reset();
      drive_reset_n = 1'b0;
    end

    case (state)
      IN_RESET: begin
        reset_edges++;
        if (reset_edges > 8 && (ready || credit || valid))
          fail($sformatf("%s drives lnk_clk_ready %b rx_credit %b tx_valid %b 8 link edges into its link reset", where(),
                         ready, credit, valid));
        if (!ready && ready_low_edges < 0)
          ready_low_edges = 0;
        if (ready_low_edges >= 0)
          ready_low_edges++;
        if (!link_hold[PORT] && ready_low_edges > RESET_HOLD) begin
          drive_reset_n = 1'b1;
          state = WAIT_UP;
          wait_edges = 0;
          sample_clock = int'(lnk_rate);
        end
      end
      WAIT_UP: begin
        if (ready) begin
          state = UP;
          link_up[PORT] = 1'b1;
          ready_rises[PORT]++;
          tx_owed += tx_credit_limit[PORT];
          count_outputs = 1'b1;
          grant_edges = core_low || core_rise_edges <= CORE_RESET_END ? -1 : 0;
        end else begin
          if (credit || valid)
            fail($sformatf("%s sent a credit or flit before lnk_clk_ready rose", where()));
          wait_edges++;
          if (wait_edges > 200)
            fail($sformatf("%s did not raise lnk_clk_ready within 200 link cycles of the reset release", where()));
        end
      end
      UP: begin
        if (!ready) begin
          fail($sformatf("%s dropped lnk_clk_ready with no rate change or link reset", where()));
        end else begin
          if (quiet_edges > 0) begin
            quiet_edges--;
            if (credit || valid)
              fail($sformatf("%s sent a credit or flit in the first two link cycles after lnk_clk_ready rose", where()));
          end
          count_outputs = 1'b1;
        end
      end
      RATE_WAIT_LOW, RATE_WAIT_FALL: begin
        if (ready) begin
          count_outputs = 1'b1;
          wait_edges++;
          if (wait_edges > RATE_FALL_LIMIT)
            fail($sformatf("%s kept lnk_clk_ready high %0d link cycles after %s", where(), RATE_FALL_LIMIT,
                           state == RATE_WAIT_LOW ? "lnk_rate changed" : "it rose on the clock that lnk_rate no longer selects"));
        end else begin
          if (credit || valid)
            fail($sformatf("%s sent a credit or flit as lnk_clk_ready fell", where()));
          wait_edges = 0;

          // The controller holds lnk_rate until it sees lnk_clk_ready fall, and only then changes it back
          if (state == RATE_WAIT_LOW && rate_bounce[PORT]) begin
            drive_rate = ~lnk_rate;
            bounced = 1'b1;
            note($sformatf("%s changes lnk_rate back to %0d once lnk_clk_ready has fallen", where(), drive_rate));
          end
          sample_clock = int'(drive_rate);
          state = RATE_WAIT_HIGH;
        end
      end
      RATE_WAIT_HIGH: begin
        if (!ready) begin
          if (credit || valid)
            fail($sformatf("%s sent a credit or flit with lnk_clk_ready low during a rate change", where()));
          wait_edges++;
          if (wait_edges > 100)
            fail($sformatf("%s did not raise lnk_clk_ready within 100 cycles of the new clock", where()));
        end else if (bounced && ready_rise_clock != sample_clock) begin
          // Raised on the clock of the first change, so a second fall and rise follow
          if (credit || valid)
            fail($sformatf("%s sent a credit or flit in the first two link cycles after lnk_clk_ready rose", where()));
          note($sformatf("%s raised lnk_clk_ready on the clock that lnk_rate no longer selects; waiting for a second fall and rise",
                         where()));
          sample_clock = ready_rise_clock;
          bounced = 1'b0;
          state = RATE_WAIT_FALL;
          wait_edges = 0;
        end else begin
          if (credit || valid)
            fail($sformatf("%s sent a credit or flit in the first two link cycles after lnk_clk_ready rose", where()));
          wait_edges = 0;
          state = UP;
          quiet_edges = 1;
          bounced = 1'b0;
          rate_busy[PORT] = 1'b0;
          rate_bounce[PORT] = 1'b0;
          ready_rises[PORT]++;
        end
      end
      default: ;
    endcase

    if (count_outputs) begin
      if (credit) begin
        credits++;
        if (launch_cycles.size() > 0) begin
          loop_cycles[PORT] += cycle - launch_cycles[0];
          loop_count[PORT]++;
          if (cycle - launch_cycles[0] < loop_min[PORT])
            loop_min[PORT] = cycle - launch_cycles[0];
          void'(launch_cycles.pop_front());
        end
        if (credits > DEPTH)
          fail($sformatf("%s granted a receive credit beyond DEPTH (%0d)", where(), DEPTH));
      end

      // After a link reset the port grants one credit a cycle up to DEPTH
      if (grant_edges >= 0) begin
        grant_edges++;
        if (credits == DEPTH)
          grant_edges = -1;
        else if (grant_edges > 2 * DEPTH)
          fail($sformatf("%s granted only %0d receive credits in the %0d link cycles after lnk_clk_ready rose", where(),
                         credits, 2 * DEPTH));
      end
      if (valid)
        receive_flit(data);
    end

    // Link reset at a transmit data flit, held for the shortest time allowed
    if (reset_now) begin
      reset_now = 1'b0;
      link_hold[PORT] = 1'b1;
      enter_reset();
      reset_edges = 1;
      drive_reset_n = 1'b0;
      note($sformatf("%s asserts lnk_rst_n at the edge that took a transmit data flit", where()));
    end

    if (state == UP && rate_request[PORT] >= 0 && rate_request[PORT] != int'(lnk_rate)) begin
      drive_rate = 1'(rate_request[PORT]);
      rate_request[PORT] = -1;
      rate_busy[PORT] = 1'b1;
      state = RATE_WAIT_LOW;
      wait_edges = 0;
      bounced = 1'b0;
      if (reset_in_rate[PORT]) begin
        reset_in_rate[PORT] = 1'b0;
        reset_countdown = 1;
      end
    end else if (state == UP && rate_request[PORT] >= 0) begin
      rate_request[PORT] = -1;
    end

    if (state == UP) begin
      if (tx_buffer > 0 && !tx_hold[PORT]) begin
        if (drain_count >= tx_drain_gap[PORT]) begin
          tx_buffer--;
          tx_owed++;
          drain_count = 0;
        end else begin
          drain_count++;
        end
      end
      if (tx_owed > 0) begin
        drive_credit = 1'b1;
        tx_owed--;
        port_credits++;
      end

      if (stray_lengths[PORT].size() > 0 && stray_base >= 0.0 && stray_count == stray_edges[PORT][0])
        start_stray();

      // Packets timed against the end of the core reset
      if (window_flits[PORT].size() > 0 && core_rise_edges == window_edge[PORT])
        start_now(1'b1);
      if (release_flits[PORT].size() > 0 && core_rise_edges == CORE_RESET_END)
        start_now(1'b0);
      if (send_queue.size() == 0 && release_flits[PORT].size() == 0 && window_flits[PORT].size() == 0) begin
        tag_entry = -1;
        refill();
      end
      drive_valid = launch(drive_data);
    end
    rx_credits[PORT] = credits;
    link_cycles[PORT] = cycle;
    source_idle[PORT] = send_queue.size() == 0 && inject_lengths[PORT].size() == 0 && release_flits[PORT].size() == 0
                        && window_flits[PORT].size() == 0 && stray_lengths[PORT].size() == 0;

    #0.1;
    lnk_rst_n = drive_reset_n;
    lnk_rate = drive_rate;
    rx_valid = drive_valid;
    rx_data = drive_data;
    tx_credit = drive_credit;
  endtask

  initial begin
    logic [258:0] sampled;
    lnk_rst_n = 1'b0;
    lnk_rate = 1'b0;
    rx_valid = 1'b0;
    rx_data = '0;
    tx_credit = 1'b0;
    state = IN_RESET;
    cycle = 0;
    credits = 0;
    port_credits = 0;
    tx_owed = 0;
    tx_buffer = 0;
    drain_count = 0;
    reset_edges = 0;
    ready_low_edges = -1;
    reset_countdown = 0;
    reset_now = 1'b0;
    bounced = 1'b0;
    core_low = 1'b0;
    core_fall_edges = -1;
    core_rise_edges = -1;
    stray_base = -1.0;
    stray_count = 0;
    grant_edges = -1;
    flits_received = 0;
    flits_launched = 0;
    tag_entry = -1;
    tag_first = 0;
    tag_last = 0;
    source_phase = -1;
    source_next = 0;
    in_packet = 1'b0;
    packet_entry = 0;
    packet_word = 0;
    packet_count = 0;
    packet_padded = 1'b0;
    packet_cut = 1'b0;
    quiet_edges = 0;
    wait_edges = 0;
    sample_clock = 0;
    header_error_run = 1'b0;
    foreach (error_sent[entry]) begin
      error_sent[entry] = 1'b0;
      reduce_words[entry] = 0;
    end
    wait (setup_done);
    header_error_run = test_name == "header_error";
    lnk_rate = 1'(rate_initial[PORT]);
    sample_clock = rate_initial[PORT];
    receive_idle[PORT] = 1'b1;
    source_idle[PORT] = 1'b1;
    forever begin
      if (sample_clock != 0) begin
        @(negedge lnk_c_clk);
        sampled = {lnk_clk_ready, rx_credit, tx_valid, tx_data};
        @(posedge lnk_c_clk);
      end else begin
        @(negedge lnk_f_clk);
        sampled = {lnk_clk_ready, rx_credit, tx_valid, tx_data};
        @(posedge lnk_f_clk);
      end
      edge_step(sampled[258], sampled[257], sampled[256], sampled[255:0]);
    end
  end

endmodule
