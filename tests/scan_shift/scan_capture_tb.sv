`timescale 1ns/1ps

module scan_capture_tb;

  // chain lengths from the netlist, and chain, position and parity of the flops compared here
  `include "chains.svh"
  `include "locations.svh"

  localparam int PORTS = 16;
  localparam int READY_WORDS = 0;
  localparam int HELD_WORDS = 1;
  localparam int SOUTH_BUS = 2;
  localparam int NORTH_BUS = 3;
  localparam int WRITTEN_OFFSETS = 4;
  localparam int HELD_OFFSETS = 5;
  localparam int RESET_STAGES = 6;
  localparam int LIMIT_DECODED = 7;
  localparam int LIMIT_HELD = 8;
  localparam int LIMIT_STEPS = 9;
  localparam int HEADROOM_WRITTEN = 10;
  localparam int HEADROOM_STEPPED = 11;
  localparam int HEADROOM_HELD = 12;
  localparam int GROUPS = 13;
  localparam int RELEASED_GROUPS = 7;
  localparam string GROUP_NAME [GROUPS] = '{
    "request words, port ready", "request words, port not ready", "south bus station", "north bus station",
    "class offsets, written", "class offsets, held", "reset stages", "limit flags, decoded",
    "limit flags, held", "limit step flags", "headroom, limit written", "headroom, stepped", "headroom, held"
  };

  // port 2k+p is port p of u_sched_k, and every pair of ready bits occurs in some partition
  localparam logic [PORTS-1:0] READY = 16'hc639;

  // ECO 1 state of each port, loaded with phase[1:0] of u_sched_k at k % 4. A word of -1 is a cell word, any
  // other a limit word with that value, which decodes from 1 to 256 only.
  localparam int SLOT_WORD = 0;
  localparam int ACCEPTED_LAST = 1;
  localparam int GRANT_VALID = 2;
  localparam int LIMIT_WORD = 3;
  localparam int LIMIT_STEP = 4;
  localparam int WORD = 5;
  localparam int HEADROOM = 6;
  localparam int IN_USE = 7;
  localparam int OFFSET = 8;
  localparam int LIMIT_STATE [PORTS][9] = '{
    // slot, accepted, grant, limit flag, step flag, word, headroom, in use, offset value
    '{0, 0, 0, 1, 1, 300, 'h200, 45, 300},
    '{1, 1, 0, 0, 0, -1, 'h000, 46, 12},
    '{1, 0, 1, 0, 0, 256, 'h1ff, 7, 99},
    '{0, 1, 1, 1, 1, 1, 'h155, 8, 98},
    '{0, 1, 1, 1, 0, -1, 'h0aa, 200, 20},
    '{1, 0, 1, 0, 0, 17, 'h3ff, 9, 33},
    '{1, 1, 0, 1, 0, 100, 'h2cc, 3, 256},
    '{1, 0, 1, 1, 1, 257, 'h133, 0, 511},
    '{0, 0, 0, 0, 0, 64, 'h0f0, 77, 5},
    '{1, 1, 1, 1, 0, -1, 'h30f, 78, 6},
    '{1, 1, 0, 1, 0, -1, 'h100, 11, 7},
    '{1, 0, 1, 1, 0, 0, 'h0ff, 12, 8},
    '{0, 0, 0, 1, 1, -1, 'h3a5, 511, 0},
    '{1, 1, 0, 1, 1, -1, 'h05a, 100, 100},
    '{1, 0, 0, 0, 1, 200, 'h201, 13, 9},
    '{0, 1, 1, 0, 0, -1, 'h37e, 14, 10}
  };

  logic          scan_clk = 1'b0;
  logic          ref_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          test_mode = 1'b1;
  logic          scan_en = 1'b1;
  logic [35:0]   scan_in = '0;
  wire  [35:0]   scan_out;
  logic [15:0]   req_valid = '0;
  logic [1023:0] req_data = '0;
  logic [543:0]  bus_in = '0;
  wire  [15:0]   req_ready;
  wire  [15:0]   req_flush;
  wire  [15:0]   grant_valid;
  wire  [767:0]  grant_data;
  wire  [543:0]  bus_out;
  wire           core_clk_out;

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

  // 156.25 MHz reference
  always #3.2 ref_clk = !ref_clk;

  int   located_index [string];
  bit   stream [CHAINS][MAX_LENGTH];
  logic unloaded [CHAINS][MAX_LENGTH];
  bit   missing [string];

  string check_name [$];
  bit    check_value [$];
  int    check_group [$];

  function automatic int locate(string name);
    if (!located_index.exists(name)) begin
      if (!missing.exists(name) && missing.num() < 10) $error("%s: no such flop on a chain", name);
      missing[name] = 1'b1;
      return -1;
    end
    return located_index[name];
  endfunction

  // the bit shifted in for a flop is its value at the flop's scan input
  function automatic void load(string name, logic [63:0] value, int width = 1);
    for (int b = 0; b < width; b++) begin
      string bit_name = width == 1 ? name : $sformatf("%s[%0d]", name, b);
      int n = locate(bit_name);
      if (n >= 0) stream[LOCATED_CHAIN[n]][LOCATED_POSITION[n]] = value[b] ^ LOCATED_PARITY[n];
    end
  endfunction

  function automatic void expect_value(int group, string name, logic [63:0] value, int width = 1);
    for (int b = 0; b < width; b++) begin
      check_name.push_back(width == 1 ? name : $sformatf("%s[%0d]", name, b));
      check_value.push_back(value[b]);
      check_group.push_back(group);
    end
  endfunction

  task automatic pulse();
    #5 scan_clk = 1'b1;
    #5 scan_clk = 1'b0;
  endtask

  logic [63:0]  word [PORTS];
  logic [11:0]  offset_value [PORTS];
  logic [11:0]  entry [PORTS];
  logic [543:0] bus_loaded;
  bit           hold_scan_en;
  bit           buffer_limit;

  // loads the ECO 1 registers of a port and their fan-in, and expects what the request intake gives them
  function automatic void limit_registers(string sched, int p, int port, logic [1:0] phase);
    string      intake = $sformatf("%sg_port[%0d].u_intake.", sched, p);
    int         state [9] = LIMIT_STATE[port];
    logic [9:0] headroom = 10'(state[HEADROOM]);
    bit         is_cell;
    bit         is_limit;
    bit         counted;
    bit         step;
    logic [63:0] loaded;

    if (state[WORD] < 0)
      word[port] &= 64'h0003_ffff_ffff_fffc;
    else
      word[port] = {41'd0, 14'(state[WORD]), 9'h00b};
    offset_value[port][8:0] = 9'(state[OFFSET]);

    loaded = word[port];
    is_cell = loaded[1:0] == 2'd0 && loaded[63:50] == 14'd0;
    is_limit = loaded[1:0] == 2'd3 && loaded[3:2] == 2'd2 && loaded[8:4] == 5'd0 && loaded[63:23] == 41'd0
               && loaded[22:9] != 14'd0 && loaded[22:9] <= 14'd256;
    counted = state[ACCEPTED_LAST] && is_cell;
    step = counted || state[LIMIT_STEP];

    load({intake, "slot_word"}, state[SLOT_WORD]);
    load({intake, "accepted_last"}, state[ACCEPTED_LAST]);
    load($sformatf("%sg_port[%0d].u_grant.grant_valid", sched, p), state[GRANT_VALID]);
    load({intake, "limit_word"}, state[LIMIT_WORD]);
    load({intake, "limit_step"}, state[LIMIT_STEP]);
    load({intake, "headroom"}, headroom, 10);
    load({intake, "in_use"}, state[IN_USE], 9);

    if (phase[0])
      expect_value(LIMIT_DECODED, {intake, "limit_word"}, state[SLOT_WORD] && is_limit);
    else
      expect_value(LIMIT_HELD, {intake, "limit_word"}, state[LIMIT_WORD]);
    expect_value(LIMIT_STEPS, {intake, "limit_step"}, phase[1] && state[LIMIT_WORD] && counted);
    if (phase[1] && state[LIMIT_WORD])
      expect_value(HEADROOM_WRITTEN, {intake, "headroom"}, state[OFFSET] - state[IN_USE], 10);
    else if (step && !state[GRANT_VALID])
      expect_value(HEADROOM_STEPPED, {intake, "headroom"}, headroom - 10'd1, 10);
    else if (!step && state[GRANT_VALID])
      expect_value(HEADROOM_STEPPED, {intake, "headroom"}, headroom + 10'd1, 10);
    else
      expect_value(HEADROOM_HELD, {intake, "headroom"}, headroom, 10);
  endfunction

  initial begin
    int compared [GROUPS];
    int mismatches [GROUPS];
    int total;
    int failed;
    int empty;

    process::self().srandom(11);
    hold_scan_en = $test$plusargs("hold_scan_en");
    buffer_limit = $test$plusargs("buffer_limit");
    for (int n = 0; n < LOCATED; n++) located_index[LOCATED_NAME[n]] = n;
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < MAX_LENGTH; i++) stream[c][i] = 1'($urandom);
    end

    // chosen state of each partition copy
    for (int k = 0; k < 8; k++) begin
      automatic string sched = $sformatf("u_sched_%0d/", k);
      automatic int written_class = (k + 2) % 8;

      load({sched, "u_reset.stage_n"}, 1);
      load({sched, "u_reset.copy_n"}, '1, 14);
      // phase[15] opens the offset writes. With ECO 1, phase[0] and phase[1] are set as well in some copies
      // to decode the limit word and write the headroom. No timer holds such a phase, but only the intake's
      // limit logic reads those bits among the compared registers.
      load({sched, "u_timer.phase"}, buffer_limit ? 16'h8000 | 16'(k % 4) : 16'h8000, 16);

      for (int p = 0; p < 2; p++) begin
        automatic int    port = 2*k + p;
        automatic string intake = $sformatf("%sg_port[%0d].u_intake.", sched, p);
        automatic string offsets = $sformatf("%sg_port[%0d].u_offsets.", sched, p);

        word[port] = {$urandom, $urandom};
        offset_value[port] = 12'($urandom);
        if (buffer_limit) limit_registers(sched, p, port, 2'(k % 4));
        entry[port] = ~offset_value[port];

        load({intake, "request_ready"}, READY[port]);
        load({intake, "word"}, word[port], 64);
        load({intake, "offset_valid"}, p == 0);
        load({intake, "offset_class"}, written_class, 3);
        load({intake, "offset_value"}, offset_value[port], 12);
        for (int c = 0; c < 8; c++) load($sformatf("%sg_class[%0d].entry", offsets, c), entry[port], 12);

        if (READY[port])
          expect_value(READY_WORDS, {intake, "word"}, ~word[port], 64);
        else
          expect_value(HELD_WORDS, {intake, "word"}, word[port], 64);
        for (int c = 0; c < 8; c++) begin
          if (p == 0 && c == written_class)
            expect_value(WRITTEN_OFFSETS, $sformatf("%sg_class[%0d].entry", offsets, c), offset_value[port], 12);
          else
            expect_value(HELD_OFFSETS, $sformatf("%sg_class[%0d].entry", offsets, c), entry[port], 12);
        end
      end

      expect_value(RESET_STAGES, {sched, "u_reset.stage_n"}, 1);
      expect_value(RESET_STAGES, {sched, "u_reset.copy_n"}, '1, 14);
    end

    // chosen state of the spine, with the unit stages loaded low so that their capture shows the settled
    // scheduling reset
    load("u_reset_control.partition_stage_n", '1, 8);
    load("u_reset_control.unit_stage_n", '0, 3);
    expect_value(RESET_STAGES, "u_reset_control.partition_stage_n", '1, 8);
    expect_value(RESET_STAGES, "u_reset_control.unit_stage_n", '1, 3);

    for (int b = 0; b < 544; b++) begin
      bus_loaded[b] = 1'($urandom);
      load($sformatf("u_bus_station_south.bus_out[%0d]", b), bus_loaded[b]);
      expect_value(SOUTH_BUS, $sformatf("u_bus_station_south.bus_out[%0d]", b), ~bus_loaded[b]);
      expect_value(NORTH_BUS, $sformatf("u_bus_station_north.bus_out[%0d]", b), bus_loaded[b]);
    end

    // the reset synchronisers and the scheduling reset run during shift but are off the chains, so no
    // pattern sets them. They are reset and released here first, and the capture edge then sees the
    // scheduling reset released in test mode, whatever the PLL does.
    repeat (4) pulse();
    rst_n = 1'b1;
    repeat (8) pulse();

    // load
    for (int k = 1; k <= MAX_LENGTH; k++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = stream[c][MAX_LENGTH - k];
      pulse();
    end

    // capture, with the inputs at the complement of the loaded words and bus so that every bit that
    // loads changes
    for (int port = 0; port < PORTS; port++) req_data[64*port +: 64] = ~word[port];
    req_valid = '1;
    bus_in = ~bus_loaded;
    scan_en = hold_scan_en;
    pulse();
    scan_en = 1'b1;

    // unload, the last flop of each chain first
    for (int j = 0; j < MAX_LENGTH; j++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (j < LENGTH[c]) unloaded[c][LENGTH[c] - 1 - j] = scan_out[c] ^ INVERTED[c];
      end
      pulse();
    end

    // compare
    total = 0;
    failed = 0;
    empty = 0;
    for (int g = 0; g < GROUPS; g++) begin
      compared[g] = 0;
      mismatches[g] = 0;
    end
    foreach (check_name[i]) begin
      automatic int n = locate(check_name[i]);
      logic captured;
      if (n < 0) continue;
      captured = unloaded[LOCATED_CHAIN[n]][LOCATED_POSITION[n]] ^ LOCATED_PARITY[n];
      compared[check_group[i]]++;
      if (captured !== check_value[i]) begin
        mismatches[check_group[i]]++;
        failed++;
        if (failed <= 20)
          $display("mismatch %s: captured %b, expected %b", check_name[i], captured, check_value[i]);
      end
    end

    for (int g = 0; g < (buffer_limit ? GROUPS : RELEASED_GROUPS); g++) begin
      $display("group %0s: %0d bits compared, %0d mismatches", GROUP_NAME[g], compared[g], mismatches[g]);
      total += compared[g];
      if (compared[g] == 0) empty++;
    end
    if (missing.num() != 0) begin
      $display("SCAN CAPTURE FAIL: %0d flops not found on a chain", missing.num());
    end else if (failed != 0) begin
      $display("SCAN CAPTURE FAIL: %0d of %0d bits mismatch", failed, total);
    end else if (empty != 0) begin
      $display("SCAN CAPTURE FAIL: %0d groups have no bits compared", empty);
    end else begin
      $display("SCAN CAPTURE PASS: %0d bits compared", total);
    end
    $finish;
  end

endmodule
