// The multicast replicator sends each chunk's global sum to the six dies. It
// reads the chunk's pool bank into a small buffer whose head register drives
// the transmit buses of P0 to P5 together, with one valid per port, and moves
// on when all six have taken the word. The RESULT header enters the buffer
// through the read stage as a read that touches no bank. CHUNK_DONE is posted
// once every port has taken the last word.
module are_multicast
  import are_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Run state
  input  logic             running,
  input  logic             start,
  input  logic             abandon,
  input  logic             draining,
  input  logic [9:0]       fetch_entry,

  // Entry table
  input  logic [7:0][15:0] slot_chunk,
  input  logic [7:0][7:0]  slot_last,
  input  logic [7:0][1:0]  slot_pool_bank,
  input  logic [7:0]       slot_global_done,

  // Gather read, which has priority on a shared bank
  input  logic             gather_read_valid,
  input  logic [1:0]       gather_read_bank,

  // Bank read
  output logic             read_valid,
  output logic [1:0]       read_bank,
  output logic [7:0]       read_address,
  input  logic [3:0][255:0] pool_data,

  // Progress
  output logic [9:0]       issue_entry,
  output logic [9:0]       done_entry,
  output logic             release_valid,
  output logic [1:0]       release_bank,

  // Transmit buses of P0 to P5
  input  logic [5:0]       port_up,
  output logic [5:0]       tx_valid,
  output logic [255:0]     tx_data,
  output logic             tx_header,
  input  logic [5:0]       tx_ready,

  // Chunk done event
  output logic             done_valid,
  output logic [63:0]      done_data,
  input  logic             done_ready
);

  typedef enum logic [1:0] {
    ISSUE_SEEK,
    ISSUE_HEADER,
    ISSUE_READ
  } issue_state_t;

  localparam int STORE = 2;

  issue_state_t issue_state;
  logic [2:0]   issue_slot;
  logic         issue_present;
  logic [7:0]   word;
  logic         credit;
  logic         blocked;
  logic         header_issue;
  logic         read_issue;
  logic         last_issue;
  logic         flush;
  logic [1:0]   occupancy;

  logic         capture_valid;
  logic         capture_header;
  logic         capture_last;
  logic [2:0]   capture_slot;
  logic [1:0]   capture_bank;
  logic [255:0] capture_data;
  logic [255:0] header;

  logic [STORE-1:0][255:0] store_data;
  logic [STORE-1:0] store_header;
  logic [STORE-1:0] store_last;
  logic [STORE-1:0] store_load;
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   store_count;
  logic         store_read;
  logic         store_write;
  logic         head_busy;
  logic         head_free;
  logic         head_load;
  logic         head_enable;
  logic [255:0] head_next;
  logic         item_valid;
  logic         item_header;
  logic         item_last;
  logic [255:0] item_data;

  logic         head_last;
  logic         packet_open;
  logic [7:0]   packet_last;
  logic [7:0]   packet_word;
  logic         pad;
  logic         pad_load;
  logic [5:0]   excluded;
  logic [5:0]   offered;
  logic         done_pending;
  logic [2:0]   done_slot;

  assign flush = abandon | draining;

  // Issue position
  assign issue_slot = issue_entry[2:0];
  assign issue_present = running & !abandon & (issue_entry != fetch_entry);

  // Issue
  // The gather reader wins a bank that both want in one cycle. The credit
  // leaves out the head, so the six far readies stay off the macro inputs.
  assign occupancy = 2'(store_count) + 2'(capture_valid);
  assign credit = (occupancy < 2'd2);
  assign blocked = gather_read_valid & (gather_read_bank == slot_pool_bank[issue_slot]);
  assign header_issue = (issue_state == ISSUE_HEADER) & credit & !flush;
  assign read_issue = (issue_state == ISSUE_READ) & credit & !blocked & !flush;
  assign last_issue = read_issue & (word == slot_last[issue_slot]);
  assign release_valid = last_issue;
  assign release_bank = slot_pool_bank[issue_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_state <= ISSUE_SEEK;
      issue_entry <= 10'd0;
      word <= 8'd0;
    end else begin
      if (start)
        issue_entry <= 10'd0;
      if (flush) begin
        issue_state <= ISSUE_SEEK;
      end else begin
        unique case (issue_state)
          ISSUE_SEEK: begin
            if (issue_present && slot_global_done[issue_slot])
              issue_state <= ISSUE_HEADER;
          end
          ISSUE_HEADER: begin
            if (header_issue) begin
              issue_state <= ISSUE_READ;
              word <= 8'd0;
            end
          end
          ISSUE_READ: begin
            if (last_issue) begin
              issue_state <= ISSUE_SEEK;
              issue_entry <= issue_entry + 10'd1;
            end else if (read_issue) begin
              word <= word + 8'd1;
            end
          end
          default: begin
            issue_state <= ISSUE_SEEK;
          end
        endcase
      end
    end
  end

  // Read stage
  assign read_valid = read_issue;
  assign read_bank = slot_pool_bank[issue_slot];
  assign read_address = word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= header_issue | read_issue;
  end

  always_ff @(posedge clk) begin
    capture_header <= header_issue;
    capture_last <= last_issue;
    capture_slot <= issue_slot;
    capture_bank <= read_bank;
  end

  always_comb begin
    header = '0;
    header[3:0] = TYPE_RESULT;
    header[31:16] = slot_chunk[capture_slot];
    header[40:32] = {1'b0, slot_last[capture_slot]} + 9'd1;
  end

  // The macro output is valid for one cycle only, so every read is captured.
  assign capture_data = capture_header ? header : pool_data[capture_bank];

  // Buffer
  assign head_busy = |tx_valid;
  assign head_free = &(~tx_valid | tx_ready);
  assign head_load = head_free & !done_pending & !pad & !flush;
  assign item_valid = (store_count != 2'd0) | capture_valid;
  assign store_read = head_load & (store_count != 2'd0);
  assign store_write = capture_valid & !flush & !(head_load & (store_count == 2'd0));

  always_comb begin
    if (store_count != 2'd0) begin
      item_header = store_header[read_slot];
      item_last = store_last[read_slot];
      item_data = store_data[read_slot];
    end else begin
      item_header = capture_header;
      item_last = capture_last;
      item_data = capture_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      store_count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      store_count <= store_count + 2'(store_write) - 2'(store_read);
      if (store_write)
        write_slot <= !write_slot;
      if (store_read)
        read_slot <= !read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (store_write) begin
      store_header[write_slot] <= capture_header;
      store_last[write_slot] <= capture_last;
    end
  end

  for (genvar j = 0; j < STORE; j++) begin : store
    assign store_load[j] = store_write & (write_slot == 1'(j));

    are_enable_register #(
      .WIDTH (256)
    ) store_register (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (store_load[j]),
      .d       (capture_data),
      .q       (store_data[j])
    );
  end

  // Head register and per-port valids
  // After an abandon, a packet whose header has been offered is completed
  // with zero words. A port in reset is left out until its packet ends,
  // because its link framing restarts with the reset.
  assign pad_load = pad & head_free;
  assign offered = ~excluded & port_up;
  assign head_enable = pad_load | (head_load & item_valid);
  assign head_next = pad ? '0 : item_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= '0;
      tx_header <= 1'b0;
      head_last <= 1'b0;
      packet_open <= 1'b0;
      packet_word <= 8'd0;
      pad <= 1'b0;
      excluded <= '0;
    end else begin
      tx_valid <= tx_valid & ~tx_ready & port_up;
      if (packet_open)
        excluded <= excluded | ~port_up;
      else
        excluded <= '0;
      if (abandon && packet_open)
        pad <= 1'b1;
      if (pad_load) begin
        tx_valid <= offered;
        tx_header <= 1'b0;
        head_last <= 1'b0;
        packet_word <= packet_word + 8'd1;
        if (packet_word == packet_last) begin
          pad <= 1'b0;
          packet_open <= 1'b0;
        end
      end else if (head_load && item_valid) begin
        tx_valid <= offered;
        tx_header <= item_header;
        head_last <= item_last;
        if (item_header) begin
          packet_open <= 1'b1;
          packet_word <= 8'd0;
        end else begin
          packet_word <= packet_word + 8'd1;
          if (item_last)
            packet_open <= 1'b0;
        end
      end
      if (flush)
        head_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && item_valid && item_header)
      packet_last <= item_data[39:32] - 8'd1;
  end

  are_enable_register #(
    .WIDTH (256)
  ) head_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (head_enable),
    .d       (head_next),
    .q       (tx_data)
  );

  // Chunk done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      done_entry <= 10'd0;
    end else begin
      if (start)
        done_entry <= 10'd0;
      if (flush) begin
        done_pending <= 1'b0;
      end else if (done_pending && done_ready) begin
        done_pending <= 1'b0;
        done_entry <= done_entry + 10'd1;
      end else if (head_busy && head_free && head_last) begin
        done_pending <= 1'b1;
      end
    end
  end

  assign done_valid = done_pending;
  assign done_slot = done_entry[2:0];

  always_comb begin
    done_data = '0;
    done_data[3:0] = EVENT_CHUNK_DONE;
    done_data[39:24] = slot_chunk[done_slot];
    done_data[48:40] = done_entry[8:0];
  end

endmodule
