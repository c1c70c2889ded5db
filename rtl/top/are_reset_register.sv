// One register of the core reset tree
module are_reset_register (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The keep stops synthesis from merging the tree's registers into one.
  (* keep *)
  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
