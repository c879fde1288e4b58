module sched_settings_forward (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [1:0]  request_valid,
  input  logic [23:0] request_value,
  output logic        settings_valid,
  output logic [11:0] settings
);

  logic [1:0] in_range;

  // accepted range: M at least 1, N at least 2M, N/M at most 85/16
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [4:0]  divider;
    logic [6:0]  multiplier;
    logic [11:0] scaled_multiplier;
    logic [11:0] scaled_divider;

    assign multiplier = request_value[12*p +: 7];
    assign divider = request_value[12*p + 7 +: 5];
    assign scaled_multiplier = {1'b0, multiplier, 4'd0};
    assign scaled_divider = {divider, 6'd0} + {2'd0, divider, 4'd0} + {4'd0, divider, 2'd0} + {7'd0, divider};
    assign in_range[p] = (divider != 5'd0)
                       && ({1'b0, multiplier} >= {2'd0, divider, 1'b0})
                       && (scaled_multiplier <= scaled_divider);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settings_valid <= 1'b0;
      settings <= 12'd0;
    end else begin
      settings_valid <= |(request_valid & in_range);
      if (request_valid[0] && in_range[0])
        settings <= request_value[11:0];
      else if (request_valid[1] && in_range[1])
        settings <= request_value[23:12];
    end
  end

endmodule
