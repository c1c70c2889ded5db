package are_tb_pkg;

  import are_pkg::*;

  localparam int PORTS = 8;
  localparam int DEPTH = 8;
  localparam int STREAM_UPSTREAM = 6;
  localparam int STREAM_DOWNSTREAM = 7;
  localparam int POOL_SIZE = 4096;
  localparam int MAX_ENTRIES = 512;
  localparam int MAX_PHASES = 14;
  localparam int LINE_ENTRIES = 32;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_INPUTS = 4096;

  // Link cycles of the interface specification, Resets and Rate change
  localparam int CORE_RESET_END = 24;
  localparam int CORE_RESET_DISCARD = 12;
  localparam int RESET_HOLD = 16;
  localparam int RATE_FALL_LIMIT = 16;

  // Link cycles from a REDUCE header on P7 to the GATHER header back, for a LAST package downstream
  localparam int GATHER_ROUND_TRIP = 31;

  // Every NaN result carries this pattern; the reference model holds the same constant
  localparam logic [15:0] CANONICAL_NAN = 16'h7FC0;

  // Vectors from tests/cases
  logic [15:0]  lanes [POOL_SIZE];
  logic [63:0]  schedule_lines [LINE_ENTRIES + MAX_ENTRIES];
  logic [255:0] expect_words [MAX_WORDS];
  logic [255:0] input_words [MAX_INPUTS];
  int           expect_offset [MAX_ENTRIES];
  int           input_offset [MAX_ENTRIES];
  string        test_name;
  int           salt = 0;
  int           explicit_inputs = 0;
  int           phases = 0;
  int           entries = 0;
  bit           setup_done = 1'b0;

  // Sequencer to link models
  int           phase_go = -1;
  int           phase_started = -1;
  bit           abandon [PORTS];
  int           abandoned_limit = 0;
  bit           link_hold [PORTS];
  int           rate_initial [PORTS];
  int           rate_request [PORTS];
  bit           rate_bounce [PORTS];
  int           tx_credit_limit [PORTS];
  int           tx_drain_gap [PORTS];
  int           gather_delay [MAX_ENTRIES];
  logic [255:0] inject_flits [PORTS][$];
  int           inject_lengths [PORTS][$];
  bit           core_reset_n = 1'b0;
  bit           tx_hold [PORTS];
  bit           reset_in_rate [PORTS];
  bit           reset_at_flit [PORTS];

  // Packets started at a given link edge after core_rst_n rises
  logic [255:0] release_flits [PORTS][$];
  logic [255:0] window_flits [PORTS][$];
  int           window_edge [PORTS];
  int           window_entry [PORTS];
  int           follow_entry [PORTS];

  // Headers sent at a given link edge after the CTRL flit that sets or clears run
  logic [255:0] ctrl_mark = '0;
  int           ctrl_port = -1;
  real          ctrl_time = -1.0;
  logic [255:0] stray_flits [PORTS][$];
  int           stray_lengths [PORTS][$];
  int           stray_edges [PORTS][$];

  // Link models to sequencer
  int           rx_credits [PORTS];
  bit           link_up [PORTS];
  bit           rate_busy [PORTS];
  bit           source_idle [PORTS];
  bit           receive_idle [PORTS];
  int           rx_next [PORTS];
  int           result_words [PORTS];
  int           rx_headers_seen [PORTS];
  int           rx_packet_entry [PORTS];
  int           rx_packet_words [PORTS];
  longint       activity = 0;
  int           padded_packets = 0;
  int           padded_on [PORTS];
  bit           release_access_done [PORTS];
  bit           window_packet_done [PORTS];
  real          release_time = 0.0;
  real          last_word_time [PORTS];
  int           ready_rises [PORTS];
  real          packet_start_time [PORTS][MAX_ENTRIES];
  real          packet_end_time [PORTS][MAX_ENTRIES];
  longint       loop_min [PORTS];
  longint       reduce_header_cycle [MAX_ENTRIES];
  longint       reduce_header_flits [MAX_ENTRIES];
  real          reduce_header_time [MAX_ENTRIES];
  longint       flits_sent [PORTS];
  longint       flits_taken [PORTS];
  longint       loop_cycles [PORTS];
  longint       loop_count [PORTS];
  longint       link_cycles [PORTS];
  longint       sent_at_header [MAX_ENTRIES][PORTS];
  longint       cycles_at_header [MAX_ENTRIES][PORTS];

  // Event expectations
  int           expected_errors_port [$];
  int           expected_errors_chunk [$];
  int           allowed_errors_port [$];
  int           allowed_errors_chunk [$];
  int           allowed_errors_seen = 0;
  int           lost_expected_entry = -1;

  bit           failed = 1'b0;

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

  // Schedule and vectors
  function automatic logic [63:0] entry_value(int entry);
    return schedule_lines[LINE_ENTRIES + entry];
  endfunction

  function automatic logic [15:0] chunk_of(int entry);
    return entry_value(entry)[15:0];
  endfunction

  function automatic int words_of(int entry);
    return int'(entry_value(entry)[23:16]) + 1;
  endfunction

  function automatic logic [1:0] role_of(int entry);
    return entry_value(entry)[25:24];
  endfunction

  function automatic int phase_first(int phase);
    return int'(schedule_lines[4 + 2 * phase]);
  endfunction

  function automatic int phase_count(int phase);
    return int'(schedule_lines[5 + 2 * phase]);
  endfunction

  function automatic int phase_end(int phase);
    return phase_first(phase) + phase_count(phase);
  endfunction

  function automatic int phase_of(int entry);
    for (int phase = 0; phase < phases; phase++)
      if (entry < phase_end(phase))
        return phase;
    return phases;
  endfunction

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [255:0] input_word(int entry, int stream, int word);
    logic [255:0] value;
    int unsigned key;
    if (explicit_inputs != 0)
      return input_words[input_offset[entry] + stream * words_of(entry) + word];
    for (int lane = 0; lane < 16; lane++) begin
      key = (32'(salt) << 24) ^ (32'(entry) << 16) ^ (32'(stream) << 12)
            ^ (32'(word) << 4) ^ 32'(lane);
      value[16 * lane +: 16] = lanes[mix(key) & (POOL_SIZE - 1)];
    end
    return value;
  endfunction

  function automatic logic [255:0] computed_word(int entry, int word);
    return expect_words[expect_offset[entry] + word];
  endfunction

  // Words that leave the engine: RESULT to the dies, REDUCE on P7, GATHER on P6
  function automatic logic [255:0] result_word(int entry, int word);
    if (role_of(entry) == ROLE_FIRST || role_of(entry) == ROLE_MIDDLE)
      return input_word(entry, STREAM_DOWNSTREAM, word);
    return computed_word(entry, word);
  endfunction

  function automatic logic [255:0] gather_out_word(int entry, int word);
    if (role_of(entry) == ROLE_MIDDLE)
      return input_word(entry, STREAM_DOWNSTREAM, word);
    return computed_word(entry, word);
  endfunction

  // Which entries use a port, and in which direction
  function automatic bit port_receives(int port, int entry);
    if (port < 6)
      return 1'b1;
    if (port == 6)
      return role_of(entry) == ROLE_MIDDLE || role_of(entry) == ROLE_LAST;
    return role_of(entry) == ROLE_FIRST || role_of(entry) == ROLE_MIDDLE;
  endfunction

  function automatic bit port_transmits(int port, int entry);
    return port_receives(port, entry);
  endfunction

  function automatic logic [3:0] transmit_type(int port);
    if (port < 6)
      return TYPE_RESULT;
    return port == 6 ? TYPE_GATHER : TYPE_REDUCE;
  endfunction

  function automatic logic [3:0] receive_type(int port);
    if (port < 6)
      return TYPE_DATA;
    return port == 6 ? TYPE_REDUCE : TYPE_GATHER;
  endfunction

  function automatic logic [255:0] transmit_word(int port, int entry, int word);
    if (port < 6)
      return result_word(entry, word);
    if (port == 6)
      return gather_out_word(entry, word);
    return computed_word(entry, word);
  endfunction

  function automatic logic [255:0] header(logic [3:0] kind, logic [15:0] chunk, int count);
    logic [255:0] flit;
    flit = '0;
    flit[3:0] = kind;
    flit[31:16] = chunk;
    flit[40:32] = 9'(count);
    return flit;
  endfunction

  function automatic logic [255:0] config_flit(logic [15:0] address, logic [63:0] data);
    logic [255:0] flit;
    flit = '0;
    flit[15:0] = address;
    flit[127:64] = data;
    return flit;
  endfunction

  // Sequencer packets for a port, taken at the next packet boundary
  function automatic void inject(int port, logic [255:0] flits [$]);
    foreach (flits[index])
      inject_flits[port].push_back(flits[index]);
    inject_lengths[port].push_back(flits.size());
  endfunction

  function automatic void config_packet(output logic [255:0] flits [$], input logic [15:0] addresses [$],
                                        input logic [63:0] values [$]);
    flits.delete();
    flits.push_back(header(TYPE_CONFIG, 16'h0, addresses.size()));
    foreach (addresses[index])
      flits.push_back(config_flit(addresses[index], values[index]));
  endfunction

  // At most 256 writes go in one packet
  function automatic void inject_config(int port, logic [15:0] addresses [$], logic [63:0] values [$]);
    logic [255:0] flits [$];
    logic [15:0]  part_addresses [$];
    logic [63:0]  part_values [$];
    foreach (addresses[index]) begin
      part_addresses.push_back(addresses[index]);
      part_values.push_back(values[index]);
      if (part_addresses.size() == 256 || index == addresses.size() - 1) begin
        config_packet(flits, part_addresses, part_values);
        inject(port, flits);
        part_addresses.delete();
        part_values.delete();
      end
    end
  endfunction

  function automatic logic [63:0] ctrl_value(int count);
    logic [63:0] value;
    value = '0;
    value[0] = 1'b1;
    value[25:16] = 10'(count);
    return value;
  endfunction

  function automatic void expect_error(int port, logic [15:0] chunk);
    expected_errors_port.push_back(port);
    expected_errors_chunk.push_back(int'(chunk));
  endfunction

  // A header that may raise HEADER_ERROR once, or be discarded with no event
  function automatic void allow_error(int port, logic [15:0] chunk);
    allowed_errors_port.push_back(port);
    allowed_errors_chunk.push_back(int'(chunk));
  endfunction

  function automatic string lane_difference(logic [255:0] got, logic [255:0] expected);
    string text;
    text = "";
    for (int lane = 0; lane < 16; lane++)
      if (got[16 * lane +: 16] != expected[16 * lane +: 16]) begin
        text = {text, $sformatf(" lane %0d %04h (expected %04h)", lane, got[16 * lane +: 16], expected[16 * lane +: 16])};
        if (expected[16 * lane +: 16] == CANONICAL_NAN && got[16 * lane + 7 +: 8] == 8'hFF && got[16 * lane +: 7] != 0)
          text = {text, " NaN not in the canonical encoding"};
      end
    return text;
  endfunction

  function automatic void load(string name);
    int expect_total;
    int input_total;
    string folder;
    test_name = name;
    folder = "tests/cases/";
    $readmemh({folder, "lanes.hex"}, lanes);
    $readmemh({folder, name, "_schedule.hex"}, schedule_lines);
    $readmemh({folder, name, "_expect.hex"}, expect_words);
    salt = int'(schedule_lines[0]);
    explicit_inputs = int'(schedule_lines[1]);
    phases = int'(schedule_lines[2]);
    if (phases < 1 || phases > MAX_PHASES)
      fail($sformatf("vectors of run %s missing or unreadable (phase count %0d)", name, phases));
    entries = phase_end(phases - 1);
    expect_total = 0;
    input_total = 0;
    for (int entry = 0; entry < entries; entry++) begin
      expect_offset[entry] = expect_total;
      input_offset[entry] = input_total;
      expect_total += words_of(entry);
      input_total += 8 * words_of(entry);
    end
    if (explicit_inputs != 0)
      $readmemh({folder, name, "_inputs.hex"}, input_words);
    for (int port = 0; port < PORTS; port++) begin
      abandon[port] = 1'b0;
      link_hold[port] = 1'b1;
      rate_initial[port] = 0;
      rate_request[port] = -1;
      rate_bounce[port] = 1'b0;
      tx_credit_limit[port] = DEPTH;
      tx_drain_gap[port] = 0;
      tx_hold[port] = 1'b0;
      reset_in_rate[port] = 1'b0;
      reset_at_flit[port] = 1'b0;
      release_flits[port].delete();
      window_flits[port].delete();
      window_edge[port] = -1;
      window_entry[port] = -1;
      follow_entry[port] = -1;
      stray_flits[port].delete();
      stray_lengths[port].delete();
      stray_edges[port].delete();
      release_access_done[port] = 1'b0;
      window_packet_done[port] = 1'b0;
      last_word_time[port] = 0.0;
      ready_rises[port] = 0;
      loop_min[port] = 1000000;
      padded_on[port] = 0;
      rx_credits[port] = 0;
      link_up[port] = 1'b0;
      rate_busy[port] = 1'b0;
      source_idle[port] = 1'b1;
      receive_idle[port] = 1'b1;
      rx_next[port] = 0;
      result_words[port] = 0;
      rx_headers_seen[port] = 0;
      rx_packet_entry[port] = 0;
      rx_packet_words[port] = 0;
      flits_sent[port] = 0;
      flits_taken[port] = 0;
      loop_cycles[port] = 0;
      loop_count[port] = 0;
      link_cycles[port] = 0;
    end
    for (int entry = 0; entry < MAX_ENTRIES; entry++) begin
      gather_delay[entry] = GATHER_ROUND_TRIP;
      for (int port = 0; port < PORTS; port++) begin
        packet_start_time[port][entry] = -1.0;
        packet_end_time[port][entry] = -1.0;
      end
    end
  endfunction

endpackage
