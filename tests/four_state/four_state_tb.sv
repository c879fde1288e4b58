`timescale 1ns/1ps

module four_state_tb;

  localparam int          PORTS = 16;
  localparam logic [11:0] DEFAULT_CONTROL = {5'd16, 7'd85};
  localparam int          RESET_EDGES = 16;
  localparam int          LAST_CYCLE = 112;

  logic [15:0]   req_valid = '0;
  logic [1023:0] req_data = '0;
  logic [15:0]   req_ready;
  logic [15:0]   req_flush;
  logic [15:0]   grant_valid;
  logic [767:0]  grant_data;
  logic [543:0]  bus_in = '0;
  logic [543:0]  bus_out;
  logic          ref_clk = 1'b0;
  logic          rst_n;
  logic          core_clk_out;
  logic          scan_clk = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [35:0]   scan_in = '0;
  logic [35:0]   scan_out;

  pigfish_arb dut (
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_ready    (req_ready),
    .req_flush    (req_flush),
    .grant_valid  (grant_valid),
    .grant_data   (grant_data),
    .bus_in       (bus_in),
    .bus_out      (bus_out),
    .ref_clk      (ref_clk),
    .rst_n        (rst_n),
    .core_clk_out (core_clk_out),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int       errors = 0;
  int       edges_in_reset = 0;
  int       cycle = -1;
  bit       released = 1'b0;
  realtime  start_time;
  int       grants[PORTS];
  logic [47:0] expected[PORTS];

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $error("%0.3f ns cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  // one cell request per port, to output p, class p mod 8
  function automatic logic [63:0] cell_word(int p);
    logic [40:0] handle;
    handle = 41'h0a5_0000_0000 + 41'(p * 977);
    expected[p] = {3'(p % 8), 4'(p), handle};
    return {14'd0, handle, 3'(p % 8), 4'(p), 2'd0};
  endfunction

  always #3.2 ref_clk = ~ref_clk;

  // rst_n falls from unknown at power-up. The design's own assertions see
  // unknown operands until the reset has reached them, so they start at cycle 0
  initial begin
    $assertoff;
    #1 rst_n = 1'b0;
  end

  // requests offered from power-up: the first transfer must fall in cycle 0
  initial begin
    for (int p = 0; p < PORTS; p++) begin
      req_data[64*p +: 64] = cell_word(p);
      grants[p] = 0;
    end
    req_valid = '1;
  end

  // outputs are defined from the fourth clock edge with rst_n low
  always @(posedge core_clk_out) begin
    if (!rst_n) begin
      edges_in_reset++;
    end
  end

  always @(negedge core_clk_out) begin
    if (!rst_n && edges_in_reset >= 4) begin
      if ($isunknown({req_ready, req_flush, grant_valid})) begin
        fail($sformatf("unknown in rst_n: ready %b flush %b grant %b", req_ready, req_flush, grant_valid));
      end else if (req_flush !== '1 || req_ready !== '0 || grant_valid !== '0) begin
        fail("ports not in reset with rst_n low");
      end
    end
    if (!rst_n && edges_in_reset >= RESET_EDGES) begin
      rst_n = 1'b1;
      released = 1'b1;
    end
  end

  // cycle 0 is the first with req_flush low; from then on nothing is unknown
  always @(negedge core_clk_out) begin
    if (released && cycle < 0 && req_flush !== '1) begin
      cycle = 0;
      start_time = $realtime;
      $asserton;
      if (req_flush !== '0) begin
        fail($sformatf("flush does not end on every port at once: %b", req_flush));
      end
      if (req_ready !== '1) begin
        fail($sformatf("request in the first cycle after reset not accepted: ready %b", req_ready));
      end
    end else if (cycle >= 0) begin
      cycle++;
    end

    if (cycle >= 0) begin
      if ($isunknown({req_ready, req_flush, grant_valid})) begin
        fail($sformatf("unknown output: ready %b flush %b grant %b", req_ready, req_flush, grant_valid));
      end
      if (req_flush !== '0) begin
        fail("scheduling reset returned");
      end
      if (cycle == 1) begin
        req_valid = '0;
        if (req_ready !== '0) begin
          fail($sformatf("second word of slot 0 would be accepted: ready %b", req_ready));
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (grant_valid[p] === 1'b1) begin
          grants[p]++;
          if (grant_data[48*p +: 48] !== expected[p]) begin
            fail($sformatf("port %0d grant %h, expected %h", p, grant_data[48*p +: 48], expected[p]));
          end
        end
      end
    end

    if (cycle == LAST_CYCLE) begin
      for (int p = 0; p < PORTS; p++) begin
        if (grants[p] != 1) begin
          fail($sformatf("port %0d: %0d grants, expected 1", p, grants[p]));
        end
      end
      if (errors == 0) begin
        $display("FOUR-STATE PASS: reset ended at %0.3f ns, %0d cycles checked", start_time, LAST_CYCLE);
      end else begin
        $display("FOUR-STATE FAIL: %0d errors", errors);
      end
      $finish;
    end
  end

  // control pins as the PLL model sees them
  always @(posedge ref_clk) begin
    if (cycle >= 0 && quadrant_pll_pkg::ctrl_seen !== DEFAULT_CONTROL) begin
      fail($sformatf("PLL control %h, expected %h", quadrant_pll_pkg::ctrl_seen, DEFAULT_CONTROL));
    end
  end

  // watchdog
  initial begin
    #20us;
    fail($sformatf("scheduling reset never ended: flush %b", req_flush));
    $display("FOUR-STATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
