// Receive FIFO from the link clock to the core clock, with the receive credits and the packet framing.
// A flit is written from the pins on its capture edge into the entry at the write pointer, whose clock gate
// opens for each flit taken, so the entry flops need no enable. Credits are granted from the synchronized
// read pointer, one a cycle, until the controller's credits and the occupied entries add up to DEPTH. While the
// core side is down, arriving flits free their credits, and the rest of a cut packet is dropped after release.
module are_port_rx_fifo #(
  parameter int DEPTH = 8,
  localparam int COUNT_WIDTH = $clog2(2 * DEPTH),
  localparam int INDEX_WIDTH = $clog2(DEPTH)
) (
  input  logic         link_clk,
  input  logic         scan_enable,
  input  logic         link_reset,
  input  logic         link_fifo_reset,
  input  logic         link_run,
  input  logic         launch_allowed,
  input  logic         rx_valid,
  input  logic [255:0] rx_data,
  output logic         rx_credit,
  input  logic         core_clk,
  input  logic         core_fifo_reset,
  input  logic         core_up,
  input  logic         pop,
  output logic         not_empty,
  output logic [256:0] head
);

  localparam int STATES = 2 * DEPTH;

  logic [256:0]           storage [DEPTH];
  logic [COUNT_WIDTH-1:0] write_count;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [COUNT_WIDTH-1:0] write_code;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [COUNT_WIDTH-1:0] read_code;
  logic [COUNT_WIDTH-1:0] link_read_code;
  logic [COUNT_WIDTH-1:0] link_read_count;
  logic [COUNT_WIDTH-1:0] core_write_code;
  logic [COUNT_WIDTH:0]   difference;
  logic [COUNT_WIDTH-1:0] occupancy;
  logic [COUNT_WIDTH-1:0] credits_held;
  logic [COUNT_WIDTH:0]   committed;
  logic                   grant;
  logic [8:0]             remaining;
  logic                   expect_header;
  logic [8:0]             header_count;
  logic                   header_malformed;
  logic                   skip;
  logic                   take;

  // Write pointer
  are_port_pointer #(.DEPTH(DEPTH)) write_pointer (
    .clk     (link_clk),
    .reset   (link_fifo_reset),
    .advance (take),
    .count   (write_count),
    .index   (write_index),
    .code    (write_code)
  );

  // Read pointer into the link clock
  are_sync #(.WIDTH(COUNT_WIDTH)) read_pointer_sync (
    .clk (link_clk),
    .d   (read_code),
    .q   (link_read_code)
  );

  are_port_pointer_decode #(.DEPTH(DEPTH)) read_pointer_decode (
    .code  (link_read_code),
    .count (link_read_count)
  );

  // Occupancy seen by the link side
  always_comb begin
    difference = {1'b0, write_count} - {1'b0, link_read_count};
    if (difference[COUNT_WIDTH])
      occupancy = COUNT_WIDTH'(difference + (COUNT_WIDTH + 1)'(STATES));
    else
      occupancy = difference[COUNT_WIDTH-1:0];
  end

  // Entry write
  for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
    logic entry_clk;

    are_clock_gate entry_gate (
      .clk         (link_clk),
      .enable      (take && write_index == INDEX_WIDTH'(entry)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    logic [256:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= {expect_header, rx_data};
    end

    assign storage[entry] = entry_data;
  end

  // Framing
  assign expect_header = remaining == '0;
  assign header_count = rx_data[40:32];
  assign header_malformed = header_count == '0 || header_count > 9'd256;

  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      remaining <= '0;
    end else if (rx_valid) begin
      if (!expect_header)
        remaining <= remaining - 1'b1;
      else if (!header_malformed)
        remaining <= header_count;
    end
  end

  // Drop after a core reset
  // A packet whose header was not written is dropped to its end, so the core side always starts on a header.
  always_ff @(posedge link_clk) begin
    if (link_reset)
      skip <= 1'b0;
    else if (rx_valid && expect_header)
      skip <= ~link_run;
    else if (!link_run)
      skip <= 1'b1;
  end

  assign take = rx_valid & link_run & (expect_header | ~skip);

  // Credits
  assign committed = {1'b0, credits_held} + {1'b0, occupancy};
  assign grant = link_run & launch_allowed & (committed < (COUNT_WIDTH + 1)'(DEPTH));

  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      credits_held <= '0;
      rx_credit <= 1'b0;
    end else begin
      credits_held <= credits_held + COUNT_WIDTH'(grant) - COUNT_WIDTH'(rx_valid);
      rx_credit <= grant;
    end
  end

  // Read pointer
  are_port_pointer #(.DEPTH(DEPTH)) read_pointer (
    .clk     (core_clk),
    .reset   (core_fifo_reset),
    .advance (pop),
    .count   (),
    .index   (read_index),
    .code    (read_code)
  );

  // Write pointer into the core clock
  are_sync #(.WIDTH(COUNT_WIDTH)) write_pointer_sync (
    .clk (core_clk),
    .d   (write_code),
    .q   (core_write_code)
  );

  assign not_empty = core_write_code != read_code;
  assign head = storage[read_index];

  // One bit a core step
  // The check starts after the first core-side reset, since the synchronizer holds an unknown code before.
`ifndef SYNTHESIS
  logic core_reset_seen;

  initial core_reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_fifo_reset)
      core_reset_seen <= 1'b1;
  end

  write_pointer_step: assert property (@(posedge core_clk)
    disable iff (core_fifo_reset || !core_up || !core_reset_seen)
    $countones(core_write_code ^ $past(core_write_code)) <= 1);
`endif

endmodule
