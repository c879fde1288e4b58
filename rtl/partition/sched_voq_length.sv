module sched_voq_length (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [15:0] phase,
  input  logic [3:0] weight_output,
  output logic [7:0] weight_value,
  input  logic [1:0] match_valid,
  input  logic [7:0] match_output,
  input  logic [1:0] cell_valid,
  input  logic [7:0] cell_output
);

  logic [3:0]            visit_output;
  logic [1:0]            add_valid;
  logic [1:0][3:0]       add_output;
  logic [1:0][15:0][8:0] length;

  function automatic logic [3:0] weight(input logic [8:0] count);
    logic [3:0] result;
    result = 4'd0;
    for (int b = 0; b < 9; b++) begin
      if (count[b])
        result = 4'(b + 1);
    end
    return result;
  endfunction

  // cells join the count two slots after acceptance
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      add_valid <= 2'd0;
      add_output <= '0;
    end else if (phase[0]) begin
      add_valid <= cell_valid;
      add_output <= cell_output;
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

  for (genvar p = 0; p < 2; p++) begin : g_port
    for (genvar o = 0; o < 16; o++) begin : g_voq
      logic increment;
      logic decrement;

      assign increment = phase[13] && add_valid[p] && add_output[p] == o;
      assign decrement = match_valid[p] && match_output[4*p +: 4] == o;

      always_ff @(posedge clk) begin
        if (!reset_n)
          length[p][o] <= 9'd0;
        else if (increment != decrement)
          length[p][o] <= increment ? length[p][o] + 9'd1 : length[p][o] - 9'd1;
      end

      always_ff @(posedge clk) begin
        if (reset_n && checks_armed) begin
          match_on_empty_voq: assert (!(decrement && !increment && length[p][o] == 9'd0));
          length_limit: assert (!(increment && !decrement && length[p][o] == 9'd256));
        end
      end
    end
  end

  // weights for the visit two cycles ahead
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      visit_output <= 4'd0;
      weight_value <= 8'd0;
    end else begin
      visit_output <= weight_output;
      weight_value <= {weight(length[1][visit_output]), weight(length[0][visit_output])};
    end
  end

endmodule
