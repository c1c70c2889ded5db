// The event queue holds eight events for the fabric switch in a circular
// store, from which a head register drives the event pins. It takes one event
// a cycle, a port reset first, then the done events, then header errors round
// robin through a stage register. When the queue is full, done events wait
// and error events are dropped, which sets the lost bit of the next event.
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

  logic [7:0]        error_pending;
  logic [7:0][15:0]  error_chunk;
  logic [7:0]        error_arrival;
  logic [7:0]        error_slot_free;
  logic [2:0]        last_error;
  logic [7:0]        error_pick;
  logic [2:0]        error_index;
  logic              error_any;
  logic              stage_valid;
  logic [2:0]        stage_port;
  logic [15:0]       stage_chunk;
  logic              stage_load;

  logic [3:0]        count;
  logic              full;
  logic              lost;

  logic              push;
  logic              error_push;
  logic [63:0]       push_data;
  logic              drop;
  logic              pop;

  logic [STORE-1:0][PACKED-1:0] store;
  logic [STORE-1:0]  store_load;
  logic [PACKED-1:0] push_packed;
  logic [PACKED-1:0] head;
  logic              unused_reserved;
  logic [2:0]        write_slot;
  logic [2:0]        read_slot;
  logic [3:0]        store_count;
  logic              store_write;
  logic              store_read;
  logic              head_load;

  assign full = (count == 4'd8);
  assign error_arrival = header_valid & header_error;
  assign error_slot_free = ~error_pending | (error_pick & {8{stage_load}});

  // Error arbitration
  always_comb begin
    error_pick = '0;
    error_index = last_error;
    for (int offset = 8; offset >= 1; offset--) begin
      if (error_pending[3'(last_error + 3'(offset))]) begin
        error_index = 3'(last_error + 3'(offset));
      end
    end
    error_any = |error_pending;
    if (error_any)
      error_pick[error_index] = 1'b1;
  end

  // Source selection
  always_comb begin
    push = 1'b0;
    error_push = 1'b0;
    push_data = '0;
    done_ready = 1'b0;
    final_ready = 1'b0;
    if (!full) begin
      if (reset_valid) begin
        push = 1'b1;
        push_data = reset_data;
      end else if (done_valid) begin
        push = 1'b1;
        push_data = done_data;
        done_ready = 1'b1;
      end else if (final_valid) begin
        push = 1'b1;
        push_data = final_data;
        final_ready = 1'b1;
      end else if (stage_valid) begin
        push = 1'b1;
        error_push = 1'b1;
        push_data[3:0] = EVENT_HEADER_ERROR;
        push_data[7:4] = {1'b0, stage_port};
        push_data[39:24] = stage_chunk;
      end
    end
    push_data[63] = lost;
  end

  // Dropped errors
  // Errors are dropped while the queue is full, and also when a port reports
  // a second error before its first one has been queued.
  always_comb begin
    drop = 1'b0;
    if (full) begin
      drop = reset_valid | stage_valid | (|error_pending) | (|error_arrival);
    end else begin
      drop = |(error_arrival & error_pending & ~(error_pick & {8{stage_load}}));
    end
  end

  // Error staging
  // The round robin picks a pending error into a stage register, which
  // keeps the eight-way choice out of the push cycle.
  assign stage_load = error_any & (!stage_valid | error_push) & !full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pending <= '0;
      last_error <= 3'd7;
      lost <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      if (full) begin
        error_pending <= '0;
        stage_valid <= 1'b0;
      end else begin
        for (int i = 0; i < 8; i++) begin
          if (error_arrival[i] && error_slot_free[i])
            error_pending[i] <= 1'b1;
          else if (stage_load && error_pick[i])
            error_pending[i] <= 1'b0;
        end
        if (stage_load) begin
          last_error <= error_index;
          stage_valid <= 1'b1;
        end else if (error_push) begin
          stage_valid <= 1'b0;
        end
      end
      if (drop)
        lost <= 1'b1;
      else if (push)
        lost <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (error_arrival[i] && error_slot_free[i])
        error_chunk[i] <= header_chunk[i];
    end
    if (stage_load) begin
      stage_port <= error_index;
      stage_chunk <= error_chunk[error_index];
    end
  end

  // Queue occupancy
  assign pop = evt_valid & evt_ready;
  assign head_load = !evt_valid | pop;
  assign store_read = head_load & (store_count != 4'd0);
  assign store_write = push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
      store_count <= 4'd0;
      write_slot <= 3'd0;
      read_slot <= 3'd0;
      evt_valid <= 1'b0;
    end else begin
      count <= count + 4'(push) - 4'(pop);
      store_count <= store_count + 4'(store_write) - 4'(store_read);
      if (store_write)
        write_slot <= write_slot + 3'd1;
      if (store_read)
        read_slot <= read_slot + 3'd1;
      if (head_load)
        evt_valid <= store_read;
    end
  end

  // Event storage
  // Only the fields that can be nonzero are stored: code, port, chunk,
  // index and the lost bit.
  assign push_packed = {push_data[63], push_data[48:40], push_data[39:24], push_data[7:0]};
  assign unused_reserved = ^{push_data[62:49], push_data[23:8]};

  for (genvar j = 0; j < STORE; j++) begin : entry
    assign store_load[j] = store_write & (write_slot == 3'(j));

    are_enable_register #(
      .WIDTH (PACKED)
    ) store_register (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (store_load[j]),
      .d       (push_packed),
      .q       (store[j])
    );
  end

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
