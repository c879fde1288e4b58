`timescale 1ns/1ps

module scan_shift_tb;

  // chain lengths and polarity traced from the netlist
  `include "chains.svh"

  localparam int CYCLES = MAX_LENGTH + 64;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  // functional inputs and the reference clock float: the shift path must not depend on them
  `SCAN_TOP dut (
    .`SCAN_CLOCK (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  bit pattern [CHAINS][CYCLES];
  int errors = 0;
  int arrived [CHAINS];

  initial begin
    process::self().srandom(7);
    for (int c = 0; c < CHAINS; c++) begin
      arrived[c] = 0;
      for (int t = 0; t < CYCLES; t++) begin
        pattern[c][t] = 1'($urandom);
      end
    end

    // test_mode may change only while rst_n is low
    #20 rst_n = 1'b1;
    #20;

    // after edge k, scan_out carries the bit shifted in at edge k - LENGTH + 1
    for (int k = 1; k <= CYCLES; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][k - 1];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (k < LENGTH[c]) begin
          if (!$isunknown(scan_out[c])) begin
            errors++;
            if (errors <= 10) $error("chain %0d: known output %b after %0d shifts, before the chain length %0d", c, scan_out[c], k, LENGTH[c]);
          end
        end else if (scan_out[c] !== (pattern[c][k - LENGTH[c]] ^ INVERTED[c])) begin
          errors++;
          if (errors <= 10) $error("chain %0d: shift %0d gives %b, expected %b", c, k, scan_out[c], pattern[c][k - LENGTH[c]] ^ INVERTED[c]);
        end else begin
          arrived[c]++;
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: length %0d, %0s, %0d of %0d bits arrived", c, LENGTH[c],
               INVERTED[c] ? "inverting" : "not inverting", arrived[c], CYCLES - LENGTH[c] + 1);
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
