// FIFO pointer counting 2 x DEPTH states in a cyclic one-bit-change code
module are_port_pointer #(
  parameter int DEPTH = 8,
  localparam int COUNT_WIDTH = $clog2(2 * DEPTH),
  localparam int INDEX_WIDTH = $clog2(DEPTH)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   advance,
  output logic [COUNT_WIDTH-1:0] count,
  output logic [INDEX_WIDTH-1:0] index,
  output logic [COUNT_WIDTH-1:0] code
);

  // The code is the reflected Gray code of count + OFFSET. Taking the 2 x DEPTH codes from the middle of the
  // power-of-two sequence keeps the wrap to a single bit (the top one) at every depth, which a plain Gray count
  // only does when 2 x DEPTH is a power of two.
  localparam int STATES = 2 * DEPTH;
  localparam int OFFSET = ((1 << COUNT_WIDTH) - STATES) / 2;

  logic [COUNT_WIDTH-1:0] count_next;
  logic [INDEX_WIDTH-1:0] index_next;
  logic [COUNT_WIDTH-1:0] shifted_next;
  logic [COUNT_WIDTH-1:0] code_next;
  logic [COUNT_WIDTH-1:0] code_start;

  // Next state
  always_comb begin
    if (count == COUNT_WIDTH'(STATES - 1))
      count_next = '0;
    else
      count_next = count + 1'b1;

    if (index == INDEX_WIDTH'(DEPTH - 1))
      index_next = '0;
    else
      index_next = index + 1'b1;

    shifted_next = count_next + COUNT_WIDTH'(OFFSET);
    code_next = shifted_next ^ (shifted_next >> 1);
    code_start = COUNT_WIDTH'(OFFSET) ^ (COUNT_WIDTH'(OFFSET) >> 1);
  end

  // Registers
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      index <= '0;
      code <= code_start;
    end else if (advance) begin
      count <= count_next;
      index <= index_next;
      code <= code_next;
    end
  end

  // One bit a step
  // The check starts once a reset has reached the code, since the code is unknown before, and it skips the step
  // that the reset itself makes.
`ifndef SYNTHESIS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  code_step: assert property (@(posedge clk) disable iff (!reset_seen)
    !$past(reset) |-> $countones(code ^ $past(code)) <= 1);
`endif

endmodule
