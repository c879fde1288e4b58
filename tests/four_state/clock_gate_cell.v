module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open;

  // the gate powers up closed, and an unknown enable keeps it closed: a flop
  // that needs the forced opening in reset then stays unknown, instead of taking
  // its reset through an unknown clock edge
  initial open = 1'b0;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      open = ((ENA | SE) === 1'b1);
    end
  end

  assign GCLK = CLK & open;

endmodule
