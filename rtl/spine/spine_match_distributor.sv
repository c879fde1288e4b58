module spine_match_distributor (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [15:0] match,
  input  logic [3:0]  visit_output,
  output logic [15:0] match_valid,
  output logic [63:0] match_output
);

  logic       reset_stage2_n;
  logic       reset_stage3_n;
  logic [3:0] partition_output [8];

  // reset stages 2 and 3
  always_ff @(posedge clk) begin
    reset_stage2_n <= reset_n;
    reset_stage3_n <= reset_stage2_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_stage3_n) begin
      match_valid <= '0;
    end else begin
      match_valid <= match;
    end
  end

  // output index held per partition until its next match
  for (genvar k = 0; k < 8; k++) begin : g_partition
    always_ff @(posedge clk) begin
      if (!reset_stage3_n) begin
        partition_output[k] <= 4'd0;
      end else if (match[2*k +: 2] != 2'd0) begin
        partition_output[k] <= visit_output;
      end
    end

    assign match_output[8*k +: 8] = {partition_output[k], partition_output[k]};
  end

endmodule
