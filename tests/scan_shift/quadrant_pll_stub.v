module quadrant_pll (
  input  wire        ref_clk,
  input  wire [11:0] ctrl,
  output wire        clk_out,
  output wire        lock
);

  // unknown outputs, so a shift that passes cannot depend on the PLL
  assign clk_out = 1'bx;
  assign lock = 1'bx;

endmodule
