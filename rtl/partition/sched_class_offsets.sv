module sched_class_offsets #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         test_enable,
  input  logic                         write,
  input  logic [2:0]                   write_class,
  input  logic [11:0]                  write_value,
  output logic [NUM_CLASSES-1:0][11:0] offsets
);

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    logic        entry_clk;
    logic [11:0] entry;

    cell_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_class == c),
      .force_on    (!reset_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!reset_n)
        entry <= 12'd0;
      else
        entry <= write_value;
    end

    assign offsets[c] = entry;
  end

endmodule
