module sched_slot_timer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        slot_start,
  output logic [15:0] phase,
  output logic [13:0] slot_time,
  output logic [13:0] slot_previous
);

  logic        slot_start_q;
  logic [15:0] phase_next;

  // realign on the spine's slot start, else rotate
  assign phase_next = slot_start_q ? 16'h0002 : {phase[14:0], phase[15]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_start_q <= 1'b0;
      phase <= 16'h8000;
      slot_time <= 14'h3fff;
      slot_previous <= 14'h3ffe;
    end else begin
      slot_start_q <= slot_start;
      phase <= phase_next;
      if (phase_next[0]) begin
        slot_time <= slot_time + 14'd1;
        slot_previous <= slot_time;
      end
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
      phase_one_hot: assert ((phase & (phase - 16'd1)) == 16'd0 && phase != 16'd0);
      slot_start_aligned: assert (!slot_start_q || phase[0]);
    end
  end

endmodule
