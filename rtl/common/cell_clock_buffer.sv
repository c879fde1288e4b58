module cell_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  (* dont_touch = "true" *)
  BUFx12f_ASAP7_75t_R u_buffer (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
