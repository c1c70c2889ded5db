// Register slice with a registered ready: an output register and one skid
// register, so both handshake outputs come from flops at full throughput.
module are_skid_buffer #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_take;
  logic             out_free;
  logic             out_load;
  logic             skid_load;
  logic [WIDTH-1:0] out_next;

  assign in_take = in_valid & in_ready;
  assign out_free = !out_valid | out_ready;
  assign out_load = out_free & (skid_valid | in_take);
  assign skid_load = !out_free & in_take;
  assign out_next = skid_valid ? skid_data : in_data;

  // Handshake state
  // A flush drops both registers and keeps taking words, which are dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (flush) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | in_take;
        skid_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (in_take) begin
        skid_valid <= 1'b1;
        in_ready <= 1'b0;
      end
    end
  end

  // Data registers
  are_enable_register #(
    .WIDTH (WIDTH)
  ) out_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (out_load),
    .d       (out_next),
    .q       (out_data)
  );

  are_enable_register #(
    .WIDTH (WIDTH)
  ) skid_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (skid_load),
    .d       (in_data),
    .q       (skid_data)
  );

endmodule
