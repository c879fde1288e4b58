module quadrant_pll (
  input  logic        ref_clk,
  input  logic [11:0] ctrl,
  output logic        clk_out,
  output logic        lock
);

  import quadrant_pll_pkg::*;

  logic        running;
  real         period_ns;
  int unsigned change_count;
  int unsigned drops_seen;
  bit          held;

  initial begin
    running = 1'b0;
    period_ns = 1.205;
    change_count = 0;
    drops_seen = 0;
    held = 1'b0;
    clk_out = 1'b0;
    lock = 1'b0;
  end

  function automatic bit accepted(logic [11:0] value);
    if (value[11:7] != 5'd0 && value[6:0] >= 2 * value[11:7] && 16 * value[6:0] <= 85 * value[11:7]) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic relock(real fall_delay_ns);
    int unsigned change;
    change = change_count;
    if (fall_delay_ns > 0.0) begin
      #(fall_delay_ns * 1ns);
    end
    lock = 1'b0;
    #(lock_time_ns * 1ns);
    if (change == change_count && accepted(ctrl) && !never_relock) begin
      lock = 1'b1;
      running = 1'b1;
    end
  endtask

  always_comb ctrl_seen = ctrl;

  // output follows the setting at once, before lock falls
  always @(ctrl) begin
    change_count = change_count + 1;
    if (ctrl[11:7] != 5'd0 && ctrl[6:0] != 7'd0) begin
      period_ns = 6.4 * ctrl[11:7] / ctrl[6:0];
    end
    fork
      relock(lock_fall_delay_ns);
    join_none
  end

  // a setting already in place at power-up
  initial begin
    fork
      relock(0.0);
    join_none
  end

  // spontaneous drop, and relock once never_relock is cleared
  always begin
    @(posedge ref_clk);
    if (lock_drop_count != drops_seen || (held && !never_relock && !lock)) begin
      drops_seen = lock_drop_count;
      change_count = change_count + 1;
      fork
        relock(0.0);
      join_none
    end
    held = never_relock;
  end

  // held low until the first lock
  always begin
    if (running) begin
      clk_out = 1'b1;
      #(period_ns * 0.5ns);
      clk_out = 1'b0;
      #(period_ns * 0.5ns);
    end else begin
      clk_out = 1'b0;
      wait (running);
    end
  end

endmodule
