module spine_settings_select (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [7:0]  settings_valid,
  input  logic [95:0] settings,
  output logic        select_valid,
  output logic [11:0] select_word
);

  logic        reset_stage2_n;
  logic        reset_stage3_n;
  logic [7:0]  valid;
  logic [95:0] word;

  // reset stages 2 and 3
  always_ff @(posedge clk) begin
    reset_stage2_n <= reset_n;
    reset_stage3_n <= reset_stage2_n;
  end

  // partition pins
  always_ff @(posedge clk) begin
    if (!reset_stage3_n) begin
      valid <= '0;
      word <= '0;
    end else begin
      valid <= settings_valid;
      word <= settings;
    end
  end

  // lowest partition wins
  always_comb begin
    select_word = 12'd0;
    for (int k = 7; k >= 0; k--) begin
      if (valid[k]) begin
        select_word = word[12*k +: 12];
      end
    end
  end

  // no freeze in a cycle whose end resets the scheduling logic
  assign select_valid = valid != 8'd0 && reset_stage3_n;

endmodule
