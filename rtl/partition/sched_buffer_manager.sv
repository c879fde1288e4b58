module sched_buffer_manager (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       allocate,
  input  logic [7:0] pop_next,
  input  logic       free,
  input  logic [7:0] free_entry,
  output logic [7:0] free_head,
  output logic       list_only,
  output logic [7:0] fresh_entry
);

  logic [8:0] watermark;
  logic [8:0] list_length;

  // entries below the watermark have been handed out once, the rest never
  assign list_only = watermark[8];
  assign fresh_entry = watermark[7:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      watermark <= 9'd0;
      free_head <= 8'd0;
    end else if (free) begin
      free_head <= free_entry;
    end else if (allocate) begin
      if (list_only)
        free_head <= pop_next;
      else
        watermark <= watermark + 9'd1;
    end
  end

  // list length, for the checks only
  always_ff @(posedge clk) begin
    if (!reset_n)
      list_length <= 9'd0;
    else if (free)
      list_length <= list_length + 9'd1;
    else if (allocate && list_only)
      list_length <= list_length - 9'd1;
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
      no_allocate_and_free: assert (!(allocate && free));
      no_empty_list_allocate: assert (!(allocate && list_only && list_length == 9'd0));
      list_within_buffer: assert (list_length <= 9'd256);
    end
  end

endmodule
