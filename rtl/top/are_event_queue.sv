// The event queue holds eight events for the fabric switch in a circular
// store, from which a head register drives the event pins. In one cycle it
// can take a port reset, a done event and one header error from every port,
// queued in that order. When the store runs out of room the done event waits
// and the error events are dropped, which sets the lost bit of the next event
// that is queued.
module are_event_queue
  import are_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Chunk done, held until taken
  input  logic             done_valid,
  input  logic [63:0]      done_data,
  output logic             done_ready,

  // Schedule done, held until taken
  input  logic             final_valid,
  input  logic [63:0]      final_data,
  output logic             final_ready,

  // Port reset, one pulse
  input  logic             reset_valid,
  input  logic [63:0]      reset_data,

  // Header status of every port
  input  logic [7:0]       header_valid,
  input  logic [7:0]       header_error,
  input  logic [7:0][15:0] header_chunk,

  // Event pins
  output logic             evt_valid,
  output logic [63:0]      evt_data,
  input  logic             evt_ready
);

  localparam int STORE = 8;
  localparam int PACKED = 34;
  localparam int SOURCES = 10;

  // Every source but the done event can be dropped
  localparam logic [SOURCES-1:0] DROPPABLE = 10'b11_1111_1101;

  logic [7:0]        error_valid;
  logic [7:0][15:0]  error_chunk;
  logic [7:0]        error_arrival;
  logic [7:0][3:0]   error_before;
  logic [3:0]        error_total;

  logic [3:0]        room;
  logic              lost;

  logic              scheduler_valid;
  logic [63:0]       scheduler_data;
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0][PACKED-1:0] source_packed;
  logic [SOURCES-1:0][PACKED-1:0] source_word;
  logic [SOURCES-1:0][3:0] position;
  logic [SOURCES-1:0] accept;
  logic [SOURCES-1:0][2:0] target;
  logic [3:0]        early_total;
  logic [3:0]        pushes;
  logic              drop;
  logic              first_push;
  logic              pop;

  logic [STORE-1:0][PACKED-1:0] store;
  logic [STORE-1:0]  store_load;
  logic [STORE-1:0][PACKED-1:0] store_next;
  logic [PACKED-1:0] head;
  logic [2:0]        write_slot;
  logic [2:0]        read_slot;
  logic [3:0]        store_count;
  logic              store_read;
  logic              head_load;
  logic              unused_reserved;

  function automatic logic [3:0] error_count(logic [7:0] arrival, int ports);
    logic [3:0] sum;
    sum = 4'd0;
    for (int j = 0; j < ports; j++)
      sum = sum + 4'(arrival[j]);
    return sum;
  endfunction

  // Error stage
  // Each port's error is registered before the queue takes it, together with
  // the number of errors from lower ports, which keeps the far header pins
  // and the error count out of the push logic.
  assign error_arrival = header_valid & header_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= '0;
      error_before <= '0;
      error_total <= 4'd0;
    end else begin
      error_valid <= error_arrival;
      for (int i = 0; i < 8; i++)
        error_before[i] <= error_count(error_arrival, i);
      error_total <= error_count(error_arrival, 8);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (error_arrival[i])
        error_chunk[i] <= header_chunk[i];
    end
  end

  // Sources in queue order
  // CHUNK_DONE and SCHEDULE_DONE never wait at the same time, because the
  // schedule completes only after the last CHUNK_DONE is queued.
  assign scheduler_valid = done_valid | final_valid;
  assign scheduler_data = done_valid ? done_data : final_data;
  assign unused_reserved = ^{reset_data[62:49], reset_data[23:8], scheduler_data[62:49], scheduler_data[23:8]};

  always_comb begin
    source_valid[0] = reset_valid;
    source_packed[0] = {1'b0, reset_data[48:40], reset_data[39:24], reset_data[7:0]};
    source_valid[1] = scheduler_valid;
    source_packed[1] = {1'b0, scheduler_data[48:40], scheduler_data[39:24], scheduler_data[7:0]};
    for (int i = 0; i < 8; i++) begin
      source_valid[2+i] = error_valid[i];
      source_packed[2+i] = {1'b0, 9'd0, error_chunk[i], 1'b0, 3'(i), EVENT_HEADER_ERROR};
    end
  end

  // Admission
  // A source is queued when the sources ahead of it leave room. Admission is
  // in order, so once one source misses every later one misses as well.
  // Only the scheduler's source arrives late in the cycle, so every count is
  // formed from flops for both of its values and picked at the end.
  always_comb begin
    logic [3:0] ahead;
    logic [3:0] total;
    position[0] = 4'd0;
    accept[0] = reset_valid & (room != 4'd0);
    target[0] = write_slot;
    position[1] = 4'(reset_valid);
    accept[1] = scheduler_valid & (position[1] < room);
    target[1] = write_slot + 3'(reset_valid);
    for (int i = 0; i < 8; i++) begin
      ahead = 4'(reset_valid) + error_before[i];
      position[2+i] = scheduler_valid ? (ahead + 4'd1) : ahead;
      accept[2+i] = error_valid[i] & (scheduler_valid ? ((ahead + 4'd1) < room) : (ahead < room));
      target[2+i] = scheduler_valid ? (write_slot + ahead[2:0] + 3'd1) : (write_slot + ahead[2:0]);
    end
    early_total = 4'(reset_valid) + error_total;
    total = early_total + 4'd1;
    if (scheduler_valid)
      pushes = (total < room) ? total : room;
    else
      pushes = (early_total < room) ? early_total : room;
  end

  assign done_ready = accept[1] & done_valid;
  assign final_ready = accept[1] & !done_valid;
  assign drop = |(source_valid & ~accept & DROPPABLE);
  assign first_push = (pushes != 4'd0);

  // Store writes
  // The first event queued in a cycle carries the lost bit.
  always_comb begin
    for (int k = 0; k < SOURCES; k++)
      source_word[k] = source_packed[k] | {lost & (position[k] == 4'd0), {(PACKED-1){1'b0}}};
  end

  always_comb begin
    for (int j = 0; j < STORE; j++) begin
      store_load[j] = 1'b0;
      store_next[j] = '0;
      for (int k = 0; k < SOURCES; k++) begin
        if (accept[k] && target[k] == 3'(j)) begin
          store_load[j] = 1'b1;
          store_next[j] = store_next[j] | source_word[k];
        end
      end
    end
  end

  for (genvar j = 0; j < STORE; j++) begin : entry
    are_enable_register #(
      .WIDTH (PACKED)
    ) store_register (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (store_load[j]),
      .d       (store_next[j]),
      .q       (store[j])
    );
  end

  // Occupancy
  assign pop = evt_valid & evt_ready;
  assign head_load = !evt_valid | pop;
  assign store_read = head_load & (store_count != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 4'(STORE);
      store_count <= 4'd0;
      write_slot <= 3'd0;
      read_slot <= 3'd0;
      evt_valid <= 1'b0;
      lost <= 1'b0;
    end else begin
      room <= room - pushes + 4'(pop);
      store_count <= store_count + pushes - 4'(store_read);
      write_slot <= write_slot + pushes[2:0];
      if (store_read)
        read_slot <= read_slot + 3'd1;
      if (head_load)
        evt_valid <= store_read;
      if (drop)
        lost <= 1'b1;
      else if (first_push)
        lost <= 1'b0;
    end
  end

  // Head register
  // Only the fields that can be nonzero are stored: code, port, chunk,
  // index and the lost bit.
  are_enable_register #(
    .WIDTH (PACKED)
  ) head_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (store_read),
    .d       (store[read_slot]),
    .q       (head)
  );

  always_comb begin
    evt_data = '0;
    evt_data[7:0] = head[7:0];
    evt_data[39:24] = head[23:8];
    evt_data[48:40] = head[32:24];
    evt_data[63] = head[33];
  end

endmodule
