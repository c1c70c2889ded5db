// Full register slice for a valid/ready bus: both handshake outputs come from flops
//
// READY_FROM_PIN is 1 where out_ready comes straight from a partition pin. The data register's clock gate
// then opens whenever there is a word to load, and out_ready selects the load at the register's inputs, so
// that the pin reaches only flops at the tree's mean arrival and never the earlier clock of a gate: the
// interface specification samples every core-side input into a flop at the partition edge, and the gate's
// enable missed its setup by up to 15.1 ps on the ECO layouts (run record "Port partitions to GDS, third
// pass", section Post-route ECO).
module are_port_slice #(
  parameter int WIDTH = 256,
  parameter bit READY_FROM_PIN = 1'b0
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

  logic out_gate_enable;

  if (READY_FROM_PIN) begin : gate_on_load
    assign out_gate_enable = skid_valid | in_valid;
  end else begin : gate_on_free
    assign out_gate_enable = out_free;
  end

  are_clock_gate out_gate (
    .clk         (clk),
    .enable      (out_gate_enable),
    .test_enable (scan_enable),
    .gated_clk   (out_clk)
  );

  are_clock_gate skid_gate (
    .clk         (clk),
    .enable      (in_ready),
    .test_enable (scan_enable),
    .gated_clk   (skid_clk)
  );

  // Without READY_FROM_PIN the gate already holds the register whenever out_free is 0
  always_ff @(posedge out_clk) begin
    if (out_free || !READY_FROM_PIN) begin
      if (skid_valid)
        out_data <= skid_data;
      else
        out_data <= in_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
