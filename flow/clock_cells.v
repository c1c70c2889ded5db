// Clock wrappers as kit cells, read in place of rtl/lib in synthesis

module are_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  (* keep *)
  ICGx2_ASAP7_75t_R icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule

module are_clock_or (
  input  clk0,
  input  clk1,
  output clk_out
);

  (* keep *)
  OR2x2_ASAP7_75t_R or2 (
    .A (clk0),
    .B (clk1),
    .Y (clk_out)
  );

endmodule

// The kit has no two-input mux, so an AO22 with an inverted select serves.
module are_clock_mux (
  input  clk0,
  input  clk1,
  input  select,
  output clk_out
);

  wire select_n;

  (* keep *)
  INVx1_ASAP7_75t_R select_inv (
    .A (select),
    .Y (select_n)
  );

  (* keep *)
  AO22x2_ASAP7_75t_R ao22 (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
