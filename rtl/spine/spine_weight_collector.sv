module spine_weight_collector (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  cycle,
  output logic [3:0]  weight_output,
  input  logic [63:0] weight_value,
  output logic [63:0] weight
);

  logic reset_stage2_n;
  logic reset_stage3_n;

  // reset stages 2 and 3
  always_ff @(posedge clk) begin
    reset_stage2_n <= reset_n;
    reset_stage3_n <= reset_stage2_n;
  end

  // output of the visit three cycles ahead; visit 0 of the next slot follows
  // visit 15 and serves the output two above it, and the last reset cycle
  // looks ahead to visit 2 of slot 0
  always_ff @(posedge clk) begin
    if (!reset_stage3_n) begin
      weight_output <= 4'd2;
    end else if (cycle == 4'd12) begin
      weight_output <= weight_output + 4'd2;
    end else begin
      weight_output <= weight_output + 4'd1;
    end
  end

  // returned weights, input i in bits 4i+3:4i
  always_ff @(posedge clk) begin
    if (!reset_stage3_n) begin
      weight <= '0;
    end else begin
      weight <= weight_value;
    end
  end

endmodule
