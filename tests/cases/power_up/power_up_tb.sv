// Power-up of the port partition from random flop states, one per run, for run_power_up.py
module power_up_tb;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         lnk_f_clk = 1'b0;
  logic         lnk_c_clk = 1'b0;
  logic         lnk_rate = 1'b0;
  logic         lnk_rst_n = 1'b0;
  logic         lnk_clk_ready;
  logic         lnk_rx_valid = 1'b0;
  logic [255:0] lnk_rx_data = '0;
  logic         lnk_rx_credit;
  logic         lnk_tx_valid;
  logic [255:0] lnk_tx_data;
  logic         lnk_tx_credit = 1'b0;
  logic         core_sum_valid;
  logic [255:0] core_sum_data;
  logic         core_sum_ready = 1'b0;
  logic         core_opd_valid = 1'b0;
  logic [255:0] core_opd_data = '0;
  logic         core_opd_ready;
  logic         core_tx_valid = 1'b0;
  logic [255:0] core_tx_data = '0;
  logic         core_tx_hdr = 1'b0;
  logic         core_tx_ready;
  logic         core_hdr_valid;
  logic         core_hdr_error;
  logic [3:0]   core_hdr_type;
  logic [15:0]  core_hdr_chunk;
  logic         core_cfg_valid;
  logic [15:0]  core_cfg_addr;
  logic [63:0]  core_cfg_data;
  logic         core_cfg_ready = 1'b0;
  logic         core_ctl_valid = 1'b0;
  logic [3:0]   core_ctl_type = '0;
  logic [15:0]  core_ctl_chunk = '0;
  logic [8:0]   core_ctl_count = '0;
  logic         core_ctl_add = 1'b0;
  logic         core_ctl_ready;
  logic         core_ctl_discard = 1'b0;
  logic         core_stat_up;

  are_port_w dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .lnk_f_clk        (lnk_f_clk),
    .lnk_c_clk        (lnk_c_clk),
    .lnk_rate         (lnk_rate),
    .lnk_rst_n        (lnk_rst_n),
    .lnk_clk_ready    (lnk_clk_ready),
    .lnk_rx_valid     (lnk_rx_valid),
    .lnk_rx_data      (lnk_rx_data),
    .lnk_rx_credit    (lnk_rx_credit),
    .lnk_tx_valid     (lnk_tx_valid),
    .lnk_tx_data      (lnk_tx_data),
    .lnk_tx_credit    (lnk_tx_credit),
    .core_sum_valid   (core_sum_valid),
    .core_sum_data    (core_sum_data),
    .core_sum_ready   (core_sum_ready),
    .core_opd_valid   (core_opd_valid),
    .core_opd_data    (core_opd_data),
    .core_opd_ready   (core_opd_ready),
    .core_tx_valid    (core_tx_valid),
    .core_tx_data     (core_tx_data),
    .core_tx_hdr      (core_tx_hdr),
    .core_tx_ready    (core_tx_ready),
    .core_hdr_valid   (core_hdr_valid),
    .core_hdr_error   (core_hdr_error),
    .core_hdr_type    (core_hdr_type),
    .core_hdr_chunk   (core_hdr_chunk),
    .core_cfg_valid   (core_cfg_valid),
    .core_cfg_addr    (core_cfg_addr),
    .core_cfg_data    (core_cfg_data),
    .core_cfg_ready   (core_cfg_ready),
    .core_ctl_valid   (core_ctl_valid),
    .core_ctl_type    (core_ctl_type),
    .core_ctl_chunk   (core_ctl_chunk),
    .core_ctl_count   (core_ctl_count),
    .core_ctl_add     (core_ctl_add),
    .core_ctl_ready   (core_ctl_ready),
    .core_ctl_discard (core_ctl_discard),
    .core_stat_up     (core_stat_up)
  );

  // Settings
  int unsigned seed = 1;
  bit          enables_low = 1'b0;
  real         run_ns = 120.0;

  // Edges of each raw clock, with the outputs as the controller samples them just before the edge
  real         f_first = 0.0;
  real         c_first = 0.0;
  real         core_first = 0.0;
  longint      f_edges = 0;
  longint      c_edges = 0;
  real         f_edge_time = -1.0;
  real         c_edge_time = -1.0;
  logic [2:0]  outputs;

  assign outputs = {lnk_clk_ready, lnk_rx_credit, lnk_tx_valid};

  // Results
  longint      late_samples = 0;
  longint      first_late_edge = 0;
  logic [2:0]  first_late_value = '0;
  longint      last_high_edge = 0;
  longint      off_edge_changes = 0;
  longint      off_edge_rises = 0;
  logic [2:0]  outputs_before = '0;
  real         first_off_edge_time = -1.0;
  longint      last_off_edge_edge = 0;
  string       off_edge_clock = "-";
  real         overlap_ns = 0.0;
  real         longest_overlap_ns = 0.0;
  real         overlap_start = -1.0;
  string       first_gate = "-";
  bit          f_rose = 1'b0;
  bit          c_rose = 1'b0;

  // Check on the selected clock's edge
  function automatic void sample_selected(longint edge_number);
    if (outputs == '0)
      return;
    last_high_edge = edge_number;
    if (edge_number <= 8)
      return;
    late_samples++;
    if (first_late_edge == 0) begin
      first_late_edge = edge_number;
      first_late_value = outputs;
    end
  endfunction

  task automatic f_clock();
    #(f_first);
    forever begin
      f_edges++;
      if (!lnk_rate)
        sample_selected(f_edges);
      f_edge_time = $realtime;
      lnk_f_clk = 1'b1;
      #0.5;
      lnk_f_clk = 1'b0;
      #0.5;
    end
  endtask

  task automatic c_clock();
    #(c_first);
    forever begin
      c_edges++;
      if (lnk_rate)
        sample_selected(c_edges);
      c_edge_time = $realtime;
      lnk_c_clk = 1'b1;
      #0.6667;
      lnk_c_clk = 1'b0;
      #0.6666;
    end
  endtask

  task automatic core_clock();
    #(core_first);
    forever begin
      core_clk = 1'b1;
      #0.4717;
      core_clk = 1'b0;
      #0.4717;
    end
  endtask

  // Outputs must change only on the selected clock's edges
  always @(outputs) begin
    if ($realtime > 0.0 && $realtime != (lnk_rate ? c_edge_time : f_edge_time)) begin
      off_edge_changes++;
      last_off_edge_edge = lnk_rate ? c_edges : f_edges;
      if ((outputs & ~outputs_before) != '0)
        off_edge_rises++;
      if (first_off_edge_time < 0.0) begin
        first_off_edge_time = $realtime;
        if ($realtime == (lnk_rate ? f_edge_time : c_edge_time))
          off_edge_clock = lnk_rate ? "lnk_f_clk" : "lnk_c_clk";
        else
          off_edge_clock = "none";
      end
    end
    outputs_before = outputs;
  end

  // Both mux enables at 1, read here only
  logic enable_f;
  logic enable_c;
  logic both_enabled;

  assign enable_f = dut.port.link_clock.mux_f_enable;
  assign enable_c = dut.port.link_clock.mux_c_enable;
  assign both_enabled = enable_f & enable_c;

  function automatic void close_overlap();
    real length;
    if (overlap_start < 0.0)
      return;
    length = $realtime - overlap_start;
    overlap_ns += length;
    if (length > longest_overlap_ns)
      longest_overlap_ns = length;
    overlap_start = -1.0;
  endfunction

  initial begin
    logic f_before;
    logic c_before;
    #0.005;
    if (both_enabled)
      overlap_start = 0.0;
    if (enable_f || enable_c)
      first_gate = both_enabled ? "both" : enable_f ? "f" : "c";
    f_before = enable_f;
    c_before = enable_c;
    forever begin
      @(enable_f or enable_c);
      f_rose |= enable_f & ~f_before;
      c_rose |= enable_c & ~c_before;
      f_before = enable_f;
      c_before = enable_c;
      if (first_gate == "-")
        first_gate = both_enabled ? "both" : enable_f ? "f" : "c";
      if (both_enabled && overlap_start < 0.0)
        overlap_start = $realtime;
      else if (!both_enabled)
        close_overlap();
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    lnk_rate = $test$plusargs("rate1") ? 1'b1 : 1'b0;
    enables_low = $test$plusargs("enables_low");
    if (!$value$plusargs("run_ns=%f", run_ns))
      run_ns = 120.0;

    // Random phases, every first edge after the start
    void'($urandom(seed));
    f_first = 0.01 + 0.99 * real'($urandom % 10000) / 10000.0;
    c_first = 0.01 + 1.3233 * real'($urandom % 10000) / 10000.0;
    core_first = 0.01 + 0.9334 * real'($urandom % 10000) / 10000.0;

    // Enables at 0 at the start only
    // They are written rather than forced and released, because Verilator 5.046 gives a released variable back the
    // value that it had before the force.
    if (enables_low) begin
      dut.port.link_clock.mux_f_enable = 1'b0;
      dut.port.link_clock.mux_c_enable = 1'b0;
    end

    outputs_before = outputs;
    fork
      f_clock();
      c_clock();
      core_clock();
    join_none

    #(run_ns);
    close_overlap();
    $write("POWER-UP seed=%0d rate=%0d start=%0s late=%0d first_late_edge=%0d last_high_edge=%0d",
           seed, lnk_rate, enables_low ? "enables_low" : "random", late_samples, first_late_edge, last_high_edge);
    $write(" off_edge=%0d off_edge_rises=%0d off_edge_last=%0d off_clock=%0s first_gate=%0s rose=%b%b",
           off_edge_changes, off_edge_rises, last_off_edge_edge, off_edge_clock, first_gate, f_rose, c_rose);
    $display(" overlap_ns=%0.3f longest_overlap_ns=%0.3f enables_end=%b%b",
             overlap_ns, longest_overlap_ns, enable_f, enable_c);
    if (late_samples != 0)
      $display("first failing check: lnk_clk_ready %b rx_credit %b tx_valid %b sampled on %0s edge %0d after power-up",
               first_late_value[2], first_late_value[1], first_late_value[0], lnk_rate ? "lnk_c_clk" : "lnk_f_clk",
               first_late_edge);
    if (off_edge_changes != 0)
      $display("first failing check: link outputs changed at %0.4f ns, off the edges of %0s (on %0s)",
               first_off_edge_time, lnk_rate ? "lnk_c_clk" : "lnk_f_clk", off_edge_clock);
    if (late_samples != 0 || off_edge_changes != 0)
      $display("POWER-UP FAIL");
    else
      $display("POWER-UP PASS");
    $finish;
  end

endmodule
