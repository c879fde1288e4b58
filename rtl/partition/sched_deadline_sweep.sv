module sched_deadline_sweep #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic [15:0]                  phase,
  input  logic [13:0]                  slot_time,
  output logic                         read,
  output logic [4:0]                   address,
  input  logic [NUM_CLASSES-1:0][13:0] deadlines,
  input  logic [NUM_CLASSES-1:0]       valid,
  output logic                         write,
  output logic [NUM_CLASSES-1:0]       write_classes,
  output logic [13:0]                  write_value
);

  logic [NUM_CLASSES-1:0] behind;
  logic [NUM_CLASSES-1:0] stale;

  // one queue per slot: read in cycle 13, compare in 14, write in 15
  assign read = phase[13];

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    logic [13:0] difference;

    assign difference = deadlines[c] - slot_time;
    assign behind[c] = valid[c] && difference[13:12] == 2'b10;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address <= 5'd0;
      stale <= '0;
    end else begin
      if (phase[14])
        stale <= behind;
      if (phase[15])
        address <= address + 5'd1;
    end
  end

  assign write = phase[15] && stale != '0;
  assign write_classes = stale;
  assign write_value = {slot_time[13:12] - 2'd1, slot_time[11:0]};

endmodule
