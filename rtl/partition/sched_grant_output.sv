module sched_grant_output (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        release_cycle,
  input  logic        load,
  input  logic [47:0] load_word,
  output logic        grant_valid,
  output logic [47:0] grant_data
);

  logic        hold_valid;
  logic [47:0] hold_word;
  logic        hold_clk;
  logic        release_grant;
  logic        output_clk;

  // hold until the fixed release cycle
  cell_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (load),
    .force_on    (!reset_n),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!reset_n)
      hold_word <= 48'd0;
    else
      hold_word <= load_word;
  end

  // release
  assign release_grant = release_cycle & hold_valid;

  cell_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (release_grant),
    .force_on    (!reset_n),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!reset_n)
      grant_data <= 48'd0;
    else
      grant_data <= hold_word;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
      grant_valid <= 1'b0;
    end else begin
      if (load)
        hold_valid <= 1'b1;
      else if (release_cycle)
        hold_valid <= 1'b0;
      grant_valid <= release_grant;
    end
  end

  // assertions start once the reset has been seen, not from the power-up state
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      load_outside_release: assert (!(load && release_cycle));
      single_grant_per_slot: assert (!(load && hold_valid));
    end
  end

endmodule
