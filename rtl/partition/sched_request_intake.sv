module sched_request_intake #(
  parameter int NUM_CLASSES = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic [15:0] phase,
  input  logic        request_valid,
  input  logic [63:0] request_data,
  input  logic        grant_valid,
  output logic        request_ready,
  output logic        request_flush,
  output logic        cell_valid,
  output logic [3:0]  cell_output,
  output logic [2:0]  cell_class,
  output logic [40:0] cell_handle,
  output logic        offset_valid,
  output logic [2:0]  offset_class,
  output logic [11:0] offset_value,
  output logic        settings_valid,
  output logic [11:0] settings_value
);

  localparam logic [3:0] CLASS_LIMIT = 4'(NUM_CLASSES);

  logic        accept;
  logic        accept_cell;
  logic        accepted_last;
  logic        taken;
  logic        taken_next;
  logic        slot_word;
  logic [63:0] word;
  logic        word_clk;
  logic        word_is_cell;
  logic        word_is_config;
  logic        word_is_offset;
  logic        word_is_settings;
  logic        cell_load;
  logic        cell_clk;
  logic [8:0]  in_use;
  logic [8:0]  in_use_next;
  logic        full_next;

  // transfer decode at the pins
  assign accept = request_valid & request_ready;
  assign accept_cell = accept
                     & (request_data[1:0] == 2'd0)
                     & (request_data[63:50] == 14'd0)
                     & ({1'b0, request_data[8:6]} < CLASS_LIMIT);

  // accepted word, captured while the port is ready
  cell_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (request_ready),
    .force_on    (!reset_n),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!reset_n)
      word <= 64'd0;
    else
      word <= request_data;
  end

  // word decode
  assign word_is_cell = (word[1:0] == 2'd0)
                      && (word[63:50] == 14'd0)
                      && ({1'b0, word[8:6]} < CLASS_LIMIT);
  assign word_is_config = (word[1:0] == 2'd3)
                        && (word[5:3] == 3'd0)
                        && (word[63:23] == 41'd0)
                        && (word[22:21] == 2'd0);
  assign word_is_offset = word_is_config && !word[2];
  assign word_is_settings = word_is_config && word[2] && (word[8:6] == 3'd0);

  assign settings_valid = accepted_last & word_is_settings;
  assign settings_value = word[20:9];

  // ready and buffer use
  assign taken_next = phase[15] ? 1'b0 : (taken | accept);
  assign in_use_next = in_use
                     + {8'd0, accepted_last & word_is_cell}
                     - {8'd0, grant_valid};
  assign full_next = in_use_next[8] | (accept_cell & (in_use_next == 9'd255));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_ready <= 1'b0;
      request_flush <= 1'b1;
      taken <= 1'b0;
      slot_word <= 1'b0;
      accepted_last <= 1'b0;
      in_use <= 9'd0;
    end else begin
      request_ready <= !taken_next && !full_next;
      request_flush <= 1'b0;
      taken <= taken_next;
      accepted_last <= accept;
      if (phase[15])
        slot_word <= taken | accept;
      in_use <= in_use_next;
    end
  end

  // word of the previous slot, handed over in cycle 0
  assign cell_load = phase[0] & slot_word & word_is_cell;

  cell_clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (cell_load),
    .force_on    (!reset_n),
    .test_enable (test_enable),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    if (!reset_n) begin
      cell_output <= 4'd0;
      cell_class <= 3'd0;
      cell_handle <= 41'd0;
    end else begin
      cell_output <= word[5:2];
      cell_class <= word[8:6];
      cell_handle <= word[49:9];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cell_valid <= 1'b0;
      offset_valid <= 1'b0;
      offset_class <= 3'd0;
      offset_value <= 12'd0;
    end else if (phase[0]) begin
      cell_valid <= slot_word & word_is_cell;
      offset_valid <= slot_word & word_is_offset;
      offset_class <= word[8:6];
      offset_value <= word[20:9];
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
      buffer_use_limit: assert (!in_use_next[8] || in_use_next == 9'd256);
      one_word_per_slot: assert (!(accept && taken));
    end
  end

endmodule
