// Unknown bits of one output group, sampled mid-cycle on the clock that launches it
module reset_x_watch #(
  parameter NAME = "output",
  parameter int PORT = -1,
  parameter int WIDTH = 1,
  parameter bit QUALIFIED = 1'b0
) (
  input  logic             clock,
  input  logic             check,
  input  logic             done,
  input  logic             valid,
  input  logic [WIDTH-1:0] value,
  output int               unknown
);

  realtime last_unknown = -1.0;
  int      valid_samples = 0;
  string   label;

  initial begin
    if (PORT < 0)
      label = NAME;
    else
      $sformat(label, "p%0d_%0s", PORT, NAME);
  end

  initial
    unknown = 0;

  // A qualified bus may be unknown while its valid is low. An unknown valid is counted on the valid's own watch.
  always @(negedge clock) begin
    if (valid === 1'b1) begin
      valid_samples++;
      if (^value === 1'bx) begin
        last_unknown = $realtime;
        if (check) begin
          if (unknown < 3)
            $display("ERROR %0s is unknown at %0.3f ns (%b)", label, $realtime, value);
          unknown++;
        end
      end
    end
  end

  always @(posedge done) begin
    if (QUALIFIED)
      $display("CHECK %0s: %0d samples with its valid high, %0d of them unknown in the window", label, valid_samples,
               unknown);
    else if (last_unknown < 0.0)
      $display("CHECK %0s: known from the first sample, %0d unknown samples in the window", label, unknown);
    else
      $display("CHECK %0s: unknown until %0.3f ns, %0d unknown samples in the window", label, last_unknown, unknown);
  end

endmodule
