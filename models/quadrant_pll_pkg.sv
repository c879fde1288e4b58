package quadrant_pll_pkg;

  // lock falls this long after a control change (data sheet maximum 100 ns)
  real lock_fall_delay_ns = 40.0;

  // lock returns this long after it falls, for an accepted setting only
  real lock_time_ns = 400.0;

  // keeps lock low from its next fall; clearing it relocks an accepted setting
  bit never_relock = 1'b0;

  // each increment drops lock at the next ref_clk edge
  int unsigned lock_drop_count = 0;

  // the control pins as the PLL sees them, for the testbench
  logic [11:0] ctrl_seen;

endpackage
