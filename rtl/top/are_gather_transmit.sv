// The gather transmit unit handles the gather lap. It writes the global sum
// that arrives on P7 (roles FIRST and MIDDLE) into a result-pool bank and, for
// MIDDLE, forwards each word to P6 in the same cycle. It also sends P6's
// GATHER packets in schedule order, with the words from P7 (MIDDLE) or from
// the gather reader (LAST), so a LAST chunk that is ready waits in its bank
// while P6 still forwards an earlier chunk.
module are_gather_transmit
  import are_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Run state
  input  logic             running,
  input  logic             start,
  input  logic             abandon,
  input  logic [9:0]       fetch_entry,

  // Entry table
  input  logic [7:0][15:0] slot_chunk,
  input  logic [7:0][7:0]  slot_last,
  input  logic [7:0][1:0]  slot_role,
  input  logic [7:0][1:0]  slot_pool_bank,
  input  logic [7:0]       slot_pool_valid,
  input  logic [7:0]       slot_global_done,
  input  logic [7:0]       slot_reduce_started,

  // P7 sum
  input  logic             sum_valid,
  input  logic [255:0]     sum_data,
  output logic             sum_ready,

  // Global sum for role LAST
  input  logic             stored_valid,
  input  logic [255:0]     stored_data,
  output logic             stored_take,

  // P6 transmit
  output logic             tx_valid,
  output logic [255:0]     tx_data,
  output logic             tx_header,
  input  logic             tx_ready,
  input  logic             port_up,

  // Pool write
  output logic             write_valid,
  output logic [1:0]       write_bank,
  output logic [7:0]       write_address,
  output logic [255:0]     write_data,

  // Progress
  output logic [9:0]       sum_entry,
  output logic [9:0]       transmit_entry,
  output logic             pool_request,
  output logic [2:0]       sum_slot,
  output logic             global_done_valid,
  output logic [2:0]       done_slot
);

  typedef enum logic [1:0] {
    SEND_SEEK,
    SEND_HEADER,
    SEND_DATA,
    SEND_PAD
  } send_state_t;

  send_state_t  send_state;
  logic [2:0]   transmit_slot;
  logic         transmit_present;
  logic [1:0]   transmit_role;
  logic [7:0]   transmit_word;
  logic [7:0]   transmit_last;
  logic [7:0]   pad_last;
  logic         transmit_ready;
  logic         out_free;
  logic         header_select;
  logic         stored_select;
  logic         pad_select;
  logic         load_header;
  logic         load_stored;
  logic         load_pad;
  logic         load_word;
  logic         transmit_end;

  logic         sum_present;
  logic [1:0]   sum_role;
  logic [7:0]   sum_word;
  logic         hold_valid;
  logic [255:0] hold_data;
  logic         word_valid;
  logic [255:0] word_data;
  logic         direct_take;
  logic         first_move;
  logic         middle_move;
  logic         move;
  logic         consume;
  logic         sum_end;
  logic         dropping;
  logic         hold_valid_next;
  logic         hold_load;
  logic         tx_load;
  logic [255:0] tx_next;
  logic [255:0] header;

  assign out_free = !tx_valid | tx_ready;
  assign dropping = !running | abandon;

  // Sender position
  assign transmit_slot = transmit_entry[2:0];
  assign transmit_present = running & !abandon & (transmit_entry != fetch_entry);
  assign transmit_role = slot_role[transmit_slot];
  assign transmit_last = slot_last[transmit_slot];

  // Router position
  assign sum_slot = sum_entry[2:0];
  assign sum_present = running & !abandon & (sum_entry != fetch_entry);
  assign sum_role = slot_role[sum_slot];

  // P7 word, from the hold register or straight from the pins
  assign direct_take = sum_valid & sum_ready;
  assign word_valid = hold_valid | direct_take;
  assign word_data = hold_valid ? hold_data : sum_data;

  // Routing
  assign first_move = word_valid & sum_present & (sum_role == ROLE_FIRST) & slot_pool_valid[sum_slot];
  assign middle_move = word_valid & sum_present & (sum_role == ROLE_MIDDLE) & slot_pool_valid[sum_slot] & (send_state == SEND_DATA) & (transmit_role == ROLE_MIDDLE) & out_free;
  assign move = first_move | middle_move;
  assign consume = move | (word_valid & dropping);
  assign sum_end = move & (sum_word == slot_last[sum_slot]);

  // The bank is taken once this chunk's reduce lap has started, because its
  // GATHER packet may arrive from then on.
  assign pool_request = sum_present & ((sum_role == ROLE_FIRST) | (sum_role == ROLE_MIDDLE)) & slot_reduce_started[sum_slot] & !slot_pool_valid[sum_slot];

  // Hold register
  always_comb begin
    hold_valid_next = hold_valid;
    if (dropping)
      hold_valid_next = 1'b0;
    else if (hold_valid && consume)
      hold_valid_next = 1'b0;
    else if (hold_load)
      hold_valid_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      sum_ready <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      sum_ready <= !hold_valid_next;
    end
  end

  assign hold_load = !hold_valid & direct_take & !consume;

  are_enable_register #(
    .WIDTH (256)
  ) hold_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (hold_load),
    .d       (sum_data),
    .q       (hold_data)
  );

  // Router sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_entry <= 10'd0;
      sum_word <= 8'd0;
    end else if (start) begin
      sum_entry <= 10'd0;
      sum_word <= 8'd0;
    end else if (dropping) begin
      sum_word <= 8'd0;
    end else if (sum_present && (sum_role == ROLE_SINGLE || sum_role == ROLE_LAST)) begin
      sum_entry <= sum_entry + 10'd1;
    end else if (sum_end) begin
      sum_entry <= sum_entry + 10'd1;
      sum_word <= 8'd0;
    end else if (move) begin
      sum_word <= sum_word + 8'd1;
    end
  end

  // Pool write
  // The chunk is marked complete from the write stage, one cycle after its
  // last word moves, so that no reader reaches the bank before the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      global_done_valid <= 1'b0;
    end else begin
      write_valid <= move;
      global_done_valid <= sum_end;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      write_bank <= slot_pool_bank[sum_slot];
      write_address <= sum_word;
    end
    done_slot <= sum_slot;
  end

  are_enable_register #(
    .WIDTH (256)
  ) write_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (move),
    .d       (word_data),
    .q       (write_data)
  );

  // Sender
  // A port in reset loses its transmit word and any padding, because its
  // link framing restarts with the reset.
  // MIDDLE forwards once its reduce lap has started, LAST once the global
  // sum is in its bank. A started packet is completed with zero words after
  // an abandon.
  assign transmit_ready = (transmit_role == ROLE_MIDDLE) ? slot_reduce_started[transmit_slot] : slot_global_done[transmit_slot];
  assign header_select = transmit_present & (send_state == SEND_HEADER);
  assign stored_select = transmit_present & (send_state == SEND_DATA) & (transmit_role == ROLE_LAST) & stored_valid;
  assign pad_select = (send_state == SEND_PAD);
  assign load_header = header_select & out_free;
  assign load_stored = stored_select & out_free;
  assign load_pad = pad_select & out_free;
  assign load_word = load_stored | middle_move;
  assign transmit_end = load_word & (transmit_word == transmit_last);
  assign stored_take = load_stored;

  always_comb begin
    header = '0;
    header[3:0] = TYPE_GATHER;
    header[31:16] = slot_chunk[transmit_slot];
    header[40:32] = {1'b0, transmit_last} + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_state <= SEND_SEEK;
      transmit_entry <= 10'd0;
      transmit_word <= 8'd0;
      pad_last <= 8'd0;
    end else begin
      if (start)
        transmit_entry <= 10'd0;
      unique case (send_state)
        SEND_SEEK: begin
          if (transmit_present) begin
            if (transmit_role == ROLE_SINGLE || transmit_role == ROLE_FIRST)
              transmit_entry <= transmit_entry + 10'd1;
            else if (transmit_ready)
              send_state <= SEND_HEADER;
          end
        end
        SEND_HEADER: begin
          if (abandon || !running)
            send_state <= SEND_SEEK;
          else if (load_header) begin
            send_state <= SEND_DATA;
            transmit_word <= 8'd0;
          end
        end
        SEND_DATA: begin
          if (abandon || !running) begin
            send_state <= SEND_PAD;
            pad_last <= transmit_last;
          end else if (transmit_end) begin
            send_state <= SEND_SEEK;
            transmit_entry <= transmit_entry + 10'd1;
          end else if (load_word) begin
            transmit_word <= transmit_word + 8'd1;
          end
        end
        SEND_PAD: begin
          if (!port_up) begin
            send_state <= SEND_SEEK;
          end else if (load_pad) begin
            transmit_word <= transmit_word + 8'd1;
            if (transmit_word == pad_last)
              send_state <= SEND_SEEK;
          end
        end
        default: begin
          send_state <= SEND_SEEK;
        end
      endcase
    end
  end

  // Transmit register
  always_ff @(posedge clk) begin
    if (!rst_n || !port_up) begin
      tx_valid <= 1'b0;
      tx_header <= 1'b0;
    end else if (out_free) begin
      tx_valid <= load_header | load_word | load_pad;
      tx_header <= load_header;
    end
  end

  assign tx_load = out_free & (load_header | load_word | load_pad);

  // The word is picked without out_free, which only opens the load, so P6's
  // late ready reaches the clock gate's enable and none of the 256 data
  // inputs. Whenever the register loads, out_free is 1 and the pick is the
  // same.
  always_comb begin
    if (header_select)
      tx_next = header;
    else if (pad_select)
      tx_next = '0;
    else if (stored_select)
      tx_next = stored_data;
    else
      tx_next = word_data;
  end

  are_enable_register #(
    .WIDTH (256)
  ) transmit_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (tx_load),
    .d       (tx_next),
    .q       (tx_data)
  );

endmodule
