// Wide register that loads through a clock gate instead of a hold mux
module are_enable_register #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  // Shift opens the gate, so the register stays in its scan chain.
  are_clock_gate gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
