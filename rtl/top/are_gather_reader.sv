// The gather reader streams the global sum of each LAST chunk out of its
// result-pool bank for the gather lap that P6 starts. Like the reduce reader
// it reads straight into a buffer of two words behind a head register and
// issues a read only when the two words have room. It has priority over the
// multicast on a shared bank.
module are_gather_reader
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
  input  logic [7:0][1:0]  slot_pool_bank,
  input  logic [7:0]       slot_global_done,

  // Bank read
  output logic             read_valid,
  output logic [1:0]       read_bank,
  output logic [7:0]       read_address,
  input  logic [3:0][255:0] pool_data,

  // Progress
  output logic [9:0]       entry,
  output logic             release_valid,

  // Buffer head
  output logic             head_valid,
  output logic [255:0]     head_data,
  input  logic             head_take
);

  logic [2:0]   slot;
  logic         present;
  logic         streaming;
  logic         skip;
  logic [7:0]   word;
  logic         credit;
  logic         issue;
  logic         last_issue;
  logic         flush;
  logic [1:0]   occupancy;

  logic         capture_valid;
  logic [1:0]   capture_bank;
  logic [255:0] capture_data;

  logic [1:0][255:0] store_data;
  logic [1:0]   store_load;
  logic [1:0]   store_count;
  logic         write_slot;
  logic         read_slot;
  logic         store_read;
  logic         store_write;
  logic         head_free;
  logic         head_load;
  logic [255:0] head_next;

  assign slot = entry[2:0];
  assign present = running & !abandon & (entry != fetch_entry);
  assign skip = present & (slot_role[slot] != ROLE_LAST);
  assign flush = abandon | draining;

  // Read issue
  // A chunk streams from a flag set the cycle after it is found ready, so
  // the issue, which the multicast waits on, comes from flops alone.
  assign occupancy = store_count + 2'(capture_valid);
  assign credit = (occupancy < 2'd2);
  assign issue = streaming & credit & !flush;
  assign last_issue = issue & (word == slot_last[slot]);
  assign release_valid = last_issue;
  assign read_valid = issue;
  assign read_bank = slot_pool_bank[slot];
  assign read_address = word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry <= 10'd0;
      word <= 8'd0;
      capture_valid <= 1'b0;
      streaming <= 1'b0;
    end else begin
      capture_valid <= issue;
      if (flush || last_issue)
        streaming <= 1'b0;
      else if (present && !skip && slot_global_done[slot])
        streaming <= 1'b1;
      if (start) begin
        entry <= 10'd0;
        word <= 8'd0;
      end else if (flush) begin
        word <= 8'd0;
      end else if (skip) begin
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
  end

  // The macro output is valid for one cycle only, so every read is captured.
  assign capture_data = pool_data[capture_bank];

  // Buffer
  assign head_free = !head_valid | head_take;
  assign head_load = head_free & ((store_count != 2'd0) | capture_valid);
  assign store_read = head_free & (store_count != 2'd0);
  assign store_write = capture_valid & !(head_free & (store_count == 2'd0));
  assign head_next = (store_count != 2'd0) ? store_data[read_slot] : capture_data;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid <= 1'b0;
      store_count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      if (head_free)
        head_valid <= head_load;
      store_count <= store_count + 2'(store_write) - 2'(store_read);
      if (store_write)
        write_slot <= !write_slot;
      if (store_read)
        read_slot <= !read_slot;
    end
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
