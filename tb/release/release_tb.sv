// Link reset release test of a port partition netlist with the delays of one SDF corner
`timescale 1ps/100fs

`include "probes.vh"

// The cell models written by tb/switch/annotate.py load every flop from this scope's power-up pulse, so the
// scope keeps its name here.
module switch_tb;

  logic power_up = 1'b1;
  logic power_up_clk = 1'b0;

  initial begin
    #(1000.0);
    power_up_clk = 1'b1;
    #(1000.0);
    power_up_clk = 1'b0;
    #(1000.0);
    power_up = 1'b0;
  end

endmodule

module release_tb;

  localparam real F_HALF = 500.0;
  localparam real C_HIGH = 666.7;
  localparam real C_LOW = 666.6;
  localparam real CORE_HALF = 471.7;
  // First lnk_f_clk edge after the release that samples lnk_clk_ready high (Interface specification, Link reset
  // of one port alone)
  localparam int READY_EDGE = 24;
  localparam int STAY_EDGES = 40;
  localparam int HOLD_EDGES = 30;
  localparam int STOP_EDGES = 100;
  localparam int PROBES = 5;

  // Settings
  string  delays;
  integer steps;
  real    margin;
  real    link_drive;

  // Pins
  logic         lnk_f_clk = 1'b0;
  logic         lnk_c_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         lnk_rst_n = 1'b1;
  logic         lnk_clk_ready;
  logic         lnk_rx_credit;
  logic         lnk_tx_valid;
  logic [255:0] lnk_tx_data;
  logic         core_sum_valid;
  logic [255:0] core_sum_data;
  logic         core_opd_ready;
  logic         core_tx_ready;
  logic         core_hdr_valid;
  logic         core_hdr_error;
  logic [3:0]   core_hdr_type;
  logic [15:0]  core_hdr_chunk;
  logic         core_cfg_valid;
  logic [15:0]  core_cfg_addr;
  logic [63:0]  core_cfg_data;
  logic         core_ctl_ready;
  logic         core_stat_up;
  logic [7:0]   scan_out;

  `SWITCH_DUT dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .lnk_f_clk        (lnk_f_clk),
    .lnk_c_clk        (lnk_c_clk),
    .lnk_rate         (1'b0),
    .lnk_rst_n        (lnk_rst_n),
    .lnk_clk_ready    (lnk_clk_ready),
    .lnk_rx_valid     (1'b0),
    .lnk_rx_data      (256'd0),
    .lnk_rx_credit    (lnk_rx_credit),
    .lnk_tx_valid     (lnk_tx_valid),
    .lnk_tx_data      (lnk_tx_data),
    .lnk_tx_credit    (1'b0),
    .core_sum_valid   (core_sum_valid),
    .core_sum_data    (core_sum_data),
    .core_sum_ready   (1'b0),
    .core_opd_valid   (1'b0),
    .core_opd_data    (256'd0),
    .core_opd_ready   (core_opd_ready),
    .core_tx_valid    (1'b0),
    .core_tx_data     (256'd0),
    .core_tx_hdr      (1'b0),
    .core_tx_ready    (core_tx_ready),
    .core_hdr_valid   (core_hdr_valid),
    .core_hdr_error   (core_hdr_error),
    .core_hdr_type    (core_hdr_type),
    .core_hdr_chunk   (core_hdr_chunk),
    .core_cfg_valid   (core_cfg_valid),
    .core_cfg_addr    (core_cfg_addr),
    .core_cfg_data    (core_cfg_data),
    .core_cfg_ready   (1'b1),
    .core_ctl_valid   (1'b0),
    .core_ctl_type    (4'd0),
    .core_ctl_chunk   (16'd0),
    .core_ctl_count   (9'd0),
    .core_ctl_add     (1'b0),
    .core_ctl_ready   (core_ctl_ready),
    .core_ctl_discard (1'b0),
    .core_stat_up     (core_stat_up)
  );

  // Flop probes
  // The flow keeps the register names. Probe 0 is the mux's own release synchronizer on the raw clock, and the
  // others are link-side flops at the end of the link tree: the link release synchronizer, the reset flag, the
  // sequencer and the lnk_clk_ready register.
  wire mux_sync_clk = dut.\port.link_clock.mux_f_reset_sync.stage1_reg .CLK;
  wire mux_sync_d = dut.\port.link_clock.mux_f_reset_sync.stage1_reg .D;
  wire link_sync_clk = dut.\port.reset_control.link_reset_sync.stage1_reg .CLK;
  wire link_sync_d = dut.\port.reset_control.link_reset_sync.stage1_reg .D;
  wire alive_clk = dut.\port.link_alive_reg .CLK;
  wire count_clk = dut.\port.rate_control.count[0]_reg .CLK;
  wire ready_clk = dut.lnk_clk_ready_reg.CLK;

  string probe_name [PROBES] = '{"mux_f_reset_sync.stage1", "link_reset_sync.stage1", "link_alive",
                                 "rate_control.count[0]", "lnk_clk_ready"};

  // Errors
  integer errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 200)
      $display("release: error at %0.1f ps: %s", $realtime, message);
  endtask

  // Clocks
  real f_rise = -1.0;

  initial begin
    #(5137.0);
    forever begin
      f_rise = $realtime;
      lnk_f_clk = 1'b1;
      #(F_HALF);
      lnk_f_clk = 1'b0;
      #(F_HALF);
    end
  end

  initial begin
    #(5311.0);
    forever begin
      lnk_c_clk = 1'b1;
      #(C_HIGH);
      lnk_c_clk = 1'b0;
      #(C_LOW);
    end
  end

  initial begin
    #(5053.0);
    forever begin
      core_clk = 1'b1;
      #(CORE_HALF);
      core_clk = 1'b0;
      #(CORE_HALF);
    end
  end

  // Insertion
  // Each probed clock pin is timed from the latest rising edge of lnk_f_clk at the partition pin, which is
  // the same edge as long as the tree is shorter than a period.
  real insertion_low [PROBES];
  real insertion_high [PROBES];

  initial begin
    for (int probe = 0; probe < PROBES; probe++) begin
      insertion_low[probe] = 1.0e9;
      insertion_high[probe] = -1.0;
    end
  end

  task automatic time_edge(input integer probe);
    real insertion;
    if (f_rise < 0.0)
      return;
    insertion = $realtime - f_rise;
    if (insertion < insertion_low[probe])
      insertion_low[probe] = insertion;
    if (insertion > insertion_high[probe])
      insertion_high[probe] = insertion;
  endtask

  always @(posedge mux_sync_clk) time_edge(0);
  always @(posedge link_sync_clk) time_edge(1);
  always @(posedge alive_clk) time_edge(2);
  always @(posedge count_clk) time_edge(3);
  always @(posedge ready_clk) time_edge(4);

  // Mux output
  real mux_last = -1.0;

  always @(`SWITCH_MUX_OUT)
    mux_last = $realtime;

  // Release record
  // Edges are counted from the release: edge 1 is the first rising edge of lnk_f_clk at the pin after it.
  logic   watching = 1'b0;
  integer edge_number = 0;
  integer first_high = 0;
  integer low_again = 0;
  integer rises = 0;
  integer falls = 0;
  real    ready_edges [8];
  logic   ready_rose [8];
  integer mux_took = -1;
  integer link_took = -1;
  real    release_time = 0.0;
  real    raw_edge = 0.0;
  real    mux_d_time = -1.0;
  real    link_d_time = -1.0;
  real    mux_clk_time = -1.0;
  real    link_clk_time = -1.0;
  integer offsets_run = 0;
  integer early_offsets = 0;

  always @(posedge lnk_f_clk) begin
    logic         ready;
    logic         credit;
    logic         valid;
    logic [255:0] data;
    ready = lnk_clk_ready;
    credit = lnk_rx_credit;
    valid = lnk_tx_valid;
    data = lnk_tx_data;
    if (watching) begin
      edge_number++;
      if ((^{ready, credit, valid, data}) === 1'bx)
        fail($sformatf("unknown link output at edge %0d: lnk_clk_ready %b lnk_rx_credit %b lnk_tx_valid %b",
                       edge_number, ready, credit, valid));
      if (first_high == 0 && (credit !== 1'b0 || valid !== 1'b0))
        fail($sformatf("a flit or credit came at edge %0d, before lnk_clk_ready rose", edge_number));
      if (first_high == 0 && ready === 1'b1)
        first_high = edge_number;
      else if (first_high != 0 && ready !== 1'b1 && low_again == 0)
        low_again = edge_number;
    end
  end

  always @(lnk_clk_ready) begin
    if (watching) begin
      if (lnk_clk_ready !== 1'b0 && lnk_clk_ready !== 1'b1)
        fail("lnk_clk_ready went unknown");
      if (rises + falls < 8) begin
        ready_edges[rises + falls] = $realtime;
        ready_rose[rises + falls] = lnk_clk_ready === 1'b1;
      end
      if (lnk_clk_ready === 1'b1)
        rises++;
      else
        falls++;
    end
  end

  always @(lnk_rx_credit or lnk_tx_valid) begin
    if (watching && ((lnk_rx_credit !== 1'b0 && lnk_rx_credit !== 1'b1) ||
                     (lnk_tx_valid !== 1'b0 && lnk_tx_valid !== 1'b1)))
      fail($sformatf("unknown link output: lnk_rx_credit %b lnk_tx_valid %b", lnk_rx_credit, lnk_tx_valid));
  end

  // The edge that takes the release is the first clock edge of each synchronizer with the release at its D pin
  always @(posedge mux_sync_d)
    if (watching && mux_d_time < 0.0)
      mux_d_time = $realtime;

  always @(posedge link_sync_d)
    if (watching && link_d_time < 0.0)
      link_d_time = $realtime;

  always @(posedge mux_sync_clk) begin
    if (watching && mux_clk_time < 0.0)
      mux_clk_time = $realtime;
    if (watching && mux_took < 0 && mux_sync_d === 1'b1)
      mux_took = edge_number;
  end

  always @(posedge link_sync_clk) begin
    if (watching && link_clk_time < 0.0)
      link_clk_time = $realtime;
    if (watching && link_took < 0 && link_sync_d === 1'b1)
      link_took = edge_number;
  end

  // One link reset
  // lnk_rst_n falls with the link running and is held for at least HOLD_EDGES edges, past the eight that the
  // port needs, and then until lnk_clk_ready is low and the mux output has been still for three periods. If
  // the clock has not stopped after STOP_EDGES more edges, that is an error, and the release still goes ahead,
  // so that the release itself is checked as well.
  task automatic link_reset(input integer index, input real offset);
    integer waited;
    string  edges_text;
    @(posedge lnk_f_clk);
    #(link_drive);
    lnk_rst_n = 1'b0;
    repeat (HOLD_EDGES)
      @(posedge lnk_f_clk);
    waited = 0;
    while (waited < STOP_EDGES && (lnk_clk_ready !== 1'b0 || $realtime - mux_last < 3000.0)) begin
      @(posedge lnk_f_clk);
      waited++;
    end
    if (lnk_clk_ready !== 1'b0)
      fail($sformatf("lnk_clk_ready is %b %0d edges into the link reset", lnk_clk_ready, HOLD_EDGES + waited));
    if ($realtime - mux_last < 3000.0)
      fail($sformatf("the link clock still runs %0d edges into the link reset, last mux output edge at %0.1f ps",
                     HOLD_EDGES + waited, mux_last));

    // Release
    @(posedge lnk_f_clk);
    raw_edge = $realtime;
    edge_number = 0;
    first_high = 0;
    low_again = 0;
    rises = 0;
    falls = 0;
    mux_took = -1;
    link_took = -1;
    mux_d_time = -1.0;
    link_d_time = -1.0;
    mux_clk_time = -1.0;
    link_clk_time = -1.0;
    #(offset);
    release_time = $realtime;
    lnk_rst_n = 1'b1;
    watching = 1'b1;
    wait (edge_number == READY_EDGE + STAY_EDGES);
    watching = 1'b0;

    // Checks
    if (mux_took != 1)
      fail($sformatf("mux_f_reset_sync took the release at edge %0d, not at edge 1, so the offset lies outside the window that the edge count assumes",
                     mux_took));
    if (first_high != READY_EDGE)
      fail($sformatf("lnk_clk_ready was first sampled high at edge %0d after the release, not at edge %0d",
                     first_high, READY_EDGE));
    if (low_again != 0)
      fail($sformatf("lnk_clk_ready was sampled low at edge %0d after it was first seen high at edge %0d", low_again,
                     first_high));
    if (rises != 1)
      fail($sformatf("lnk_clk_ready rose %0d times after the release", rises));
    if (rises > 1 || (first_high != 0 && first_high < READY_EDGE))
      early_offsets++;
    edges_text = "";
    for (int change = 0; change < rises + falls && change < 8; change++)
      edges_text = {edges_text, $sformatf(" %s %0.1f", ready_rose[change] ? "rise" : "fall",
                                          (ready_edges[change] - release_time) / 1000.0)};
    $display("release: %2d offset %5.1f ps, raw edge %0.1f ps, then first clock at mux sync +%0.1f and link sync +%0.1f, release at mux sync D +%0.1f and link sync D +%0.1f, taken at edge %0d by the mux and %0d by the link side, lnk_clk_ready rises %0d and is first high at edge %0d, ns after release:%s",
             index, offset, raw_edge, mux_clk_time < 0.0 ? -1.0 : mux_clk_time - raw_edge,
             link_clk_time < 0.0 ? -1.0 : link_clk_time - raw_edge, mux_d_time - raw_edge, link_d_time - raw_edge,
             mux_took, link_took, rises, first_high, edges_text);
  endtask

  // Run
  real    first_offset;
  real    last_offset;

  initial begin
    integer waited;
    real    latest;
    real    offset;
    if (!$value$plusargs("delays=%s", delays)) begin
      $display("release: the run does not say which delays the netlist carries (+delays=)");
      $finish;
    end
    if (!$value$plusargs("steps=%d", steps))
      steps = 12;
    if (!$value$plusargs("margin=%f", margin))
      margin = 20.0;
    if (!$value$plusargs("link_drive=%f", link_drive))
      link_drive = 300.0;
    if (steps < 2) begin
      $display("release: at least two offsets are needed (+steps=)");
      $finish;
    end
    $display("release: delays %s, %0d offsets, longest path delay %0.1f ps", delays, steps, `SWITCH_LONGEST_DELAY);

    // Power-up reset
    #(20000.0);
    lnk_rst_n = 1'b0;
    @(posedge core_clk);
    core_rst_n <= #(500.0) 1'b0;
    #(100000.0);
    lnk_rst_n = 1'b1;
    @(posedge core_clk);
    core_rst_n <= #(500.0) 1'b1;
    waited = 0;
    while (waited < 200 && lnk_clk_ready !== 1'b1) begin
      @(posedge lnk_f_clk);
      waited++;
    end
    if (lnk_clk_ready !== 1'b1) begin
      fail("lnk_clk_ready did not rise after the power-up reset");
      finish_run();
    end
    repeat (40)
      @(posedge lnk_f_clk);

    // Window
    // From just after the mux synchronizer's own clock edge to past the latest probed link-side flop's edge
    latest = insertion_high[1];
    for (int probe = 1; probe < PROBES; probe++)
      if (insertion_high[probe] > latest)
        latest = insertion_high[probe];
    for (int probe = 0; probe < PROBES; probe++)
      $display("release: insertion from lnk_f_clk to the clock pin of %s: %0.1f to %0.1f ps", probe_name[probe],
               insertion_low[probe], insertion_high[probe]);
    if (insertion_high[0] < 0.0 || insertion_high[1] < 0.0 || latest >= 1000.0 - margin) begin
      fail("the link tree insertion was not measured or reaches a period");
      finish_run();
    end
    first_offset = insertion_high[0] + margin;
    last_offset = latest + 5.0 * margin;
    $display("release: offsets from %0.1f to %0.1f ps after the raw edge", first_offset, last_offset);

    // Sweep
    for (int index = 0; index < steps; index++) begin
      offset = first_offset + (last_offset - first_offset) * index / (steps - 1);
      link_reset(index, offset);
      offsets_run++;
    end
    finish_run();
  end

  // Watchdog
  initial begin
    #(1.0);
    wait (steps > 0);
    #(200000.0 + 300000.0 * steps);
    fail("the run did not finish in time");
    finish_run();
  end

  task automatic finish_run();
    if (offsets_run != steps)
      fail($sformatf("%0d of %0d offsets ran", offsets_run, steps));
    $display("RELEASE %s offsets %0d from %0.1f to %0.1f ps, early lnk_clk_ready at %0d, link_reset_sync insertion %0.1f to %0.1f ps, mux_f_reset_sync %0.1f to %0.1f ps, errors %0d",
             errors == 0 ? "PASS" : "FAIL", offsets_run, first_offset, last_offset, early_offsets, insertion_low[1],
             insertion_high[1], insertion_low[0], insertion_high[0], errors);
    $finish;
  endtask

endmodule
