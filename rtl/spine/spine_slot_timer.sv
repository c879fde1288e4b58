module spine_slot_timer (
  input  logic       clk,
  input  logic       reset_n,
  output logic       running,
  output logic [3:0] cycle,
  output logic       last_cycle,
  output logic [3:0] visit_output,
  output logic [3:0] next_output,
  output logic       slot_start
);

  logic       reset_stage2_n;
  logic       reset_stage3_n;
  logic [3:0] base;

  // reset stages 2 and 3
  always_ff @(posedge clk) begin
    reset_stage2_n <= reset_n;
    reset_stage3_n <= reset_stage2_n;
  end

  assign running = reset_stage3_n;
  assign last_cycle = cycle == 4'd15;

  // the first visit of a slot serves the output one past the previous slot's first
  assign next_output = last_cycle ? base + 4'd1 : visit_output + 4'd1;

  // reset values are those of cycle 15 of the slot before slot 0, which is the
  // last reset cycle, so slot_start is high throughout the reset
  always_ff @(posedge clk) begin
    if (!reset_stage3_n) begin
      cycle <= 4'd15;
      base <= 4'd15;
      visit_output <= 4'd14;
      slot_start <= 1'b1;
    end else begin
      cycle <= cycle + 4'd1;
      if (last_cycle) begin
        base <= base + 4'd1;
      end
      visit_output <= next_output;
      slot_start <= cycle == 4'd14;
    end
  end

endmodule
