module spine_matcher (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        last_cycle,
  input  logic [3:0]  visit_output,
  input  logic [3:0]  next_output,
  input  logic [63:0] weight,
  output logic [15:0] match
);

  logic        reset_stage2_n;
  logic        reset_stage3_n;
  logic [15:0] unmatched;
  logic [15:0] after_pointer;
  logic [3:0]  pointer [16];
  logic [4:0]  key [16];
  logic [15:0] beats [16];
  logic [15:0] candidate;
  logic [15:0] last_match;
  logic [3:0]  last_output;
  logic [3:0]  winner;
  logic [3:0]  next_pointer;

  // reset stages 2 and 3
  always_ff @(posedge clk) begin
    reset_stage2_n <= reset_n;
    reset_stage3_n <= reset_stage2_n;
  end

  // pairwise precedence, outside the loop
  for (genvar i = 0; i < 16; i++) begin : g_key
    assign key[i] = {weight[4*i +: 4], after_pointer[i]};
  end

  for (genvar i = 0; i < 16; i++) begin : g_row
    for (genvar j = 0; j < 16; j++) begin : g_column
      if (i < j) begin : g_lower
        assign beats[i][j] = key[i] >= key[j];
      end else if (i > j) begin : g_upper
        assign beats[i][j] = !beats[j][i];
      end else begin : g_self
        assign beats[i][j] = 1'b1;
      end
    end
  end

  // loop: masked weights, choice, mask update
  for (genvar i = 0; i < 16; i++) begin : g_choice
    assign candidate[i] = unmatched[i] && weight[4*i +: 4] != 4'd0;
    assign match[i] = candidate[i] && &(beats[i] | ~candidate);
  end

  always_ff @(posedge clk) begin
    if (!reset_stage3_n) begin
      unmatched <= '1;
    end else if (last_cycle) begin
      unmatched <= '1;
    end else begin
      unmatched <= unmatched & ~match;
    end
  end

  // round-robin pointers are written a cycle after the visit, which is safe
  // because an output is visited again 15 or more cycles later
  always_ff @(posedge clk) begin
    if (!reset_stage3_n) begin
      last_match <= '0;
      last_output <= 4'd0;
    end else begin
      last_match <= match;
      last_output <= visit_output;
    end
  end

  always_comb begin
    winner = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (last_match[i]) begin
        winner = winner | 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_stage3_n) begin
      for (int o = 0; o < 16; o++) begin
        pointer[o] <= 4'd0;
      end
    end else if (last_match != 16'd0) begin
      pointer[last_output] <= winner + 4'd1;
    end
  end

  // pointer of the next visit, decoded a cycle early
  assign next_pointer = pointer[next_output];

  always_ff @(posedge clk) begin
    if (!reset_stage3_n) begin
      after_pointer <= '1;
    end else begin
      for (int i = 0; i < 16; i++) begin
        after_pointer[i] <= 4'(i) >= next_pointer;
      end
    end
  end

  single_winner: assert property (@(posedge clk) disable iff (reset_stage3_n !== 1'b1)
    (match & (match - 16'd1)) == 16'd0);

endmodule
