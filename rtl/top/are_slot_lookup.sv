// The slot lookup gives a unit the entry-table field of its current entry
// from flops. It registers the field for the current entry and for the one
// after it, both with this cycle's table write applied, and picks between
// them with a flag that says whether the entry has moved on by one.
module are_slot_lookup #(
  parameter int WIDTH = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Unit position
  input  logic [2:0]            slot,
  input  logic                  step,
  input  logic                  restart,

  // Entry table and its write
  input  logic [7:0][WIDTH-1:0] table_data,
  input  logic                  write_valid,
  input  logic [2:0]            write_slot,
  input  logic [WIDTH-1:0]      write_data,

  output logic [WIDTH-1:0]      value
);

  logic [7:0][WIDTH-1:0] table_next;
  logic [WIDTH-1:0]      current;
  logic [WIDTH-1:0]      following;
  logic                  advanced;

  always_comb begin
    table_next = table_data;
    if (write_valid)
      table_next[write_slot] = write_data;
  end

  // A step wins over a restart, as it does for the entry counters.
  always_ff @(posedge clk) begin
    following <= table_next[slot + 3'd1];
    if (restart && !step)
      current <= table_next[3'd0];
    else
      current <= table_next[slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      advanced <= 1'b0;
    else
      advanced <= step;
  end

  assign value = advanced ? following : current;

endmodule
