module spine_settings_transfer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        select_valid,
  input  logic [11:0] select_word,
  input  logic        acknowledge,
  output logic        request,
  output logic [11:0] transfer_word,
  output logic        busy
);

  logic        acknowledge_core;
  logic        load;
  logic [11:0] next_word;

  cell_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_core)
  );

  assign busy = request != acknowledge_core;
  assign load = select_valid && !busy;
  assign next_word = load ? select_word : transfer_word;

  // frozen from load to acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      transfer_word <= {5'd16, 7'd85};
    end else begin
      request <= request ^ load;
      transfer_word <= next_word;
    end
  end

  frozen_word: assert property (@(posedge clk) disable iff (!rst_n) !busy || next_word == transfer_word);

endmodule
