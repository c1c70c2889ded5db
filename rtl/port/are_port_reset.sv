// Reset handshake between the core side and the link side of a port.
// A core reset drops the core side's ready flag, toggles its request and clears the core-side FIFO pointers, and the
// link side goes down when it sees the flag low or the request, clears its pointers and echoes the request. A second
// core reset before the echo joins the first, because the link side stays down until the core side is ready again. A
// link reset clears the whole port, so it reaches the core side as a level, the link clock mux's hold, which clears
// both toggles and keeps the core side down until the link side runs again.
module are_port_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic link_clk,
  input  logic lnk_rst_n,
  input  logic mux_started,
  input  logic mux_reset_hold,
  output logic core_up,
  output logic core_reset,
  output logic core_fifo_reset,
  output logic link_alive,
  output logic link_up,
  output logic link_fifo_reset
);

  logic core_reset_n;
  logic core_link_hold;
  logic core_held;
  logic core_held_last;
  logic core_request;
  logic core_request_echo;
  logic core_link_ready;
  logic core_pending;
  logic core_ready;
  logic core_up_next;
  logic core_fifo_up_next;
  logic link_reset_n;
  logic link_started;
  logic link_held;
  logic link_echo;
  logic link_core_request;
  logic link_core_ready;
  logic link_ready;
  logic link_up_next;
  logic link_run_ready;
  logic [2:0] link_settle;

  // Core side
  are_sync core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_reset_n)
  );

  are_sync core_hold_sync (
    .clk (core_clk),
    .d   (mux_reset_hold),
    .q   (core_link_hold)
  );

  are_sync core_echo_sync (
    .clk (core_clk),
    .d   (link_echo),
    .q   (core_request_echo)
  );

  are_sync core_ready_sync (
    .clk (core_clk),
    .d   (link_ready),
    .q   (core_link_ready)
  );

  assign core_pending = core_request != core_request_echo;

  // In a core reset the core side clears its pointers two cycles after its ready flag drops, which is more than one
  // link period, so the link side sees the flag before any pointer change. The rest of the core-side logic is reset
  // at once from the next state of core_up, so its valid outputs drop in the same cycle as core_stat_up.
  assign core_fifo_up_next = ~core_held_last & ~core_pending & ~core_link_hold & core_link_ready;
  assign core_fifo_reset = ~core_fifo_up_next;
  assign core_up_next = core_reset_n & ~core_held & core_fifo_up_next;
  assign core_reset = ~core_up_next;

  // The link hold clears the request along with the link side's echo, so the toggles start known and equal.
  always_ff @(posedge core_clk) begin
    core_held <= ~core_reset_n;
    core_held_last <= core_held;
    if (core_link_hold)
      core_request <= 1'b0;
    else if (core_held && !core_held_last && !core_pending)
      core_request <= ~core_request;
    core_ready <= core_reset_n & ~core_held & ~core_pending & ~core_link_hold;
    core_up <= core_up_next;
  end

  // Link side
  are_sync link_reset_sync (
    .clk (link_clk),
    .d   (lnk_rst_n),
    .q   (link_reset_n)
  );

  are_sync link_started_sync (
    .clk (link_clk),
    .d   (mux_started),
    .q   (link_started)
  );

  are_sync link_request_sync (
    .clk (link_clk),
    .d   (core_request),
    .q   (link_core_request)
  );

  are_sync link_ready_sync (
    .clk (link_clk),
    .d   (core_ready),
    .q   (link_core_ready)
  );

  // The link side clears its pointers one cycle after its ready flag drops, which is more than one core period.
  // Its own reset stops its credits and flits at once.
  assign link_run_ready = ~link_held & link_core_ready & link_core_request == link_echo;

  // Settling delay
  // The link side comes up a fixed seven cycles after both sides are ready. After a core reset this puts the
  // release about 15 to 21 link cycles after core_rst_n rises at the top pin, at either rate, so a packet that
  // starts in the first 12 cycles is always dropped whole and one that starts in cycle 24 is always taken.
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  assign link_up_next = link_run_ready & link_settle == SETTLE_CYCLES;
  assign link_fifo_reset = ~link_up_next;

  always_ff @(posedge link_clk) begin
    link_alive <= link_reset_n & link_started;
    link_held <= ~link_alive;
    if (!link_alive)
      link_echo <= 1'b0;
    else if (!link_up)
      link_echo <= link_core_request;
    link_ready <= link_alive & ~link_held;
    link_up <= link_up_next;
    if (!link_run_ready)
      link_settle <= '0;
    else if (link_settle != SETTLE_CYCLES)
      link_settle <= link_settle + 1'b1;
  end

endmodule
