// Link rate sequencer on the selected link clock.
// It owns the mux select, so the link side stops launching flits and credits and drops lnk_clk_ready before it
// asks for the other clock, and raises lnk_clk_ready again once that clock's enable is seen running here. If
// lnk_rate no longer asks for the clock that has just started, it switches again with lnk_clk_ready still low.
// After a link reset the full-rate clock runs first, and a rate of 1 then goes through one such switch.
module are_port_rate (
  input  logic link_clk,
  input  logic link_reset,
  input  logic lnk_rate,
  input  logic enable_f,
  input  logic enable_c,
  output logic select,
  output logic clk_ready,
  output logic launch_allowed
);

  typedef enum logic [2:0] {
    SETTLE,
    GUARD,
    RUN,
    DROP,
    WAIT
  } rate_state_t;

  rate_state_t state;
  logic        rate;
  logic        f_running;
  logic        c_running;
  logic        new_running;
  logic        old_running;
  logic [1:0]  count;

  // Synchronizers
  are_sync rate_sync (
    .clk (link_clk),
    .d   (lnk_rate),
    .q   (rate)
  );

  are_sync enable_f_sync (
    .clk (link_clk),
    .d   (enable_f),
    .q   (f_running)
  );

  are_sync enable_c_sync (
    .clk (link_clk),
    .d   (enable_c),
    .q   (c_running)
  );

  assign new_running = select ? c_running : f_running;
  assign old_running = select ? f_running : c_running;

  // Sequence
  // SETTLE waits three edges before it trusts the enable synchronizers, because the new clock's synchronizer can
  // still hold the value from the last time that clock ran.
  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      state <= SETTLE;
      select <= 1'b0;
      clk_ready <= 1'b0;
      count <= '0;
    end else begin
      case (state)
        SETTLE: begin
          if (count != 2'd3)
            count <= count + 1'b1;
          if (count == 2'd3 && new_running && !old_running) begin
            count <= '0;
            if (rate != select) begin
              state <= WAIT;
            end else begin
              state <= GUARD;
              clk_ready <= 1'b1;
            end
          end
        end
        GUARD: begin
          state <= RUN;
        end
        RUN: begin
          if (rate != select)
            state <= DROP;
        end
        DROP: begin
          state <= WAIT;
          clk_ready <= 1'b0;
          count <= '0;
        end
        WAIT: begin
          count <= count + 1'b1;
          if (count == 2'd1) begin
            state <= SETTLE;
            select <= ~select;
            count <= '0;
          end
        end
        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

  assign launch_allowed = state == RUN && rate == select;

endmodule
