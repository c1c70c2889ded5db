module are_clock_or (
  input  logic clk0,
  input  logic clk1,
  output logic clk_out
);

  assign clk_out = clk0 | clk1;

endmodule
