// Reset handshake between the core side and the link side of a port.
// Each side raises its up flag only after it has seen the other side's flag low, so a reset of either domain,
// however short, takes both sides of both FIFOs through reset before either side runs again. The link side's own
// reset is held until the link clock mux has started, so that side is clocked in reset after every link reset.
module are_port_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic link_clk,
  input  logic lnk_rst_n,
  input  logic mux_started,
  output logic core_up,
  output logic core_reset,
  output logic core_link_up,
  output logic link_alive,
  output logic link_up,
  output logic link_core_up
);

  logic core_reset_n;
  logic core_request;
  logic link_reset_n;
  logic link_started;
  logic link_core_request;

  // Core side
  are_sync core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_reset_n)
  );

  are_sync core_link_up_sync (
    .clk (core_clk),
    .d   (link_up),
    .q   (core_link_up)
  );

  // The core-side logic is reset from the next state of core_up, so its valid outputs drop in the same cycle as
  // core_stat_up.
  assign core_reset = ~(core_reset_n & core_request & core_link_up);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_request <= 1'b0;
      core_up <= 1'b0;
    end else begin
      core_request <= core_request | ~core_link_up;
      core_up <= core_request & core_link_up;
    end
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

  are_sync link_core_request_sync (
    .clk (link_clk),
    .d   (core_request),
    .q   (link_core_request)
  );

  are_sync link_core_up_sync (
    .clk (link_clk),
    .d   (core_up),
    .q   (link_core_up)
  );

  always_ff @(posedge link_clk) begin
    link_alive <= link_reset_n & link_started;
    if (!link_alive)
      link_up <= 1'b0;
    else
      link_up <= link_core_request & (link_up | ~link_core_up);
  end

endmodule
