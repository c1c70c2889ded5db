// The scheduler reads each schedule entry once into a table of eight slots
// (the entry index modulo 8), hands the ports their packet descriptors and
// keeps the bank bookkeeping for the datapath units. Each unit walks the
// entries in order with its own position, so local reduce, both ring laps and
// the multicast overlap on consecutive chunks. An entry is fetched only when
// every unit has left the entry eight back. A port reset or a run=0 write
// abandons the schedule, and a drain period follows in which every sum word
// is dropped.
module are_scheduler
  import are_pkg::*;
#(
  parameter int UNITS = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Control register
  input  logic                  run,
  input  logic [9:0]            entries,
  output logic                  run_clear,

  // Schedule writes
  input  logic                  schedule_write_valid,
  input  logic [8:0]            schedule_write_address,
  input  logic [63:0]           schedule_write_data,

  // Port status
  input  logic [7:0]            port_up,

  // Descriptors
  output logic [5:0]            data_ctl_valid,
  input  logic [5:0]            data_ctl_ready,
  output logic [15:0]           data_ctl_chunk,
  output logic [8:0]            data_ctl_count,
  output logic                  reduce_ctl_valid,
  input  logic                  reduce_ctl_ready,
  output logic [15:0]           reduce_ctl_chunk,
  output logic [8:0]            reduce_ctl_count,
  output logic                  gather_ctl_valid,
  input  logic                  gather_ctl_ready,
  output logic [15:0]           gather_ctl_chunk,
  output logic [8:0]            gather_ctl_count,
  output logic [7:0]            ctl_discard,

  // Run state
  output logic                  running,
  output logic                  start,
  output logic [5:0]            unit_abandon,
  output logic                  draining,
  output logic                  events_held,
  output logic [9:0]            fetch_entry,

  // Entry table
  output logic [7:0][15:0]      slot_chunk,
  output logic [7:0][7:0]       slot_last,
  output logic [7:0][1:0]       slot_role,
  output logic [7:0]            slot_reduce_bank,
  output logic [7:0][1:0]       slot_pool_bank,
  output logic [7:0]            slot_pool_valid,
  output logic [7:0]            slot_local_done,
  output logic [7:0]            slot_global_done,
  output logic [7:0]            slot_reduce_started,
  output logic                  table_write,
  output logic [7:0]            table_write_last,
  output logic [1:0]            table_write_role,

  // Unit positions
  input  logic [UNITS-1:0][9:0] unit_entry,

  // Progress
  input  logic                  local_done_valid,
  input  logic [2:0]            local_done_slot,
  input  logic [2:0]            global_done_valid,
  input  logic [2:0][2:0]       global_done_slot,
  input  logic                  reduce_started_valid,
  input  logic [2:0]            reduce_started_slot,

  // Reduce banks
  output logic [1:0]            reduce_busy,
  input  logic                  reduce_claim_valid,
  input  logic                  reduce_claim_bank,
  input  logic [2:0]            reduce_claim_slot,
  input  logic                  reduce_release_valid,
  input  logic                  reduce_release_bank,

  // Result pool
  input  logic [2:0]            pool_request,
  input  logic [2:0][2:0]       pool_request_slot,
  input  logic [1:0]            pool_release,
  input  logic [1:0][1:0]       pool_release_bank,

  // Events
  output logic                  final_valid,
  output logic [63:0]           final_data,
  input  logic                  final_ready,
  output logic                  reset_valid,
  output logic [63:0]           reset_data
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_DRAIN
  } state_t;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_ACCESS,
    FETCH_CAPTURE,
    FETCH_ISSUE
  } fetch_state_t;

  localparam int DRAIN_CYCLES = 31;
  localparam int SLOTS = 8;

  state_t        state;
  state_t        state_next;
  logic [4:0]    drain_count;
  logic          final_pending;
  logic          abandon;
  logic          abandon_request;
  logic          abandon_clear;

  logic [7:0]    port_up_now;
  logic [7:0]    port_fall;
  logic          port_fall_any;
  logic [2:0]    fall_port;
  logic [2:0]    reset_port;
  logic          reduce_release_seen;
  logic          reduce_release_seen_bank;
  logic [1:0]    pool_release_seen;
  logic [1:0][1:0] pool_release_seen_bank;

  fetch_state_t  fetch_state;
  logic          fetch_room;
  logic          fetch_go;
  logic          fetch_read;
  logic          fetch_macro;
  logic [2:0]    fetch_slot;
  logic [15:0]   fetch_chunk;
  logic [7:0]    fetch_last;
  logic [63:0]   fetch_word;
  logic          data_ctl_free;

  logic [1:0]    schedule_enable;
  logic [1:0]    schedule_write;
  logic [1:0][7:0] schedule_address;
  logic [63:0]   schedule_data;
  logic [1:0][63:0] schedule_read_data;

  logic [9:0]    reduce_ctl_entry;
  logic [9:0]    gather_ctl_entry;
  logic [2:0]    reduce_ctl_slot;
  logic [2:0]    gather_ctl_slot;
  logic          reduce_ctl_present;
  logic          gather_ctl_present;
  logic          reduce_ctl_wanted;
  logic          gather_ctl_wanted;

  logic [3:0]    pool_busy;
  logic [3:0][1:0] pool_readers;
  logic          pool_grant;
  logic [1:0]    pool_grant_bank;
  logic [2:0]    pool_grant_slot;
  logic          pool_turn;
  logic [9:0]    pool_entry;
  logic [3:0][1:0] pool_readers_next;

  logic          all_finished;
  logic          finished;
  logic          room;
  logic [8:0]    last_entry;
  logic          unused_reserved;
  logic [2:0]    oldest_slot;
  logic          oldest_present;

  // Port reset detection
  // The fall is registered straight from the sampled port state, so the
  // abandon and the event hold start at flops. It comes in the same cycle
  // as a compare of two sampled copies would give.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_up_now <= '0;
      port_fall <= '0;
      port_fall_any <= 1'b0;
    end else begin
      port_up_now <= port_up;
      port_fall <= port_up_now & ~port_up;
      port_fall_any <= |(port_up_now & ~port_up);
    end
  end

  always_comb begin
    fall_port = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (port_fall[i])
        fall_port = 3'(i);
    end
  end

  // Run state
  assign running = (state == STATE_RUN);
  assign draining = (state == STATE_DRAIN);
  assign start = (state == STATE_IDLE) & run;

  // The abandon is registered, so its wide fan-out starts at a flop. The run
  // simply lasts one cycle longer, and no done event is queued in that cycle.
  assign abandon_request = running & !abandon & (port_fall_any | !run);
  assign events_held = abandon_request | abandon;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      abandon <= 1'b0;
    else
      abandon <= abandon_request;
  end

  // Only an abandon for a port reset clears run. One for a write of run 0 has nothing to clear, and a clear then
  // would undo a run 1 that the decoder took after the run 0.
  always_ff @(posedge clk) begin
    if (!rst_n)
      abandon_clear <= 1'b0;
    else
      abandon_clear <= abandon_request & run;
  end

  // Abandon copies
  // Each datapath unit takes the abandon from a copy of its own, because the one register reaches
  // over a thousand endpoints in every unit through a deep buffer tree. The keep stops synthesis
  // from merging the copies.
  for (genvar i = 0; i < 6; i++) begin : abandon_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        unit_abandon[i] <= 1'b0;
      else
        unit_abandon[i] <= abandon_request;
    end
  end

  always_comb begin
    state_next = state;
    run_clear = 1'b0;
    unique case (state)
      STATE_IDLE: begin
        if (run)
          state_next = STATE_RUN;
      end
      STATE_RUN: begin
        if (abandon) begin
          state_next = STATE_DRAIN;
          run_clear = abandon_clear;
        end else if (final_pending && final_ready) begin
          state_next = STATE_IDLE;
          run_clear = 1'b1;
        end
      end
      STATE_DRAIN: begin
        if (drain_count == 5'd0)
          state_next = STATE_IDLE;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      drain_count <= 5'd0;
    end else begin
      state <= state_next;
      if (abandon)
        drain_count <= 5'(DRAIN_CYCLES);
      else if (draining)
        drain_count <= drain_count - 5'd1;
    end
  end

  // Discard copies
  // Each port gets a copy of the discard register of its own, which the placer can put beside it,
  // because one register cannot reach all eight ports across the L in a cycle. The keep stops
  // synthesis from merging the copies.
  for (genvar i = 0; i < 8; i++) begin : discard_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        ctl_discard[i] <= 1'b1;
      else
        ctl_discard[i] <= (state_next != STATE_RUN);
    end
  end

  // Completion
  assign last_entry = 9'(entries - 10'd1);

  always_comb begin
    all_finished = (fetch_entry == entries);
    all_finished = all_finished & (fetch_state == FETCH_IDLE);
    all_finished = all_finished & (reduce_ctl_entry == entries);
    all_finished = all_finished & (gather_ctl_entry == entries);
    for (int u = 0; u < UNITS; u++) begin
      if (unit_entry[u] != entries)
        all_finished = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_pending <= 1'b0;
    end else if (!running || abandon || final_ready) begin
      final_pending <= 1'b0;
    end else if (finished) begin
      final_pending <= 1'b1;
    end
  end

  // The completion and room checks are registered. Both are safe one cycle
  // late, because completion only delays SCHEDULE_DONE and room only grows
  // while no fetch is under way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 1'b0;
      room <= 1'b0;
    end else begin
      finished <= running & !abandon & all_finished;
      room <= fetch_room & (fetch_state == FETCH_IDLE);
    end
  end

  assign final_valid = final_pending & !events_held;

  always_comb begin
    final_data = '0;
    final_data[3:0] = EVENT_SCHEDULE_DONE;
    final_data[39:24] = slot_chunk[last_entry[2:0]];
    final_data[48:40] = last_entry;
  end

  // Port reset event
  // The oldest chunk in flight is the one the multicast completes next. With
  // nothing fetched yet the chunk field is 0.
  assign oldest_slot = unit_entry[UNITS-1][2:0];
  assign oldest_present = (unit_entry[UNITS-1] != fetch_entry);
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_valid <= 1'b0;
      reset_port <= 3'd0;
    end else begin
      reset_valid <= running & !abandon & port_fall_any;
      reset_port <= fall_port;
    end
  end

  always_comb begin
    reset_data = '0;
    reset_data[3:0] = EVENT_PORT_RESET;
    reset_data[7:4] = {1'b0, reset_port};
    if (oldest_present)
      reset_data[39:24] = slot_chunk[oldest_slot];
    reset_data[48:40] = unit_entry[UNITS-1][8:0];
  end

  // Fetch room
  // Slot reuse waits for every unit, not only the multicast, because a
  // gather read or a skipping unit can still be on the old entry. An entry
  // is also read no earlier than its predecessor enters local reduce, so
  // the ports hold the next DATA descriptor in time while a schedule write
  // to a later entry still lands before the read.
  always_comb begin
    logic [9:0] distance;
    fetch_room = 1'b1;
    for (int u = 0; u < UNITS; u++) begin
      distance = fetch_entry - unit_entry[u];
      if (distance > 10'(SLOTS - 1))
        fetch_room = 1'b0;
    end
    distance = fetch_entry - unit_entry[0];
    if (distance > 10'd1)
      fetch_room = 1'b0;
    distance = fetch_entry - reduce_ctl_entry;
    if (distance > 10'(SLOTS - 1))
      fetch_room = 1'b0;
    distance = fetch_entry - gather_ctl_entry;
    if (distance > 10'(SLOTS - 1))
      fetch_room = 1'b0;
  end

  assign fetch_go = running & !abandon & (fetch_state == FETCH_IDLE) & (fetch_entry != entries) & room;

  // A configuration write to the same macro goes first and the read waits.
  assign fetch_read = fetch_go & !(schedule_write_valid & (schedule_write_address[8] == fetch_entry[8]));

  // Schedule macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule_enable <= '0;
      schedule_write <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        schedule_enable[m] <= 1'b0;
        schedule_write[m] <= 1'b0;
        if (schedule_write_valid && schedule_write_address[8] == 1'(m)) begin
          schedule_enable[m] <= 1'b1;
          schedule_write[m] <= 1'b1;
        end else if (fetch_read && fetch_entry[8] == 1'(m)) begin
          schedule_enable[m] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (schedule_write_valid && schedule_write_address[8] == 1'(m))
        schedule_address[m] <= schedule_write_address[7:0];
      else
        schedule_address[m] <= fetch_entry[7:0];
    end
    schedule_data <= schedule_write_data;
  end

  are_sram_256x64 schedule_low (
    .clk        (clk),
    .enable     (schedule_enable[0]),
    .write      (schedule_write[0]),
    .address    (schedule_address[0]),
    .write_data (schedule_data),
    .read_data  (schedule_read_data[0])
  );

  are_sram_256x64 schedule_high (
    .clk        (clk),
    .enable     (schedule_enable[1]),
    .write      (schedule_write[1]),
    .address    (schedule_address[1]),
    .write_data (schedule_data),
    .read_data  (schedule_read_data[1])
  );

  // Fetch sequence
  // The macro output is valid only in the cycle after the read, so the entry
  // is captured in FETCH_CAPTURE whatever else happens.
  assign fetch_slot = fetch_entry[2:0];
  assign fetch_word = schedule_read_data[fetch_macro];
  assign unused_reserved = ^fetch_word[63:26];
  assign data_ctl_free = &(~data_ctl_valid | data_ctl_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      fetch_entry <= 10'd0;
      fetch_macro <= 1'b0;
      data_ctl_valid <= '0;
    end else begin
      data_ctl_valid <= data_ctl_valid & ~data_ctl_ready;
      if (start) begin
        fetch_state <= FETCH_IDLE;
        fetch_entry <= 10'd0;
      end else if (abandon || !running) begin
        fetch_state <= FETCH_IDLE;
        data_ctl_valid <= '0;
      end else begin
        unique case (fetch_state)
          FETCH_IDLE: begin
            if (fetch_read) begin
              fetch_state <= FETCH_ACCESS;
              fetch_macro <= fetch_entry[8];
            end
          end
          FETCH_ACCESS: begin
            fetch_state <= FETCH_CAPTURE;
          end
          FETCH_CAPTURE: begin
            fetch_state <= FETCH_ISSUE;
            fetch_entry <= fetch_entry + 10'd1;
          end
          FETCH_ISSUE: begin
            if (data_ctl_free) begin
              fetch_state <= FETCH_IDLE;
              data_ctl_valid <= '1;
            end
          end
          default: begin
            fetch_state <= FETCH_IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_CAPTURE) begin
      fetch_chunk <= fetch_word[15:0];
      fetch_last <= fetch_word[23:16];
    end
    if (fetch_state == FETCH_ISSUE && data_ctl_free) begin
      data_ctl_chunk <= fetch_chunk;
      data_ctl_count <= {1'b0, fetch_last} + 9'd1;
    end
  end

  // Entry table
  assign table_write = running & (fetch_state == FETCH_CAPTURE);
  assign table_write_last = fetch_word[23:16];
  assign table_write_role = fetch_word[25:24];

  always_ff @(posedge clk) begin
    if (table_write) begin
      slot_chunk[fetch_slot] <= fetch_word[15:0];
      slot_last[fetch_slot] <= fetch_word[23:16];
      slot_role[fetch_slot] <= fetch_word[25:24];
    end
    if (reduce_claim_valid)
      slot_reduce_bank[reduce_claim_slot] <= reduce_claim_bank;
    if (pool_grant)
      slot_pool_bank[pool_grant_slot] <= pool_grant_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pool_valid <= '0;
      slot_local_done <= '0;
      slot_global_done <= '0;
      slot_reduce_started <= '0;
    end else begin
      if (pool_grant)
        slot_pool_valid[pool_grant_slot] <= 1'b1;
      if (local_done_valid)
        slot_local_done[local_done_slot] <= 1'b1;
      for (int k = 0; k < 3; k++) begin
        if (global_done_valid[k])
          slot_global_done[global_done_slot[k]] <= 1'b1;
      end
      if (reduce_started_valid)
        slot_reduce_started[reduce_started_slot] <= 1'b1;
      if (running && fetch_state == FETCH_CAPTURE) begin
        slot_pool_valid[fetch_slot] <= 1'b0;
        slot_local_done[fetch_slot] <= 1'b0;
        slot_global_done[fetch_slot] <= 1'b0;
        slot_reduce_started[fetch_slot] <= 1'b0;
      end
    end
  end

  // Ring descriptors
  assign reduce_ctl_slot = reduce_ctl_entry[2:0];
  assign gather_ctl_slot = gather_ctl_entry[2:0];
  assign reduce_ctl_present = running & !abandon & (reduce_ctl_entry != fetch_entry);
  assign gather_ctl_present = running & !abandon & (gather_ctl_entry != fetch_entry);
  assign reduce_ctl_wanted = (slot_role[reduce_ctl_slot] == ROLE_MIDDLE) | (slot_role[reduce_ctl_slot] == ROLE_LAST);
  assign gather_ctl_wanted = (slot_role[gather_ctl_slot] == ROLE_FIRST) | (slot_role[gather_ctl_slot] == ROLE_MIDDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_ctl_entry <= 10'd0;
      gather_ctl_entry <= 10'd0;
      reduce_ctl_valid <= 1'b0;
      gather_ctl_valid <= 1'b0;
    end else if (start) begin
      reduce_ctl_entry <= 10'd0;
      gather_ctl_entry <= 10'd0;
    end else if (abandon || !running) begin
      reduce_ctl_valid <= 1'b0;
      gather_ctl_valid <= 1'b0;
    end else begin
      if (reduce_ctl_ready)
        reduce_ctl_valid <= 1'b0;
      if (reduce_ctl_present) begin
        if (!reduce_ctl_wanted) begin
          reduce_ctl_entry <= reduce_ctl_entry + 10'd1;
        end else if (!reduce_ctl_valid || reduce_ctl_ready) begin
          reduce_ctl_entry <= reduce_ctl_entry + 10'd1;
          reduce_ctl_valid <= 1'b1;
        end
      end
      if (gather_ctl_ready)
        gather_ctl_valid <= 1'b0;
      if (gather_ctl_present) begin
        if (!gather_ctl_wanted) begin
          gather_ctl_entry <= gather_ctl_entry + 10'd1;
        end else if (!gather_ctl_valid || gather_ctl_ready) begin
          gather_ctl_entry <= gather_ctl_entry + 10'd1;
          gather_ctl_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reduce_ctl_present && reduce_ctl_wanted && (!reduce_ctl_valid || reduce_ctl_ready)) begin
      reduce_ctl_chunk <= slot_chunk[reduce_ctl_slot];
      reduce_ctl_count <= {1'b0, slot_last[reduce_ctl_slot]} + 9'd1;
    end
    if (gather_ctl_present && gather_ctl_wanted && (!gather_ctl_valid || gather_ctl_ready)) begin
      gather_ctl_chunk <= slot_chunk[gather_ctl_slot];
      gather_ctl_count <= {1'b0, slot_last[gather_ctl_slot]} + 9'd1;
    end
  end

  // Bank releases
  // Releases are taken one cycle late, which only frees a bank later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_release_seen <= 1'b0;
      pool_release_seen <= '0;
    end else begin
      reduce_release_seen <= reduce_release_valid;
      pool_release_seen <= pool_release;
    end
  end

  always_ff @(posedge clk) begin
    reduce_release_seen_bank <= reduce_release_bank;
    pool_release_seen_bank <= pool_release_bank;
  end

  // Reduce banks
  always_ff @(posedge clk) begin
    if (!rst_n || abandon) begin
      reduce_busy <= '0;
    end else begin
      if (reduce_release_seen)
        reduce_busy[reduce_release_seen_bank] <= 1'b0;
      if (reduce_claim_valid)
        reduce_busy[reduce_claim_bank] <= 1'b1;
    end
  end

  // Result pool allocation
  // Banks go out strictly in entry order. Only the request of the entry next
  // in turn is granted, because with eight chunks in flight the younger ones
  // could otherwise hold all four banks while an older one waits, and the
  // multicast, which frees them in entry order, would stop.
  always_comb begin
    pool_grant_bank = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (!pool_busy[b])
        pool_grant_bank = 2'(b);
    end
    pool_grant_slot = pool_entry[2:0];
    pool_turn = 1'b0;
    for (int r = 0; r < 3; r++) begin
      if (pool_request[r] && pool_request_slot[r] == pool_grant_slot)
        pool_turn = 1'b1;
    end
    pool_grant = running & !abandon & pool_turn & !(&pool_busy);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      pool_entry <= 10'd0;
    else if (pool_grant)
      pool_entry <= pool_entry + 10'd1;
  end

  // Reader counts
  // A bank holds one reader for the multicast, and a second one for the
  // gather lap when this package is last. It is free when both are done.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pool_readers_next[b] = pool_readers[b];
      for (int k = 0; k < 2; k++) begin
        if (pool_release_seen[k] && pool_release_seen_bank[k] == 2'(b))
          pool_readers_next[b] = pool_readers_next[b] - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abandon) begin
      pool_busy <= '0;
      pool_readers <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        pool_readers[b] <= pool_readers_next[b];
        if (pool_busy[b] && pool_readers_next[b] == 2'd0)
          pool_busy[b] <= 1'b0;
      end
      if (pool_grant) begin
        pool_busy[pool_grant_bank] <= 1'b1;
        pool_readers[pool_grant_bank] <= (slot_role[pool_grant_slot] == ROLE_LAST) ? 2'd2 : 2'd1;
      end
    end
  end

endmodule
