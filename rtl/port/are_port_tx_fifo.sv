// Transmit FIFO from the core clock to the link clock, with the transmit credits and the packet framing.
// The core side writes the word from the input slice one cycle after the slice registers it. The link side
// launches one flit a cycle while it holds a credit, from the head entry straight into the output flops. A
// packet cut by a core reset is completed with zero data flits once both sides run again, and only then does the
// link side take the next packet from the FIFO.
module are_port_tx_fifo #(
  parameter int DEPTH = 8,
  localparam int COUNT_WIDTH = $clog2(2 * DEPTH),
  localparam int INDEX_WIDTH = $clog2(DEPTH)
) (
  input  logic         core_clk,
  input  logic         scan_enable,
  input  logic         core_fifo_reset,
  input  logic         core_up,
  input  logic         write_valid,
  input  logic [256:0] write_data,
  output logic         write_ready,
  input  logic         link_clk,
  input  logic         link_reset,
  input  logic         link_fifo_reset,
  input  logic         link_run,
  input  logic         launch_allowed,
  input  logic         tx_credit,
  output logic         tx_valid,
  output logic [255:0] tx_data
);

  localparam int STATES = 2 * DEPTH;
  // Room for the controller's receive buffer, which the interface leaves open
  localparam int CREDIT_WIDTH = 10;

  logic [256:0]            storage [DEPTH];
  logic [COUNT_WIDTH-1:0]  write_count;
  logic [INDEX_WIDTH-1:0]  write_index;
  logic [COUNT_WIDTH-1:0]  write_code;
  logic [INDEX_WIDTH-1:0]  read_index;
  logic [COUNT_WIDTH-1:0]  read_code;
  logic [COUNT_WIDTH-1:0]  core_read_code;
  logic [COUNT_WIDTH-1:0]  core_read_count;
  logic [COUNT_WIDTH-1:0]  link_write_code;
  logic [COUNT_WIDTH:0]    difference;
  logic [COUNT_WIDTH-1:0]  occupancy;
  logic                    write;
  logic                    not_empty;
  logic [256:0]            head;
  logic                    credit_in;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [8:0]              remaining;
  logic [8:0]              remaining_next;
  logic                    padding;
  logic                    launch;
  logic                    pop;
  logic [8:0]              header_count;
  logic                    header_malformed;

  // Write pointer
  are_port_pointer #(.DEPTH(DEPTH)) write_pointer (
    .clk     (core_clk),
    .reset   (core_fifo_reset),
    .advance (write),
    .count   (write_count),
    .index   (write_index),
    .code    (write_code)
  );

  // Read pointer into the core clock
  are_sync #(.WIDTH(COUNT_WIDTH)) read_pointer_sync (
    .clk (core_clk),
    .d   (read_code),
    .q   (core_read_code)
  );

  are_port_pointer_decode #(.DEPTH(DEPTH)) read_pointer_decode (
    .code  (core_read_code),
    .count (core_read_count)
  );

  // Occupancy seen by the core side
  always_comb begin
    difference = {1'b0, write_count} - {1'b0, core_read_count};
    if (difference[COUNT_WIDTH])
      occupancy = COUNT_WIDTH'(difference + (COUNT_WIDTH + 1)'(STATES));
    else
      occupancy = difference[COUNT_WIDTH-1:0];
  end

  assign write_ready = occupancy != COUNT_WIDTH'(DEPTH);
  assign write = write_valid & write_ready;

  // Entry write
  for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
    logic entry_clk;

    are_clock_gate entry_gate (
      .clk         (core_clk),
      .enable      (write && write_index == INDEX_WIDTH'(entry)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    logic [256:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // Read pointer
  are_port_pointer #(.DEPTH(DEPTH)) read_pointer (
    .clk     (link_clk),
    .reset   (link_fifo_reset),
    .advance (pop),
    .count   (),
    .index   (read_index),
    .code    (read_code)
  );

  // Write pointer into the link clock
  are_sync #(.WIDTH(COUNT_WIDTH)) write_pointer_sync (
    .clk (link_clk),
    .d   (write_code),
    .q   (link_write_code)
  );

  assign not_empty = link_write_code != read_code;
  assign head = storage[read_index];

  // Launch
  assign launch = link_run & launch_allowed & (credits != '0) & (padding | not_empty);
  assign pop = launch & ~padding;

  always_ff @(posedge link_clk) begin
    if (link_reset)
      tx_valid <= 1'b0;
    else
      tx_valid <= launch;
  end

  // The output flops load only on a launch, so they never sample an entry that the core side is writing.
  logic output_clk;

  are_clock_gate output_gate (
    .clk         (link_clk),
    .enable      (launch),
    .test_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (padding)
      tx_data <= '0;
    else
      tx_data <= head[255:0];
  end

  // Credits
  // The credit pin is registered before the count, which keeps the late pin off the counter's carry chain.
  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      credit_in <= tx_credit;
      credits <= credits + CREDIT_WIDTH'(credit_in) - CREDIT_WIDTH'(launch);
    end
  end

  // Framing
  assign header_count = head[40:32];
  assign header_malformed = header_count == '0 || header_count > 9'd256;

  // The data flits that remain of the packet after this cycle's launch
  always_comb begin
    remaining_next = remaining;
    if (launch) begin
      if (!padding && head[256])
        remaining_next = header_malformed ? '0 : header_count;
      else if (remaining != '0)
        remaining_next = remaining - 1'b1;
    end
  end

  always_ff @(posedge link_clk) begin
    if (link_reset)
      remaining <= '0;
    else
      remaining <= remaining_next;
  end

  // Zero fill after a core reset
  // The flag follows the count left after this cycle's launch: the link side still launches in the first cycle of
  // link_fifo_reset, and a packet whose last flit goes out in that cycle was not cut.
  always_ff @(posedge link_clk) begin
    if (link_reset)
      padding <= 1'b0;
    else if (remaining_next == '0)
      padding <= 1'b0;
    else if (link_fifo_reset)
      padding <= 1'b1;
  end

  // One bit a core step
  // The check starts after the first core-side reset, since the synchronizer holds an unknown code before.
`ifndef SYNTHESIS
  logic core_reset_seen;

  initial core_reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_fifo_reset)
      core_reset_seen <= 1'b1;
  end

  read_pointer_step: assert property (@(posedge core_clk)
    disable iff (core_fifo_reset || !core_up || !core_reset_seen)
    $countones(core_read_code ^ $past(core_read_code)) <= 1);
`endif

endmodule
