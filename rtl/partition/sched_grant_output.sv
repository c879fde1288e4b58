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

  // assertions start once a reset of eight cycles has been seen, never from the power-up state. The reset
  // reaches this unit through three stages without a reset of their own (one in the spine, two here), so a
  // random start can hold it low for up to three edges while other units still hold random state; eight
  // edges low in a row include at least five of a real reset, which every unit sees at the same edges.
  localparam logic [3:0] ARM_EDGES = 4'd8;
  logic [3:0] reset_edges = 4'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n)
      reset_edges <= 4'd0;
    else if (reset_edges != ARM_EDGES)
      reset_edges <= reset_edges + 4'd1;
    if (!reset_n && reset_edges >= ARM_EDGES - 4'd1)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      load_outside_release: assert (!(load && release_cycle));
      single_grant_per_slot: assert (!(load && hold_valid));
    end
  end

endmodule
