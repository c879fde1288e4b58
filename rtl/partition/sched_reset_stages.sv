module sched_reset_stages #(
  parameter int COPIES = 14
) (
  input  logic              clk,
  input  logic              reset_in_n,
  output logic [COPIES-1:0] reset_n
);

  logic stage_n;

  // the copies are kept apart so that each drives its own group of flops
  (* keep *) logic [COPIES-1:0] copy_n;

  always_ff @(posedge clk) begin
    stage_n <= reset_in_n;
    copy_n <= {COPIES{stage_n}};
  end

  assign reset_n = copy_n;

endmodule
