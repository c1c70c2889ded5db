// Converts a pointer code of are_port_pointer back to its count
module are_port_pointer_decode #(
  parameter int DEPTH = 8,
  localparam int COUNT_WIDTH = $clog2(2 * DEPTH)
) (
  input  logic [COUNT_WIDTH-1:0] code,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int OFFSET = ((1 << COUNT_WIDTH) - 2 * DEPTH) / 2;

  logic [COUNT_WIDTH-1:0] binary;

  always_comb begin
    binary[COUNT_WIDTH-1] = code[COUNT_WIDTH-1];
    for (int bit_index = COUNT_WIDTH - 2; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index+1] ^ code[bit_index];
    count = binary - COUNT_WIDTH'(OFFSET);
  end

endmodule
