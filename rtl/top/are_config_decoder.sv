// The configuration decoder takes one register write a cycle from the eight
// port buses, round robin from the port after the last one served. The valids
// are sampled before the grant is formed, because the buses come from every
// corner of the die, so a port's ready rises two cycles after its valid. It
// holds CTRL and passes schedule writes on to the scheduler.
module are_config_decoder
  import are_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Port buses
  input  logic [7:0]       cfg_valid,
  input  logic [7:0][15:0] cfg_address,
  input  logic [7:0][63:0] cfg_data,
  output logic [7:0]       cfg_ready,

  // Schedule writes
  output logic             schedule_write_valid,
  output logic [8:0]       schedule_write_address,
  output logic [63:0]      schedule_write_data,

  // Control register
  output logic             run,
  output logic [9:0]       entries,
  input  logic             run_clear
);

  logic [7:0]  take;
  logic [7:0]  valid_seen;
  logic        granted;
  logic [7:0]  served_above;
  logic [7:0]  granted_above;
  logic [7:0]  above;
  logic [7:0]  upper;
  logic [7:0]  upper_below;
  logic [7:0]  valid_below;
  logic [7:0]  grant_next;
  logic [7:0]  grant_above;
  logic [15:0] taken_address;
  logic [63:0] taken_data;
  logic        write_valid;
  logic [15:0] write_address;
  logic [63:0] write_data;
  logic        ctrl_write;
  logic [9:0]  ctrl_entries;
  logic        ctrl_entries_good;

  assign take = cfg_valid & cfg_ready;

  // Round-robin grant for the next cycle
  // The port granted now counts as served and has the lowest priority next,
  // since its next valid is not known yet. A grant to a port whose valid has
  // dropped simply goes unused. The ports above the last one served are kept
  // as a registered mask, so the grant is a masked pick of the lowest valid
  // port, and only the whole valid set is searched when none is above it.
  assign above = granted ? granted_above : served_above;
  assign upper = valid_seen & above;

  always_comb begin
    upper_below[0] = 1'b0;
    valid_below[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      upper_below[i] = upper_below[i-1] | upper[i-1];
      valid_below[i] = valid_below[i-1] | valid_seen[i-1];
    end
    if (upper != 8'd0) begin
      grant_next = upper & ~upper_below;
      grant_above = upper_below;
    end else begin
      grant_next = valid_seen & ~valid_below;
      grant_above = valid_below;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_seen <= '0;
      cfg_ready <= '0;
      granted <= 1'b0;
      granted_above <= '0;
      served_above <= '0;
    end else begin
      valid_seen <= cfg_valid;
      cfg_ready <= grant_next;
      granted <= (valid_seen != 8'd0);
      granted_above <= grant_above;
      served_above <= above;
    end
  end

  // Selected write
  always_comb begin
    taken_address = '0;
    taken_data = '0;
    for (int i = 0; i < 8; i++) begin
      if (cfg_ready[i]) begin
        taken_address = taken_address | cfg_address[i];
        taken_data = taken_data | cfg_data[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= |take;
  end

  always_ff @(posedge clk) begin
    write_address <= taken_address;
    write_data <= taken_data;
  end

  // Schedule writes
  assign schedule_write_valid = write_valid & (write_address[15:9] == 7'd0);
  assign schedule_write_address = write_address[8:0];
  assign schedule_write_data = write_data;

  // CTRL
  // A start needs 1 to 512 entries. A start with any other count, or a start
  // while the schedule runs, leaves the register as it is.
  assign ctrl_write = write_valid & (write_address == ADDR_CTRL);
  assign ctrl_entries = write_data[25:16];
  assign ctrl_entries_good = (ctrl_entries != 10'd0) & (ctrl_entries <= 10'd512);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      entries <= 10'd0;
    end else begin
      if (run_clear)
        run <= 1'b0;
      if (ctrl_write) begin
        if (!write_data[0]) begin
          run <= 1'b0;
        end else if ((!run || run_clear) && ctrl_entries_good) begin
          run <= 1'b1;
          entries <= ctrl_entries;
        end
      end
    end
  end

endmodule
