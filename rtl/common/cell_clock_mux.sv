module cell_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // kit cells, kept as written: each clock passes one AND term, so a constant select
  // blocks the other clock and no gating check appears
  (* dont_touch = "true" *)
  INVx2_ASAP7_75t_R u_select (
    .A (select),
    .Y (select_n)
  );

  (* dont_touch = "true" *)
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
