module spine_pll_reference (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [11:0] transfer_word,
  input  logic        lock,
  output logic [11:0] control,
  output logic        acknowledge,
  output logic        stable
);

  localparam logic [11:0] DEFAULT_CONTROL = {5'd16, 7'd85};

  logic        request_reference;
  logic        lock_reference;
  logic        taken;
  logic        started;
  logic        settling;
  logic [11:0] wait_count;
  logic [5:0]  lock_count;
  logic        load;
  logic        timeout;
  logic        ignore_lock;

  cell_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_reference)
  );

  cell_sync u_lock_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lock),
    .q     (lock_reference)
  );

  // the core side has no clock before the first lock, so its toggle is adopted
  // rather than loaded until then. This keeps a start without a reset edge safe.
  // the transfer word has been frozen for two cycles when the toggle arrives
  assign load = started && request_reference != taken;
  assign timeout = settling && wait_count == 12'd4095;
  assign ignore_lock = settling && wait_count < 12'd32;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= DEFAULT_CONTROL;
      taken <= 1'b0;
      started <= 1'b0;
      acknowledge <= 1'b0;
      settling <= 1'b1;
      wait_count <= 12'd0;
      lock_count <= 6'd0;
      stable <= 1'b0;
    end else if (load || timeout) begin
      control <= load ? transfer_word : DEFAULT_CONTROL;
      taken <= request_reference;
      settling <= 1'b1;
      wait_count <= 12'd0;
      lock_count <= 6'd0;
      stable <= 1'b0;
    end else begin
      if (settling) begin
        wait_count <= wait_count + 12'd1;
      end

      // 64 consecutive cycles of lock after the ignore window
      if (!lock_reference || ignore_lock) begin
        lock_count <= 6'd0;
        stable <= 1'b0;
      end else if (lock_count == 6'd63) begin
        stable <= 1'b1;
        settling <= 1'b0;
      end else begin
        lock_count <= lock_count + 6'd1;
      end

      if (!started) begin
        taken <= request_reference;
        acknowledge <= request_reference;
      end else if (stable) begin
        acknowledge <= taken;
      end

      if (stable) begin
        started <= 1'b1;
      end
    end
  end

  accepted_control: assert property (@(posedge clk) disable iff (!rst_n)
    control[11:7] != 5'd0 && control[6:0] >= {1'b0, control[11:7], 1'b0}
      && 16 * control[6:0] <= 85 * control[11:7]);

endmodule
