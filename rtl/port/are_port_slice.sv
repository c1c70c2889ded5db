// Full register slice for a valid/ready bus: both handshake outputs come from flops
module are_port_slice #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             scan_enable,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_free;

  assign in_fire = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;

  // Handshake state
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | in_fire;
      skid_valid <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      skid_valid <= skid_valid | in_fire;
      in_ready <= ~(skid_valid | in_fire);
    end
  end

  // Data
  logic out_clk;
  logic skid_clk;

  are_clock_gate out_gate (
    .clk         (clk),
    .enable      (out_free),
    .test_enable (scan_enable),
    .gated_clk   (out_clk)
  );

  are_clock_gate skid_gate (
    .clk         (clk),
    .enable      (in_ready),
    .test_enable (scan_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid)
      out_data <= skid_data;
    else
      out_data <= in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
