module spine_reset_control (
  input  logic       core_clk,
  input  logic       ref_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       transfer_busy,
  input  logic       stable,
  output logic       core_rst_n,
  output logic       ref_rst_n,
  output logic [7:0] partition_reset_n,
  output logic [2:0] unit_reset_n
);

  logic       stable_core;
  logic       request;
  logic       scheduling_reset_n;
  logic       next_reset_n;
  logic [1:0] length;

  // the stage 1 copies are kept apart so that each drives its own group
  (* keep *) logic [7:0] partition_stage_n;
  (* keep *) logic [2:0] unit_stage_n;

  cell_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_rst_n)
  );

  cell_sync u_ref_reset_sync (
    .clk   (ref_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (ref_rst_n)
  );

  cell_sync u_stable_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (stable),
    .q     (stable_core)
  );

  // lock is ignored in test mode
  assign request = !test_mode && (transfer_busy || !stable_core);

  // at least four cycles low
  assign next_reset_n = !request && (scheduling_reset_n || length == 2'd3);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scheduling_reset_n <= 1'b0;
      length <= 2'd0;
    end else begin
      if (scheduling_reset_n) begin
        length <= 2'd0;
      end else if (length != 2'd3) begin
        length <= length + 2'd1;
      end
      scheduling_reset_n <= next_reset_n;
    end
  end

  // stage 1, one flop per partition and per spine unit group
  always_ff @(posedge core_clk) begin
    partition_stage_n <= {8{scheduling_reset_n}};
    unit_stage_n <= {3{scheduling_reset_n}};
  end

  assign partition_reset_n = partition_stage_n;
  assign unit_reset_n = unit_stage_n;

  minimum_length: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    scheduling_reset_n || !next_reset_n || length == 2'd3);

endmodule
