module sched_deadline_selector #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         load,
  input  logic [13:0]                  slot_time,
  input  logic [NUM_CLASSES-1:0][13:0] deadlines,
  input  logic [NUM_CLASSES-1:0]       valid,
  output logic [2:0]                   choice,
  output logic                         choice_valid
);

  logic [NUM_CLASSES-1:0][13:0] key;
  logic [NUM_CLASSES-1:0]       key_valid;
  logic [NUM_CLASSES-1:0][14:0] rank;
  logic [NUM_CLASSES-1:0][NUM_CLASSES-1:0] lower_wins;
  logic [NUM_CLASSES-1:0]       winner;
  logic [2:0]                   winner_class;

  // key: signed distance to the slot time, clamped at -4096, sign flipped for an unsigned compare
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_key
    logic [13:0] difference;
    logic [13:0] clamped;

    assign difference = deadlines[c] - slot_time;
    assign clamped = (difference[13:12] == 2'b10) ? 14'h3000 : difference;

    always_ff @(posedge clk) begin
      if (!reset_n)
        key[c] <= 14'd0;
      else if (load)
        key[c] <= {~clamped[13], clamped[12:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      key_valid <= '0;
    else if (load)
      key_valid <= valid;
  end

  // lowest key, lower class on a tie, from all pairs in parallel
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_rank
    assign rank[c] = key_valid[c] ? {1'b0, key[c]} : 15'h7fff;
  end

  // pair (c, other) with c below other: c wins on equal keys
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_pair
    for (genvar other = c + 1; other < NUM_CLASSES; other++) begin : g_other
      assign lower_wins[c][other] = rank[c] <= rank[other];
    end
  end

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_winner
    logic [NUM_CLASSES-1:0] beats;

    for (genvar other = 0; other < NUM_CLASSES; other++) begin : g_other
      if (other < c) begin : g_lower
        assign beats[other] = !lower_wins[other][c];
      end else if (other > c) begin : g_higher
        assign beats[other] = lower_wins[c][other];
      end else begin : g_self
        assign beats[other] = 1'b1;
      end
    end

    assign winner[c] = &beats;
  end

  always_comb begin
    winner_class = 3'd0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (winner[c])
        winner_class |= 3'(c);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      choice <= 3'd0;
      choice_valid <= 1'b0;
    end else begin
      choice <= winner_class;
      choice_valid <= key_valid != '0;
    end
  end

endmodule
