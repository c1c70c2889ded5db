// The reduce reader streams each chunk's local sum out of its reduce bank, to
// P6's operand bus when the role is MIDDLE or LAST, or to P7's transmit when
// it is FIRST. A read goes straight to the macro and its word is captured in
// the next cycle into a buffer of two words behind a head register, which
// drives the operand pins. A read is issued only when those two words have
// room, which keeps the port's ready out of the macro's input timing.
module are_reduce_reader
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
  input  logic [7:0][7:0]  slot_last,
  input  logic [7:0][1:0]  slot_role,
  input  logic [7:0]       slot_reduce_bank,
  input  logic [7:0]       slot_local_done,

  // Bank read
  output logic             read_valid,
  output logic             read_bank,
  output logic [7:0]       read_address,
  input  logic [1:0][255:0] reduce_data,

  // Progress
  output logic [9:0]       entry,
  output logic             release_valid,
  output logic             release_bank,

  // Buffer head
  output logic             operand_valid,
  output logic             transmit_valid,
  output logic [255:0]     head_data,
  input  logic             operand_ready,
  input  logic             transmit_take
);

  logic [2:0]   slot;
  logic         present;
  logic         single;
  logic [7:0]   word;
  logic         credit;
  logic         issue;
  logic         last_issue;
  logic         flush;
  logic [1:0]   occupancy;

  logic         capture_valid;
  logic         capture_bank;
  logic         capture_transmit;
  logic [255:0] capture_data;

  logic [1:0][255:0] store_data;
  logic [1:0]   store_transmit;
  logic [1:0]   store_load;
  logic [1:0]   store_count;
  logic         write_slot;
  logic         read_slot;
  logic         store_read;
  logic         store_write;
  logic         head_valid;
  logic         head_take;
  logic         head_free;
  logic         head_load;
  logic         head_transmit_next;
  logic [255:0] head_next;

  assign slot = entry[2:0];
  assign present = running & !abandon & (entry != fetch_entry);
  assign single = (slot_role[slot] == ROLE_SINGLE);
  assign flush = abandon | draining;

  // Read issue
  assign occupancy = store_count + 2'(capture_valid);
  assign credit = (occupancy < 2'd2);
  assign issue = present & !single & slot_local_done[slot] & credit;
  assign last_issue = issue & (word == slot_last[slot]);
  assign release_valid = last_issue;
  assign release_bank = slot_reduce_bank[slot];
  assign read_valid = issue;
  assign read_bank = slot_reduce_bank[slot];
  assign read_address = word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry <= 10'd0;
      word <= 8'd0;
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= issue;
      if (start) begin
        entry <= 10'd0;
        word <= 8'd0;
      end else if (flush) begin
        word <= 8'd0;
      end else if (present && single) begin
        entry <= entry + 10'd1;
      end else if (last_issue) begin
        entry <= entry + 10'd1;
        word <= 8'd0;
      end else if (issue) begin
        word <= word + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_bank <= read_bank;
    capture_transmit <= (slot_role[slot] == ROLE_FIRST);
  end

  // The macro output is valid for one cycle only, so every read is captured.
  assign capture_data = reduce_data[capture_bank];

  // Buffer
  assign head_valid = operand_valid | transmit_valid;
  assign head_take = (operand_valid & operand_ready) | (transmit_valid & transmit_take);
  assign head_free = !head_valid | head_take;
  assign head_load = head_free & ((store_count != 2'd0) | capture_valid);
  assign store_read = head_free & (store_count != 2'd0);
  assign store_write = capture_valid & !(head_free & (store_count == 2'd0));
  assign head_transmit_next = (store_count != 2'd0) ? store_transmit[read_slot] : capture_transmit;
  assign head_next = (store_count != 2'd0) ? store_data[read_slot] : capture_data;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      operand_valid <= 1'b0;
      transmit_valid <= 1'b0;
      store_count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      if (head_free) begin
        operand_valid <= head_load & !head_transmit_next;
        transmit_valid <= head_load & head_transmit_next;
      end
      store_count <= store_count + 2'(store_write) - 2'(store_read);
      if (store_write)
        write_slot <= !write_slot;
      if (store_read)
        read_slot <= !read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (store_write)
      store_transmit[write_slot] <= capture_transmit;
  end

  are_enable_register #(
    .WIDTH (256)
  ) head_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (head_load),
    .d       (head_next),
    .q       (head_data)
  );

  for (genvar j = 0; j < 2; j++) begin : store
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

endmodule
