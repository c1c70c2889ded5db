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
  logic [2:0]  last_served;
  logic [2:0]  base;
  logic [7:0]  grant_next;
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
  // dropped simply goes unused.
  always_comb begin
    base = last_served;
    for (int i = 0; i < 8; i++) begin
      if (cfg_ready[i])
        base = 3'(i);
    end
    grant_next = '0;
    for (int offset = 8; offset >= 1; offset--) begin
      if (valid_seen[3'(base + 3'(offset))])
        grant_next = 8'b1 << (3'(base + 3'(offset)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_seen <= '0;
      cfg_ready <= '0;
      last_served <= 3'd7;
    end else begin
      valid_seen <= cfg_valid;
      cfg_ready <= grant_next;
      last_served <= base;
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
