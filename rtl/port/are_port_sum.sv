// Add stage: joins the own word with the operand word, adds sixteen BF16 lanes in three stages, and hands the sum
// to the output slice that drives core_sum_*.
// The stages move together while the slice can take a word, and its flop-driven ready is the only stall, so no
// ready pin reaches back into the lanes. A word issued at one edge is in the output register three edges later.
module are_port_sum (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         reset,
  input  logic         word_valid,
  input  logic [255:0] word,
  input  logic         word_add,
  input  logic [15:0]  lane_add,
  output logic         word_take,
  input  logic         operand_valid,
  input  logic [255:0] operand,
  output logic         operand_take,
  output logic         sum_valid,
  output logic [255:0] sum_data,
  input  logic         sum_ready
);

  logic         advance;
  logic         issue;
  logic [2:0]   stage_valid;
  logic [2:0]   load;
  logic [255:0] lane_sum;

  // Join
  assign issue = word_valid & (~word_add | operand_valid) & advance;
  assign word_take = issue;
  assign operand_take = issue & word_add;

  // Stage loads
  // A stage register loads only when a valid word moves into it.
  assign load = {advance & stage_valid[1], advance & stage_valid[0], issue};

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= '0;
    else if (advance)
      stage_valid <= {stage_valid[1:0], issue};
  end

  // Lanes
  for (genvar lane = 0; lane < 16; lane++) begin : lanes
    are_bf16_add adder (
      .clk         (clk),
      .scan_enable (scan_enable),
      .load        (load),
      .left        (word[16*lane+15:16*lane]),
      .right       (operand[16*lane+15:16*lane]),
      .bypass      (~lane_add[lane]),
      .sum         (lane_sum[16*lane+15:16*lane])
    );
  end

  // Output
  are_port_slice #(.WIDTH(256), .READY_FROM_PIN(1'b1)) output_slice (
    .clk         (clk),
    .scan_enable (scan_enable),
    .reset       (reset),
    .in_valid    (stage_valid[2]),
    .in_data     (lane_sum),
    .in_ready    (advance),
    .out_valid   (sum_valid),
    .out_data    (sum_data),
    .out_ready   (sum_ready)
  );

endmodule
