// The reduce transmit unit handles the reduce lap. It routes P6's sums,
// which are received REDUCE words plus the local sum, either straight into
// P7's transmit register (MIDDLE) or into a result-pool bank (LAST), and it
// sends P7's REDUCE packets, a header and then the words from P6 or from the
// reduce reader (FIRST). P6's word passes through exactly one register here
// on its way to P7, which is the top's share of the ring cut-through.
module are_reduce_transmit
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
  input  logic [7:0]       slot_local_done,
  input  logic             table_write,
  input  logic [7:0]       table_write_last,
  input  logic [1:0]       table_write_role,

  // P6 sum
  input  logic             sum_valid,
  input  logic [255:0]     sum_data,
  output logic             sum_ready,

  // Local sum for role FIRST
  input  logic             local_valid,
  input  logic [255:0]     local_data,
  output logic             local_take,

  // P7 transmit
  output logic             tx_valid,
  output logic [255:0]     tx_data,
  output logic             tx_header,
  input  logic             tx_ready,
  input  logic             port_up,

  // Pool write for role LAST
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
  output logic [2:0]       done_slot,
  output logic             reduce_started_valid,
  output logic [2:0]       transmit_slot
);

  typedef enum logic [1:0] {
    SEND_SEEK,
    SEND_HEADER,
    SEND_DATA,
    SEND_PAD
  } send_state_t;

  send_state_t  send_state;
  logic         transmit_present;
  logic [1:0]   transmit_role;
  logic [7:0]   transmit_word;
  logic [7:0]   transmit_last;
  logic [7:0]   pad_last;
  logic         out_free;
  logic         header_select;
  logic         local_select;
  logic         pad_select;
  logic         load_header;
  logic         load_local;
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
  logic         middle_move;
  logic         last_move;
  logic         consume;
  logic         sum_end;
  logic         dropping;
  logic         hold_valid_next;
  logic         hold_load;
  logic         tx_load;
  logic [255:0] tx_next;
  logic [255:0] header;
  logic [7:0][9:0] slot_entry;
  logic         transmit_step;
  logic         sum_step;
  logic [7:0]   sum_last;

  assign out_free = !tx_valid | tx_ready;
  assign dropping = !running | abandon;

  // Entry fields from flops
  // Both positions read role and length through a registered lookup, which
  // keeps the eight-way slot select out of the word and entry counters.
  for (genvar s = 0; s < 8; s++) begin : field
    assign slot_entry[s] = {slot_role[s], slot_last[s]};
  end

  are_slot_lookup #(
    .WIDTH (10)
  ) transmit_lookup (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot        (transmit_slot),
    .step        (transmit_step),
    .restart     (start),
    .table_data  (slot_entry),
    .write_valid (table_write),
    .write_slot  (fetch_entry[2:0]),
    .write_data  ({table_write_role, table_write_last}),
    .value       ({transmit_role, transmit_last})
  );

  are_slot_lookup #(
    .WIDTH (10)
  ) sum_lookup (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot        (sum_slot),
    .step        (sum_step),
    .restart     (start),
    .table_data  (slot_entry),
    .write_valid (table_write),
    .write_slot  (fetch_entry[2:0]),
    .write_data  ({table_write_role, table_write_last}),
    .value       ({sum_role, sum_last})
  );

  // Sender position
  assign transmit_slot = transmit_entry[2:0];
  assign transmit_present = running & !abandon & (transmit_entry != fetch_entry);

  // Router position
  assign sum_slot = sum_entry[2:0];
  assign sum_present = running & !abandon & (sum_entry != fetch_entry);

  // P6 word, from the hold register or straight from the pins
  assign direct_take = sum_valid & sum_ready;
  assign word_valid = hold_valid | direct_take;
  assign word_data = hold_valid ? hold_data : sum_data;

  // Routing
  assign middle_move = word_valid & sum_present & (sum_role == ROLE_MIDDLE) & (send_state == SEND_DATA) & (transmit_role == ROLE_MIDDLE) & out_free;
  assign last_move = word_valid & sum_present & (sum_role == ROLE_LAST) & slot_pool_valid[sum_slot];
  assign consume = middle_move | last_move | (word_valid & dropping);
  assign sum_end = (middle_move | last_move) & (sum_word == sum_last);
  assign pool_request = sum_present & (sum_role == ROLE_LAST) & !slot_pool_valid[sum_slot];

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
  assign sum_step = !start & !dropping & ((sum_present & (sum_role == ROLE_SINGLE || sum_role == ROLE_FIRST)) | sum_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_entry <= 10'd0;
      sum_word <= 8'd0;
    end else if (start) begin
      sum_entry <= 10'd0;
      sum_word <= 8'd0;
    end else if (dropping) begin
      sum_word <= 8'd0;
    end else if (sum_present && (sum_role == ROLE_SINGLE || sum_role == ROLE_FIRST)) begin
      sum_entry <= sum_entry + 10'd1;
    end else if (sum_end) begin
      sum_entry <= sum_entry + 10'd1;
      sum_word <= 8'd0;
    end else if (middle_move || last_move) begin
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
      write_valid <= last_move;
      global_done_valid <= last_move & sum_end;
    end
  end

  always_ff @(posedge clk) begin
    if (last_move) begin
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
    .enable  (last_move),
    .d       (word_data),
    .q       (write_data)
  );

  // Sender
  // A port in reset loses its transmit word and any padding, because its
  // link framing restarts with the reset.
  // After an abandon, a packet whose header has gone out is completed with
  // zero words, so the downstream package keeps its framing.
  assign header_select = transmit_present & (send_state == SEND_HEADER);
  assign local_select = transmit_present & (send_state == SEND_DATA) & (transmit_role == ROLE_FIRST) & local_valid;
  assign pad_select = (send_state == SEND_PAD);
  assign load_header = header_select & out_free;
  assign load_local = local_select & out_free;
  assign load_pad = pad_select & out_free;
  assign load_word = load_local | middle_move;
  assign transmit_end = load_word & (transmit_word == transmit_last);
  assign local_take = load_local;
  assign reduce_started_valid = load_header;

  assign transmit_step = ((send_state == SEND_SEEK) & transmit_present & (transmit_role == ROLE_SINGLE || transmit_role == ROLE_LAST))
                       | ((send_state == SEND_DATA) & running & !abandon & transmit_end);

  always_comb begin
    header = '0;
    header[3:0] = TYPE_REDUCE;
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
            if (transmit_role == ROLE_SINGLE || transmit_role == ROLE_LAST)
              transmit_entry <= transmit_entry + 10'd1;
            else if (slot_local_done[transmit_slot])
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

  // The word is picked without out_free, which only opens the load, so P7's
  // late ready reaches the clock gate's enable and none of the 256 data
  // inputs. Whenever the register loads, out_free is 1 and the pick is the
  // same.
  always_comb begin
    if (header_select)
      tx_next = header;
    else if (pad_select)
      tx_next = '0;
    else if (local_select)
      tx_next = local_data;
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
