// Glitch-free link clock mux with its enable logic on the raw link clocks, then the scan test mux.
// Each raw clock has its own enable flop behind a clock gate, and an enable rises only after the other clock's enable,
// synchronized into this clock, has been seen low, so out of the power-up reset the two gated clocks never overlap and
// every output pulse is a whole phase of one raw clock. The select comes from the link side, which quiesces before it
// changes. After reset the full-rate clock always starts first, because the link side's select is unknown until that
// side has been clocked in reset. In reset the clock that lnk_rate selects runs, and it stops only once the link side
// is seen in reset with its three link outputs low. Every flop here runs on a raw clock and stays out of scan (mux_*).
module are_port_clock (
  input  logic lnk_f_clk,
  input  logic lnk_c_clk,
  input  logic core_clk,
  input  logic test_mode,
  input  logic lnk_rst_n,
  input  logic lnk_rate,
  input  logic select,
  input  logic [3:0] link_active,
  output logic link_clk,
  output logic enable_f,
  output logic enable_c,
  output logic started,
  output logic reset_hold
);

  // Reset held for this many extra raw edges, so the selected clock runs at least eight edges after lnk_rst_n falls
  localparam int HOLD_STAGES = 6;
  // Enabled full-rate edges before the link side may look at its select
  localparam int START_EDGES = 7;

  logic                   f_reset_n;
  logic                   c_reset_n;
  logic [HOLD_STAGES-1:0] mux_f_reset_delay;
  logic [HOLD_STAGES-1:0] mux_c_reset_delay;
  logic [3:0]             f_active;
  logic [3:0]             c_active;
  logic                   f_stop;
  logic                   c_stop;
  logic                   f_select;
  logic                   c_select;
  logic                   f_rate;
  logic                   c_rate;
  logic                   f_turn;
  logic                   c_turn;
  logic                   f_other_enable;
  logic                   c_other_enable;
  logic                   c_started;
  logic                   f_request;
  logic                   c_request;
  logic                   mux_f_enable;
  logic                   mux_c_enable;
  logic [2:0]             mux_f_start_count;
  logic                   mux_f_started;
  logic                   mux_f_reset_hold;
  logic                   f_gated_clk;
  logic                   c_gated_clk;
  logic                   selected_clk;

  // Reset in each raw clock
  are_sync mux_f_reset_sync (
    .clk (lnk_f_clk),
    .d   (lnk_rst_n),
    .q   (f_reset_n)
  );

  are_sync mux_c_reset_sync (
    .clk (lnk_c_clk),
    .d   (lnk_rst_n),
    .q   (c_reset_n)
  );

  // Stop delay
  always_ff @(posedge lnk_f_clk) begin
    mux_f_reset_delay <= {mux_f_reset_delay[HOLD_STAGES-2:0], ~f_reset_n};
  end

  always_ff @(posedge lnk_c_clk) begin
    mux_c_reset_delay <= {mux_c_reset_delay[HOLD_STAGES-2:0], ~c_reset_n};
  end

  // Link side in each raw clock
  // The four bits are the link side's reset flag and its three link outputs, which all fall in a link reset and
  // stay low, so bits sampled one cycle apart only delay the stop.
  are_sync #(.WIDTH(4)) mux_f_active_sync (
    .clk (lnk_f_clk),
    .d   (link_active),
    .q   (f_active)
  );

  are_sync #(.WIDTH(4)) mux_c_active_sync (
    .clk (lnk_c_clk),
    .d   (link_active),
    .q   (c_active)
  );

  // Stop
  // At power-up the delay can read full before the link side has been clocked at all, and a gate closed then would
  // hold lnk_clk_ready high for as long as lnk_rst_n is low. The stop therefore waits in reset until the link side
  // is seen quiet, and an enable that it cleared too early on a stale sample rises again, because enables only rise
  // in reset. In the extra edges after the release the stop acts whatever the link side shows, so the mux restarts
  // from both gates closed even where the link side's state is unknown, as in a four-state simulation of power-up.
  assign f_stop = mux_f_reset_delay[HOLD_STAGES-1] & (~|f_active | f_reset_n);
  assign c_stop = mux_c_reset_delay[HOLD_STAGES-1] & (~|c_active | c_reset_n);

  // Select and other enable in each raw clock
  are_sync mux_f_select_sync (
    .clk (lnk_f_clk),
    .d   (select),
    .q   (f_select)
  );

  are_sync mux_c_select_sync (
    .clk (lnk_c_clk),
    .d   (select),
    .q   (c_select)
  );

  are_sync mux_f_rate_sync (
    .clk (lnk_f_clk),
    .d   (lnk_rate),
    .q   (f_rate)
  );

  are_sync mux_c_rate_sync (
    .clk (lnk_c_clk),
    .d   (lnk_rate),
    .q   (c_rate)
  );

  are_sync mux_f_other_sync (
    .clk (lnk_f_clk),
    .d   (mux_c_enable),
    .q   (f_other_enable)
  );

  are_sync mux_c_other_sync (
    .clk (lnk_c_clk),
    .d   (mux_f_enable),
    .q   (c_other_enable)
  );

  are_sync mux_c_started_sync (
    .clk (lnk_c_clk),
    .d   (mux_f_started),
    .q   (c_started)
  );

  // Requests
  // Out of reset the turn follows the link side's select. In reset it follows lnk_rate, which the controller holds
  // through a link reset and through a rate change, so a rate change cut by the reset still opens the new clock,
  // and at power-up the select and the start flag, which are not yet reset, cannot open the other clock first.
  assign f_turn = f_reset_n ? ~f_select : ~f_rate;
  assign c_turn = c_reset_n ? c_select : c_rate;
  assign f_request = ~f_other_enable & (~mux_f_started | f_turn);
  assign c_request = ~c_other_enable & c_started & c_turn;

  // Enables
  // From reset assertion until the stop an enable can only rise. A link reset can fall while a rate change has both
  // gates closed, and the new clock then still opens, so that the link side is clocked in reset before the
  // controller may release lnk_rst_n.
  always_ff @(posedge lnk_f_clk) begin
    if (f_stop)
      mux_f_enable <= 1'b0;
    else if (f_reset_n)
      mux_f_enable <= f_request;
    else
      mux_f_enable <= mux_f_enable | f_request;
  end

  always_ff @(posedge lnk_c_clk) begin
    if (c_stop)
      mux_c_enable <= 1'b0;
    else if (c_reset_n)
      mux_c_enable <= c_request;
    else
      mux_c_enable <= mux_c_enable | c_request;
  end

  // Start count on the full-rate clock
  always_ff @(posedge lnk_f_clk) begin
    if (f_stop) begin
      mux_f_start_count <= '0;
      mux_f_started <= 1'b0;
    end else if (mux_f_enable && !mux_f_started) begin
      mux_f_start_count <= mux_f_start_count + 1'b1;
      mux_f_started <= mux_f_start_count == 3'(START_EDGES - 1);
    end
  end

  // Hold of the core side
  // High from the full stop delay in a link reset until the full-rate clock has run its start edges after the
  // release, so the core side samples the link side only once that side runs again from its reset.
  always_ff @(posedge lnk_f_clk) begin
    mux_f_reset_hold <= mux_f_reset_delay[HOLD_STAGES-1] | ~mux_f_started;
  end

  // Gates and the OR
  are_clock_gate mux_f_gate (
    .clk         (lnk_f_clk),
    .enable      (mux_f_enable),
    .test_enable (1'b0),
    .gated_clk   (f_gated_clk)
  );

  are_clock_gate mux_c_gate (
    .clk         (lnk_c_clk),
    .enable      (mux_c_enable),
    .test_enable (1'b0),
    .gated_clk   (c_gated_clk)
  );

  are_clock_or mux_or (
    .clk0    (f_gated_clk),
    .clk1    (c_gated_clk),
    .clk_out (selected_clk)
  );

  // Scan shift takes the core clock pin
  are_clock_mux test_mux (
    .clk0    (selected_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (link_clk)
  );

  assign enable_f = mux_f_enable;
  assign enable_c = mux_c_enable;
  assign started = mux_f_started;
  assign reset_hold = mux_f_reset_hold;

endmodule
