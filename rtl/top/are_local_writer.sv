// The local writer takes the tree end (P5's sum) and writes each chunk into
// its staging bank: the reduce bank next in turn, or a result-pool bank when
// the entry's role is SINGLE. The ready to P5 is registered and predicted
// from the next state, so no skid register is needed.
module are_local_writer
  import are_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Run state
  input  logic            running,
  input  logic            start,
  input  logic            abandon,
  input  logic [9:0]      fetch_entry,

  // Entry table
  input  logic [7:0][7:0] slot_last,
  input  logic [7:0][1:0] slot_role,
  input  logic [7:0][1:0] slot_pool_bank,
  input  logic [7:0]      slot_pool_valid,
  input  logic [1:0]      reduce_busy,

  // Tree end
  input  logic            sum_valid,
  input  logic [255:0]    sum_data,
  output logic            sum_ready,

  // Bank write
  output logic            write_valid,
  output logic            write_pool,
  output logic [1:0]      write_bank,
  output logic [7:0]      write_address,
  output logic [255:0]    write_data,

  // Progress
  output logic [9:0]      entry,
  output logic            local_done_valid,
  output logic            global_done_valid,
  output logic [2:0]      done_slot,
  output logic            reduce_claim_valid,
  output logic            reduce_claim_bank,
  output logic [2:0]      claim_slot,
  output logic            pool_request
);

  logic [2:0] slot;
  logic       present;
  logic       single;
  logic       writing;
  logic       writing_next;
  logic       toggle;
  logic       target_pool;
  logic [1:0] target_bank;
  logic [7:0] word;
  logic       take;
  logic       last_take;
  logic       pool_start;

  assign slot = entry[2:0];
  assign present = running & !abandon & (entry != fetch_entry);
  assign single = (slot_role[slot] == ROLE_SINGLE);
  assign take = sum_valid & sum_ready;
  assign last_take = running & writing & take & (word == slot_last[slot]);

  // Bank setup
  assign pool_request = present & !writing & single & !slot_pool_valid[slot];
  assign pool_start = present & !writing & single & slot_pool_valid[slot];
  assign reduce_claim_valid = present & !writing & !single & !reduce_busy[toggle];
  assign reduce_claim_bank = toggle;
  assign claim_slot = slot;

  // Write state
  always_comb begin
    writing_next = writing;
    if (abandon || !running)
      writing_next = 1'b0;
    else if (pool_start || reduce_claim_valid)
      writing_next = 1'b1;
    else if (last_take)
      writing_next = 1'b0;
  end

  // Sequence
  // Outside a run every word is taken and dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry <= 10'd0;
      writing <= 1'b0;
      toggle <= 1'b0;
      word <= 8'd0;
      sum_ready <= 1'b0;
      write_valid <= 1'b0;
      local_done_valid <= 1'b0;
      global_done_valid <= 1'b0;
    end else begin
      local_done_valid <= last_take;
      global_done_valid <= last_take & single;
      writing <= writing_next;
      sum_ready <= writing_next | !running | abandon;
      write_valid <= running & !abandon & writing & take;
      if (start) begin
        entry <= 10'd0;
        toggle <= 1'b0;
      end
      if (pool_start || reduce_claim_valid)
        word <= 8'd0;
      else if (running && writing && take)
        word <= word + 8'd1;
      if (last_take) begin
        entry <= entry + 10'd1;
        if (!single)
          toggle <= !toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pool_start) begin
      target_pool <= 1'b1;
      target_bank <= slot_pool_bank[slot];
    end else if (reduce_claim_valid) begin
      target_pool <= 1'b0;
      target_bank <= {1'b0, toggle};
    end
    if (take)
      write_address <= word;
    done_slot <= slot;
  end

  // Write data
  // The chunk is marked complete from the write stage, one cycle after its
  // last word is taken, so that no reader reaches the bank before the write.
  are_enable_register #(
    .WIDTH (256)
  ) write_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (take),
    .d       (sum_data),
    .q       (write_data)
  );

  assign write_pool = target_pool;
  assign write_bank = target_bank;

endmodule
