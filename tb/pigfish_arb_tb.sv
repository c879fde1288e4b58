`timescale 1ns/1ps

module pigfish_arb_tb;

  import pigfish_model_pkg::*;

  typedef struct {
    logic [63:0] word;
    longint      not_before;
    longint      expire;
    bit          exact;
  } request_t;

  typedef struct {
    logic [11:0] value;
    bit          from_settings;
    bit          fallback;
    bit          optional;
  } control_change_t;

  localparam realtime PERIOD_TOLERANCE_NS = 0.0025;
  localparam realtime SCAN_PERIOD_NS = 10.0;
  localparam int      TEST_RELEASE_CYCLES = 16;
  localparam realtime NEVER_NS = 1.0e12;
  localparam int      ERROR_PRINT_LIMIT = 12;
  localparam int      ERROR_STOP_LIMIT = 40;
  localparam int      FILL_SLOTS = 150;

  // the hogs of output 0 drain for about 30 slots once they stop, so ports 2 to 7 reach their
  // turns at ages 4093 to 4098
  localparam int      AGE_RELEASE_LEAD = 30;

  // dut ports
  logic [15:0]   req_valid = '0;
  logic [1023:0] req_data = '0;
  logic [15:0]   req_ready;
  logic [15:0]   req_flush;
  logic [15:0]   grant_valid;
  logic [767:0]  grant_data;
  logic [543:0]  bus_in = '0;
  logic [543:0]  bus_out;
  logic          ref_clk = 1'b0;
  logic          rst_n = 1'b1;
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

  // run options
  string           test_name = "workload";
  bit              verbose = 1'b0;
  longint          seed = 1;
  real             ref_period_ns = 6.4;
  real             given_period_ns;
  real             core_period_ns;
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  // bench state
  arbiter_model    model;
  request_t        port_queue[PORTS][$];
  int              error_count = 0;
  longint          cycle = 0;
  bit              checking = 1'b0;
  bit              sampled = 1'b0;
  int              reset_edges = 0;
  bit              powerup_offers = 1'b1;
  longint          powerup_words = 0;
  longint          flush_cycles = 0;
  event            stepped;

  // samples taken at the falling edge
  logic [15:0]     sample_ready;
  logic [15:0]     sample_flush;
  logic [15:0]     sample_grant_valid;
  logic [767:0]    sample_grant_data;
  logic [543:0]    sample_bus_out;
  logic [543:0]    bus_history[4];
  longint          bus_driven = 0;

  // core clock and PLL control tracking
  control_change_t expected_changes[$];
  logic [11:0]     control_value = DEFAULT_SETTINGS;
  logic [11:0]     optional_previous = DEFAULT_SETTINGS;
  realtime         last_edge = 0.0;
  realtime         cycle_start_time = 0.0;
  realtime         previous_period = 0.0;
  realtime         stable_period = 0.0;
  realtime         deviation_time = 0.0;
  int              equal_periods = 0;
  bit              deviation_open = 1'b0;
  bit              deviation_in_reset = 1'b0;
  realtime         last_load_time = 0.0;
  realtime         lock_rise_time = 0.0;
  realtime         hard_reset_rise_time = 0.0;
  realtime         fallback_due = 0.0;
  int              clock_changes = 0;
  int              fallbacks = 0;

  // test mode
  bit              scan_running = 1'b0;
  longint          scan_edges_followed = 0;

  // reset bookkeeping
  int              resets_entered = 0;
  int              releases = 0;
  longint          release_cycle = -1;
  logic [15:0]     release_transfers = '0;
  longint          reset_entry_cycle = -1;
  longint          settings_accept_seen = -1;
  bit [7:0]        settings_phases = '0;
  int              settings_kept = 0;
  int              settings_dropped = 0;

  // traffic generator controls
  int              traffic_percent = 0;
  logic [15:0]     traffic_ports = '1;
  logic [15:0]     traffic_outputs = '1;
  int              offset_percent = 0;
  int              malformed_percent = 0;
  int              class_limit = CLASSES;

  // two ports per entry keep one output busy with weights above a starving queue
  localparam int   HOGS = 3;
  localparam int   HOG_BUILD_SLOTS = 30;
  bit              hog_on[HOGS];
  int              hog_port[HOGS][2];
  int              hog_output[HOGS];
  longint          hog_count[HOGS];

  // workload measurement
  int              outstanding[PORTS][OUTPUTS];
  longint          measure_first = -1;
  longint          measure_last = -1;
  longint          measured_grants = 0;
  realtime         measure_start_time = 0.0;
  realtime         measure_end_time = 0.0;

  // random numbers, own generator so that runs repeat on every simulator
  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % longint'(limit));
  endfunction

  function automatic logic [40:0] random_handle();
    return 41'(next_random());
  endfunction

  function automatic void fail(string text);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  function automatic bit same_period(realtime a, realtime b);
    return (a - b <= PERIOD_TOLERANCE_NS) && (b - a <= PERIOD_TOLERANCE_NS);
  endfunction

  function automatic string position();
    if (model.in_reset) return "reset";
    return $sformatf("slot %0d k %0d", model.slot, model.cycle_in_slot);
  endfunction

  // reference clock
  initial begin
    forever begin
      #(ref_period_ns / 2.0);
      ref_clk = ~ref_clk;
    end
  end

  // scan clock, run by the test-mode run alone
  initial begin
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      if (scan_running) scan_clk = ~scan_clk;
    end
  end

  // in test mode core_clk_out is scan_clk
  always @(scan_clk) begin
    if (test_mode === 1'b1) begin
      #(0.1);
      if (core_clk_out !== scan_clk) fail($sformatf("test mode: core_clk_out %b, scan_clk %b", core_clk_out, scan_clk));
      else scan_edges_followed++;
      if (error_count >= ERROR_STOP_LIMIT) finish_run();
    end
  end

  // words offered on every port while rst_n holds the power-up reset: a settings word taken
  // then would move the core clock, a cell or offset would show in later grants
  function automatic logic [63:0] reset_offer(int port);
    case (int'((cycle + port) % 4))
      0: return settings_word(80, 16);
      1: return settings_word(78, 15);
      2: return offset_word(random_below(CLASSES), 1 + random_below(OFFSET_LIMIT - 1));
      default: return cell_word(random_below(OUTPUTS), random_below(CLASSES), random_handle());
    endcase
  endfunction

  // sample outputs and drive inputs at the falling edge
  always @(negedge core_clk_out) begin
    logic [543:0] bus_word;
    sample_ready = req_ready;
    sample_flush = req_flush;
    sample_grant_valid = grant_valid;
    sample_grant_data = grant_data;
    sample_bus_out = bus_out;
    sampled = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      if (port_queue[p].size() > 0 && port_queue[p][0].not_before <= cycle) begin
        req_valid[p] = 1'b1;
        req_data[64 * p +: 64] = port_queue[p][0].word;
      end else if (powerup_offers && reset_edges >= 4 && rst_n === 1'b0) begin
        req_valid[p] = 1'b1;
        req_data[64 * p +: 64] = reset_offer(p);
        powerup_words++;
      end else begin
        req_valid[p] = 1'b0;
        req_data[64 * p +: 64] = next_random();
      end
    end
    for (int w = 0; w < 17; w++) begin
      bus_word[32 * w +: 32] = 32'(next_random());
    end
    bus_in = bus_word;
    bus_history[cycle % 4] = bus_word;
    bus_driven++;
  end

  // check the cycle that ends at this rising edge
  always @(posedge core_clk_out) begin
    cycle_start_time = last_edge;
    track_period();
    if (sampled) process_cycle();
    if (rst_n === 1'b0) reset_edges++;
    cycle++;
    ->stepped;
  end

  function automatic void track_period();
    realtime now_time;
    realtime period;
    now_time = $realtime;
    if (last_edge > 0.0) begin
      period = now_time - last_edge;
      if (same_period(period, previous_period)) equal_periods++;
      else equal_periods = 0;
      previous_period = period;
      if (stable_period == 0.0) begin
        if (equal_periods >= 2) stable_period = period;
      end else if (!same_period(period, stable_period)) begin
        if (!deviation_open) begin
          deviation_open = 1'b1;
          deviation_time = last_edge;
          deviation_in_reset = model.in_reset;
        end
        if (equal_periods >= 2) begin
          clock_changed(period, deviation_time, deviation_in_reset);
          stable_period = period;
          deviation_open = 1'b0;
        end
      end else begin
        deviation_open = 1'b0;
      end
    end else begin
      lock_rise_time = now_time;
    end
    last_edge = now_time;
  endfunction

  // new core clock source under rst_n, its period learnt afresh
  function automatic void restart_period_tracking();
    stable_period = 0.0;
    previous_period = 0.0;
    equal_periods = 0;
    deviation_open = 1'b0;
  endfunction

  function automatic void clock_changed(realtime period, realtime change_time, bit in_reset);
    control_change_t expected;
    clock_changes++;
    if (expected_changes.size() == 0) begin
      fail($sformatf("core clock period changed to %0.4f ns with no settings transfer", period));
      return;
    end
    expected = expected_changes.pop_front();
    while (expected.optional && expected_changes.size() > 0 && !same_period(period, settings_period_ns(expected.value))) begin
      expected = expected_changes.pop_front();
    end
    if (!same_period(period, settings_period_ns(expected.value))) begin
      fail($sformatf("PLL control reached a setting of period %0.4f ns, expected the whole setting %03h (%0.4f ns)",
                     period, expected.value, settings_period_ns(expected.value)));
    end
    if (expected.from_settings && !in_reset) begin
      fail("PLL control changed while the scheduling logic was out of reset");
    end
    if (expected.fallback) begin
      fallbacks++;
      if (change_time < fallback_due - 3.0 * ref_period_ns || change_time > fallback_due + 3.0 * ref_period_ns) begin
        fail($sformatf("return to 85/16 after %0.1f reference cycles, expected 4096",
                       (change_time - last_load_time) / ref_period_ns));
      end
    end
    last_load_time = change_time;
    if (expected.fallback) begin
      // clearing the flag relocks from the next reference edge
      quadrant_pll_pkg::never_relock = 1'b0;
      lock_rise_time = $realtime + quadrant_pll_pkg::lock_time_ns;
    end else if (quadrant_pll_pkg::never_relock) begin
      lock_rise_time = NEVER_NS;
      expected_changes.push_back('{value: DEFAULT_SETTINGS, from_settings: 1'b0, fallback: 1'b1, optional: 1'b0});
      fallback_due = change_time + 4096.0 * ref_period_ns;
    end else begin
      lock_rise_time = change_time + quadrant_pll_pkg::lock_fall_delay_ns + quadrant_pll_pkg::lock_time_ns;
    end
  endfunction

  function automatic void release_checks();
    realtime release_time;
    realtime lower;
    realtime upper;
    realtime base;
    release_time = cycle_start_time;
    if (test_mode === 1'b1) begin
      if (verbose) $display("INFO test mode: release %0.1f ns after rst_n rose", release_time - hard_reset_rise_time);
      if (release_time < hard_reset_rise_time) fail("test mode: scheduling reset ended before rst_n rose");
      if (release_time > hard_reset_rise_time + real'(TEST_RELEASE_CYCLES) * SCAN_PERIOD_NS) begin
        fail($sformatf("test mode: scheduling reset ended %0.1f ns after rst_n rose, more than %0d cycles",
                       release_time - hard_reset_rise_time, TEST_RELEASE_CYCLES));
      end
      if (rst_n !== 1'b1) fail("scheduling reset ended while rst_n is low");
      return;
    end
    lower = lock_rise_time;
    if (hard_reset_rise_time > lower) lower = hard_reset_rise_time;
    base = lower;
    lower = lower + 63.0 * ref_period_ns;
    if (last_load_time + 94.0 * ref_period_ns > lower) lower = last_load_time + 94.0 * ref_period_ns;
    if (last_load_time + 32.0 * ref_period_ns > base) base = last_load_time + 32.0 * ref_period_ns;
    upper = base + 104.0 * ref_period_ns + 40.0 * stable_period;
    if (verbose) begin
      $display("INFO release at %0.1f ns: lock rise %0.1f, load %0.1f, margin %0.1f ns, slack to upper %0.1f ns",
               release_time, lock_rise_time, last_load_time, release_time - lower, upper - release_time);
    end
    if (release_time < lower) begin
      fail($sformatf("scheduling reset ended %0.1f ns before lock was stable for 64 reference cycles", lower - release_time));
    end
    if (release_time > upper) begin
      fail($sformatf("scheduling reset ended %0.1f ns after lock was stable", release_time - upper));
    end
    while (expected_changes.size() > 0 && expected_changes[0].optional) begin
      void'(expected_changes.pop_front());
      control_value = optional_previous;
    end
    if (expected_changes.size() != 0) begin
      fail($sformatf("scheduling reset ended before setting %03h reached the PLL", expected_changes[0].value));
      expected_changes.delete();
    end
    if (rst_n !== 1'b1) fail("scheduling reset ended while rst_n is low");
  endfunction

  function automatic void compare_outputs();
    if (sample_flush !== model.expected_flush) begin
      fail($sformatf("%s: req_flush %04h, expected %04h", position(), sample_flush, model.expected_flush));
    end
    if (sample_ready !== model.expected_ready) begin
      fail($sformatf("%s: req_ready %04h, expected %04h", position(), sample_ready, model.expected_ready));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (sample_grant_valid[p] !== model.expected_grant_valid[p]) begin
        if (sample_grant_valid[p] === 1'b1) begin
          fail($sformatf("%s: port %0d grant %012h (output %0d class %0d) not expected, the model holds %0d cells in that queue",
                         position(), p, sample_grant_data[48 * p +: 48], sample_grant_data[48 * p + 41 +: 4],
                         sample_grant_data[48 * p + 45 +: 3],
                         model.voq_cells(p, int'(sample_grant_data[48 * p + 41 +: 4]))));
        end else begin
          fail($sformatf("%s: port %0d missing grant %012h (output %0d class %0d)",
                         position(), p, model.expected_grant_data[48 * p +: 48],
                         model.expected_grant_data[48 * p + 41 +: 4], model.expected_grant_data[48 * p + 45 +: 3]));
        end
      end else if (sample_grant_valid[p] === 1'b1 && sample_grant_data[48 * p +: 48] !== model.expected_grant_data[48 * p +: 48]) begin
        fail($sformatf("%s: port %0d grant %012h (output %0d class %0d), expected %012h (output %0d class %0d)",
                       position(), p, sample_grant_data[48 * p +: 48], sample_grant_data[48 * p + 41 +: 4],
                       sample_grant_data[48 * p + 45 +: 3], model.expected_grant_data[48 * p +: 48],
                       model.expected_grant_data[48 * p + 41 +: 4], model.expected_grant_data[48 * p + 45 +: 3]));
      end
    end
  endfunction

  function automatic void process_cycle();
    logic [15:0] transferred;
    logic [63:0] word;
    real         phase;
    bit          optional;

    // outputs are defined from the fifth rising edge with rst_n low, whatever the flops held before: a reset
    // synchronizer that powers up low starts the scheduling reset at the first edge, not when rst_n falls
    if (!checking) begin
      if (reset_edges < 5) return;
      checking = 1'b1;
      if (sample_flush !== '1) fail($sformatf("req_flush %04h after the fifth rising edge with rst_n low", sample_flush));
    end

    // known outputs once reset has acted
    if ($isunknown(sample_ready) || $isunknown(sample_flush) || $isunknown(sample_grant_valid)) begin
      fail("unknown value on req_ready, req_flush or grant_valid");
    end
    for (int p = 0; p < PORTS; p++) begin
      if (sample_grant_valid[p] === 1'b1 && $isunknown(sample_grant_data[48 * p +: 48])) begin
        fail($sformatf("unknown grant_data on port %0d", p));
      end
    end
    if (sample_flush !== '0 && sample_flush !== '1) begin
      fail($sformatf("req_flush differs between ports: %04h", sample_flush));
    end

    // no transfer and no grant on a port whose req_flush is high
    for (int p = 0; p < PORTS; p++) begin
      if (sample_flush[p] !== 1'b1) continue;
      if (sample_ready[p] !== 1'b0) fail($sformatf("port %0d: req_ready %b while req_flush is high", p, sample_ready[p]));
      if (sample_grant_valid[p] !== 1'b0) fail($sformatf("port %0d: grant_valid %b while req_flush is high", p, sample_grant_valid[p]));
    end
    if (sample_flush === '1) flush_cycles++;

    model.begin_cycle(cycle, |sample_flush);
    if (model.entered) begin
      resets_entered++;
      reset_entry_cycle = cycle;
      for (int p = 0; p < PORTS; p++) begin
        for (int o = 0; o < OUTPUTS; o++) begin
          outstanding[p][o] = 0;
        end
      end
    end
    if (model.released) begin
      releases++;
      release_cycle = cycle;
      release_checks();
      if (releases == 1 && test_mode !== 1'b1 && !same_period(stable_period, settings_period_ns(DEFAULT_SETTINGS))) begin
        fail($sformatf("core clock %0.4f ns after the power-up reset, expected %0.4f ns of the reset setting",
                       stable_period, settings_period_ns(DEFAULT_SETTINGS)));
      end
    end

    // settings words frozen by the model
    while (model.frozen.size() > 0) begin
      word[11:0] = model.frozen.pop_front();
      optional = model.frozen_optional.pop_front();
      if (optional) optional_previous = control_value;
      if (!same_period(settings_period_ns(word[11:0]), settings_period_ns(control_value))) begin
        expected_changes.push_back('{value: word[11:0], from_settings: 1'b1, fallback: 1'b0, optional: optional});
      end
      control_value = word[11:0];
    end

    compare_outputs();
    if (measure_first >= 0 && cycle >= measure_first && cycle < measure_last) begin
      measured_grants += $countones(sample_grant_valid);
    end
    if (cycle == measure_first) measure_start_time = cycle_start_time;
    if (cycle == measure_last) measure_end_time = cycle_start_time;
    for (int p = 0; p < PORTS; p++) begin
      if (sample_grant_valid[p] === 1'b1 && !model.in_reset) begin
        outstanding[p][int'(sample_grant_data[48 * p + 41 +: 4])]--;
      end
    end

    model.end_cycle(req_valid, req_data);
    transferred = req_valid & sample_ready;
    if (model.released) release_transfers = transferred;

    // offered words
    for (int p = 0; p < PORTS; p++) begin
      if (port_queue[p].size() == 0 || port_queue[p][0].not_before > cycle) continue;
      if (transferred[p]) begin
        word = port_queue[p][0].word;
        if (classify(word) == WORD_CELL) outstanding[p][int'(word[5:2])]++;
        if (classify(word) == WORD_SETTINGS) begin
          settings_accept_seen = cycle;
          phase = cycle_start_time / ref_period_ns;
          settings_phases[int'($floor((phase - $floor(phase)) * 8.0)) % 8] = 1'b1;
        end
        void'(port_queue[p].pop_front());
      end else if (port_queue[p][0].exact) begin
        fail($sformatf("%s: directed word on port %0d not accepted in its cycle", position(), p));
        void'(port_queue[p].pop_front());
      end else if (port_queue[p][0].expire >= 0 && cycle >= port_queue[p][0].expire) begin
        void'(port_queue[p].pop_front());
      end
    end

    // bus stations
    if (bus_driven >= 3 && sample_bus_out !== bus_history[(cycle + 2) % 4]) begin
      fail("bus_out differs from bus_in two cycles earlier");
    end

    while (model.errors.size() > 0) begin
      fail(model.errors.pop_front());
    end
    if (error_count >= ERROR_STOP_LIMIT) finish_run();
  endfunction

  // scripting helpers

  task automatic wait_cycles(int count);
    repeat (count) @(stepped);
  endtask

  task automatic wait_slot_start();
    @(stepped);
    while (!(checking && model.running_next() && model.k_of(cycle) == 0)) @(stepped);
  endtask

  task automatic wait_slots(int count);
    repeat (count) wait_slot_start();
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target) @(stepped);
  endtask

  task automatic wait_release();
    longint count;
    count = releases;
    while (releases == count) @(stepped);
  endtask

  function automatic void send(int port, logic [63:0] word, longint not_before, bit exact = 1'b0, longint expire = -1);
    port_queue[port].push_back('{word: word, not_before: not_before, expire: expire, exact: exact});
  endfunction

  function automatic void send_at(int port, logic [63:0] word, longint at_slot, int at_k);
    send(port, word, model.cycle_of(at_slot, at_k), 1'b1);
  endfunction

  function automatic logic [63:0] random_cell(int port);
    int destination;
    destination = random_below(OUTPUTS);
    while (!traffic_outputs[destination]) destination = random_below(OUTPUTS);
    return cell_word(destination, random_below(class_limit), random_handle());
  endfunction

  function automatic logic [63:0] random_offset_word();
    int value;
    case (random_below(4))
      0: value = 0;
      1: value = 4095;
      2: value = random_below(64);
      default: value = random_below(4096);
    endcase
    return offset_word(random_below(CLASSES), value);
  endfunction

  function automatic logic [63:0] malformed_word();
    logic [63:0] word;
    case (random_below(12))
      0: begin
        word = next_random();
        word[1:0] = 2'd1;
      end
      1: begin
        word = next_random();
        word[1:0] = 2'd2;
      end
      2: begin
        word = random_cell(0);
        word[50 + random_below(14)] = 1'b1;
      end
      3: word = offset_word(random_below(CLASSES), 4096 + random_below(12288));
      4: word = offset_word(random_below(CLASSES), 9000);
      5: begin
        word = offset_word(random_below(CLASSES), random_below(4096));
        word[3 + random_below(3)] = 1'b1;
      end
      6: begin
        word = offset_word(random_below(CLASSES), random_below(4096));
        word[23 + random_below(41)] = 1'b1;
      end
      7: word = settings_word(85, 0);
      8: word = settings_word(86, 16);
      9: word = settings_word(31, 16);
      10: begin
        word = settings_word(80, 16);
        word[6 + random_below(3)] = 1'b1;
      end
      default: begin
        word = settings_word(80, 16);
        word[21 + random_below(43)] = 1'b1;
      end
    endcase
    return word;
  endfunction

  // one word per port per slot while traffic is on
  task automatic traffic_process();
    int draw;
    forever begin
      @(stepped);
      if (!(checking && model.running_next() && model.k_of(cycle) == 0)) continue;
      for (int p = 0; p < PORTS; p++) begin
        if (!traffic_ports[p] || port_queue[p].size() > 0) continue;
        if (random_below(100) >= traffic_percent) continue;
        draw = random_below(100);
        if (draw < malformed_percent) send(p, malformed_word(), cycle + random_below(SLOT_CYCLES));
        else if (draw < malformed_percent + offset_percent) send(p, random_offset_word(), cycle + random_below(SLOT_CYCLES));
        else send(p, random_cell(p), cycle + random_below(SLOT_CYCLES));
      end
    end
  endtask

  function automatic void traffic(int percent, logic [15:0] ports = '1, logic [15:0] outputs = '1,
                                  int offsets = 0, int malformed = 0);
    traffic_percent = percent;
    traffic_ports = ports;
    traffic_outputs = outputs;
    offset_percent = offsets;
    malformed_percent = malformed;
  endfunction

  function automatic void clear_offers(logic [15:0] ports = '1);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) port_queue[p].delete();
    end
  endfunction

  task automatic wait_idle_ports(logic [15:0] ports);
    bit busy;
    busy = 1'b1;
    while (busy) begin
      @(stepped);
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p] && port_queue[p].size() > 0) busy = 1'b1;
      end
    end
  endtask

  // offers a cell on every port so that the first cycle after the reset carries a transfer
  function automatic void offer_everywhere();
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].delete();
      send(p, cell_word(random_below(OUTPUTS), random_below(CLASSES), random_handle()), cycle);
    end
  endfunction

  function automatic void check_first_cycle_transfers(string what);
    if (release_transfers !== '1) begin
      fail($sformatf("%s: first cycle after the reset transferred %04h, expected every port", what, release_transfers));
    end
  endfunction

  // lock drop at a chosen fraction of the current core cycle
  task automatic drop_lock(real fraction);
    #(fraction * stable_period);
    if (!model.in_reset) model.expect_async_reset(cycle, cycle + 40);
    quadrant_pll_pkg::lock_drop_count++;
    @(posedge ref_clk);
    if (quadrant_pll_pkg::never_relock) lock_rise_time = NEVER_NS;
    else lock_rise_time = $realtime + quadrant_pll_pkg::lock_time_ns;
  endtask

  task automatic pulse_rst_n(real delay_ns, real low_ns);
    #(delay_ns);
    rst_n = 1'b0;
    if (!model.in_reset) model.expect_async_reset(cycle, cycle + 24);
    model.rst_n_asserted();
    expected_changes.delete();
    if (!same_period(settings_period_ns(control_value), settings_period_ns(DEFAULT_SETTINGS))) begin
      expected_changes.push_back('{value: DEFAULT_SETTINGS, from_settings: 1'b0, fallback: 1'b0, optional: 1'b0});
    end
    control_value = DEFAULT_SETTINGS;
    #(low_ns);
    rst_n = 1'b1;
    hard_reset_rise_time = $realtime;
    model.rst_n_released();
  endtask

  // one settings word through the whole change
  task automatic change_settings(int port, int n, int m, bit check_period = 1'b1);
    wait_slot_start();
    clear_offers(16'd1 << port);
    send(port, settings_word(n, m), cycle + 3, 1'b1);
    wait_release();
    if (check_period && !same_period(stable_period, settings_period_ns(settings_value(n, m)))) begin
      fail($sformatf("core clock %0.4f ns after the change to %0d/%0d", stable_period, n, m));
    end
  endtask

  task automatic wait_out_of_reset();
    while (!(checking && !model.in_reset)) @(stepped);
  endtask

  // a reset from the lock or rst_n, with every port offering a cell while it lasts
  task automatic reset_with_offers(bit use_rst_n, real delay_ns, real length);
    int entries;
    entries = resets_entered;
    traffic(0);
    if (use_rst_n) begin
      fork
        pulse_rst_n(delay_ns, length);
      join_none
    end else begin
      drop_lock(length);
    end
    while (resets_entered == entries) @(stepped);
    offer_everywhere();
    wait_release();
    check_first_cycle_transfers(use_rst_n ? "rst_n" : "lock drop");
  endtask

  function automatic void require(bit condition, string text);
    if (!condition) fail($sformatf("case not reached: %s", text));
  endfunction

  function automatic void finish_run();
    $display("INFO %s: %0d cycles, %0d cells, %0d grants, %0d matches, %0d discarded, %0d offsets, %0d settings, %0d resets, %0d clock changes",
             test_name, cycle, model.count_cells, model.count_grants, model.count_matches, model.count_discards,
             model.count_offsets, model.count_settings, resets_entered, clock_changes);
    $display("INFO cases: %0d latency pairs, %0d visit 15 then 0, %0d overdue wins, %0d overdue ties, %0d starved across the wrap, %0d aged behind a head, longest wait %0d slots, %0d full-buffer cycles, %0d settings lost, %0d open, %0d sweep-decided choices, %0d aged-flag choices, %0d/%0d offset-edge choices, %0d/%0d/%0d age-edge choices, %0d words offered in the power-up reset",
             model.count_latency_pair, model.count_back_to_back, model.count_overdue_wins, model.count_overdue_ties,
             model.count_starved_wrap, model.count_aged_behind_head, model.longest_wait, model.count_full_cycles,
             model.count_settings_lost, model.count_settings_open, model.count_sweep_needed,
             model.count_flag_needed, model.edge_decided[EDGE_OFFSET_BEFORE], model.edge_decided[EDGE_OFFSET_AT],
             model.edge_decided[EDGE_AGE], model.edge_decided[EDGE_AGE + 1], model.edge_decided[EDGE_AGE + 2], powerup_words);
    $display("FIGURE cycles %0d", cycle);
    if (flush_cycles == 0) fail("no cycle with req_flush high was judged");
    if (powerup_words == 0) fail("no word offered during the power-up reset");
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    end
    $finish;
  endfunction

  task automatic wait_until_slot(longint target);
    while (model.slot_of(cycle) < target || !model.running_next()) @(stepped);
  endtask

  task automatic hog_process();
    forever begin
      wait_slot_start();
      for (int h = 0; h < HOGS; h++) begin
        if (!hog_on[h]) continue;
        if (hog_count[h] < HOG_BUILD_SLOTS || hog_count[h] % 2 == 0) begin
          send(hog_port[h][0], cell_word(hog_output[h], random_below(2), random_handle()), cycle + random_below(SLOT_CYCLES));
        end
        if (hog_count[h] < HOG_BUILD_SLOTS || hog_count[h] % 2 == 1) begin
          send(hog_port[h][1], cell_word(hog_output[h], random_below(2), random_handle()), cycle + random_below(SLOT_CYCLES));
        end
        hog_count[h]++;
      end
    end
  endtask

  function automatic void hog_start(int index, int first_port, int second_port, int destination);
    hog_port[index][0] = first_port;
    hog_port[index][1] = second_port;
    hog_output[index] = destination;
    hog_count[index] = 0;
    hog_on[index] = 1'b1;
  endfunction

  // tests

  task automatic test_workload();
    int     best;
    int     best_count;
    int     count;
    longint first_slot;
    real    per_slot;

    // small class offsets on every port
    for (int c = 0; c < CLASSES; c++) begin
      for (int p = 0; p < PORTS; p++) begin
        send(p, offset_word(c, random_below(256)), cycle);
      end
    end
    wait_idle_ports('1);

    // backlog on half the outputs, then every port refills its shortest queue
    for (int s = 0; s < 160; s++) begin
      wait_slot_start();
      for (int p = 0; p < PORTS; p++) begin
        send(p, cell_word((p + s) % 8, random_below(CLASSES), random_handle()), cycle + random_below(4));
      end
    end
    first_slot = model.slot_of(cycle) + 100;
    measure_first = model.cycle_of(first_slot, 0);
    measure_last = model.cycle_of(first_slot + 400, 0);
    while (cycle < measure_last + 32) begin
      wait_slot_start();
      if (cycle >= measure_first && cycle < measure_last && model.shortest_queue() == 0) begin
        fail("a queue ran empty in the saturated window");
      end
      for (int p = 0; p < PORTS; p++) begin
        best = random_below(OUTPUTS);
        best_count = outstanding[p][best];
        for (int o = 0; o < OUTPUTS; o++) begin
          count = outstanding[p][(best + o) % OUTPUTS];
          if (count < best_count) begin
            best_count = count;
            best = (best + o) % OUTPUTS;
          end
        end
        send(p, cell_word(best, random_below(CLASSES), random_handle()), cycle + random_below(4));
      end
    end
    per_slot = real'(measured_grants) / 400.0;
    $display("FIGURE grants_per_slot %0.3f", per_slot);
    $display("FIGURE workload_start_ns %0.1f", measure_start_time);
    $display("FIGURE workload_end_ns %0.1f", measure_end_time);
    if (measured_grants != 400 * 16) fail($sformatf("%0.3f grants per slot in the saturated window, expected 16", per_slot));
  endtask

  task automatic test_random();
    traffic(75, '1, '1, 8, 12);
    wait_slots(500);

    // two ports on one output until their buffers are full
    traffic(70, 16'hfffc, '1, 6, 10);
    for (int s = 0; s < 620; s++) begin
      wait_slot_start();
      for (int p = 0; p < 2; p++) begin
        if (port_queue[p].size() == 0) send(p, cell_word(5, random_below(CLASSES), random_handle()), cycle + random_below(SLOT_CYCLES));
      end
    end
    traffic(0);
    wait_slots(40);
    require(model.count_full_cycles > 0, "full buffer");
    require(model.count_pointer_ties > 0, "round-robin tie");
    require(model.count_class_ties > 0, "deadline tie");
  endtask

  task automatic test_lockdrop();
    real lock_times[4] = '{200.0, 600.0, 150.0, 1000.0};
    traffic(80, '1, '1, 10, 6);
    for (int i = 0; i < 4; i++) begin
      wait_slots(120 + random_below(40));
      wait_cycles(random_below(SLOT_CYCLES));
      quadrant_pll_pkg::lock_time_ns = lock_times[i];
      reset_with_offers(1'b0, 0.0, 0.1 + 0.2 * i);
      traffic(80, '1, '1, 10, 6);
    end
    wait_slots(100);

    // every port on one output at a time, so that each VOQ length passes 128, then a loss of
    // lock clears the queues
    for (int o = 0; o < OUTPUTS; o++) begin
      traffic(0);
      clear_offers('1);
      for (int s = 0; s < FILL_SLOTS; s++) begin
        wait_slot_start();
        for (int p = 0; p < PORTS; p++) begin
          if (port_queue[p].size() == 0) send(p, cell_word(o, random_below(CLASSES), random_handle()), cycle + random_below(4));
        end
      end
      reset_with_offers(1'b0, 0.0, 0.1 + 0.05 * real'(o));
    end
    traffic(80, '1, '1, 10, 6);
    wait_slots(40);
    require(model.lowest_peak() >= 128, $sformatf("every VOQ at 128 cells or more in a matching (lowest %0d)", model.lowest_peak()));
  endtask

  task automatic test_rst_n();
    int          target_k;
    longint      drop_cycle;
    int          entries;
    logic [15:0] landed = '0;
    traffic(80, '1, '1, 10, 6);
    wait_slots(100);

    // rst_n alone at the reset setting
    reset_with_offers(1'b1, 3.7, 40.0);
    traffic(80, '1, '1, 10, 6);
    wait_slots(100);

    // rst_n after a settings change returns the control register to 85/16
    traffic(0);
    wait_idle_ports('1);
    change_settings(6, 80, 16);
    traffic(80, '1, '1, 10, 6);
    wait_slots(100);
    reset_with_offers(1'b1, 0.9, 120.0);
    if (!same_period(stable_period, settings_period_ns(DEFAULT_SETTINGS))) fail("core clock not at 85/16 after rst_n");
    traffic(80, '1, '1, 10, 6);
    wait_slots(100);

    // long rst_n
    reset_with_offers(1'b1, 2.3, 2000.0);
    traffic(80, '1, '1, 10, 6);
    wait_slots(80);

    // rst_n under full load, with req_flush rising in each cycle of the slot in turn. Some of
    // these resets meet grants held for release, which must not leave afterwards.
    traffic(100, '1, '1, 0, 0);
    for (int i = 0; i < SLOT_CYCLES; i++) begin
      target_k = (i * 7 + 3) % SLOT_CYCLES;
      wait_slots(8 + random_below(4));
      while (model.k_of(cycle) != (target_k + SLOT_CYCLES - 4) % SLOT_CYCLES) @(stepped);
      drop_cycle = cycle;
      entries = resets_entered;
      fork
        pulse_rst_n(0.3 * stable_period, 20.0 + real'(random_below(40)));
      join_none
      while (resets_entered == entries) @(stepped);
      if (reset_entry_cycle != drop_cycle + 4) begin
        fail($sformatf("req_flush rose %0d cycles after the cycle in which rst_n fell, expected at the fourth rising edge",
                       reset_entry_cycle - drop_cycle));
      end
      landed[model.k_of(reset_entry_cycle)] = 1'b1;
      wait_release();
    end
    traffic(0);
    wait_slots(20);
    require(landed == '1, $sformatf("rst_n reset landing in every cycle of the slot (%04h)", landed));
    require(clock_changes >= 2, "settings change and return by rst_n");
  endtask

  task automatic test_settings();
    int resets;
    quadrant_pll_pkg::lock_time_ns = 300.0;
    traffic(70, 16'hffff, '1, 8, 10);
    wait_slots(40);

    // written once, then a core-only reset must not repeat the transfer
    change_settings(3, 80, 16);
    wait_slots(40);
    drop_lock(0.3);
    wait_release();
    wait_slots(40);

    // written twice
    change_settings(9, 84, 16);
    wait_slots(20);
    change_settings(12, 85, 16);
    wait_slots(40);
    drop_lock(0.6);
    wait_release();
    wait_slots(40);

    // rejected settings cause no reset
    resets = resets_entered;
    traffic(0);
    wait_idle_ports('1);
    wait_slot_start();
    send(0, settings_word(85, 0), cycle);
    send(1, settings_word(86, 16), cycle + 1);
    send(2, settings_word(31, 16), cycle + 2);
    send(3, settings_word(84, 16) | (64'd1 << 21), cycle + 3);
    send(4, settings_word(84, 16) | (64'd1 << 6), cycle + 4);
    send(5, settings_word(84, 16) | (64'd1 << 4), cycle + 5);
    send(6, settings_word(84, 16) | (64'd1 << 40), cycle + 6);
    send(7, settings_word(0, 0), cycle + 7);

    // valid settings words of type 1 and 2 on every port
    for (int p = 0; p < PORTS; p++) begin
      send(p, settings_word(84, 16) ^ 64'd1, cycle + SLOT_CYCLES + p);
      send(p, settings_word(84, 16) ^ 64'd2, cycle + 2 * SLOT_CYCLES + p);
    end
    wait_slots(40);
    if (resets_entered != resets) fail("a rejected settings word started a reset");
    traffic(70, 16'hffff, '1, 8, 10);

    // small step
    change_settings(14, 84, 16);
    wait_slots(30);

    // lock falls at the data-sheet maximum
    quadrant_pll_pkg::lock_fall_delay_ns = 100.0;
    change_settings(1, 80, 16);
    wait_slots(30);
    change_settings(8, 85, 16);
    wait_slots(30);

    // lock returns within the 32 reference cycles in which it is ignored. The reset must
    // still last 96 reference cycles from the load.
    quadrant_pll_pkg::lock_time_ns = 20.0;
    change_settings(5, 82, 16);
    wait_slots(20);
    quadrant_pll_pkg::lock_time_ns = 60.0;
    change_settings(10, 85, 16);
    wait_slots(20);
    quadrant_pll_pkg::lock_fall_delay_ns = 10.0;
    quadrant_pll_pkg::lock_time_ns = 30.0;
    change_settings(13, 83, 16);
    wait_slots(20);
    quadrant_pll_pkg::lock_time_ns = 300.0;
    quadrant_pll_pkg::lock_fall_delay_ns = 40.0;

    // no lock: back to 85/16 after 4096 reference cycles, without rst_n
    quadrant_pll_pkg::never_relock = 1'b1;
    change_settings(11, 78, 15, 1'b0);
    if (!same_period(stable_period, settings_period_ns(DEFAULT_SETTINGS))) fail("core clock not back at 85/16");
    wait_slots(60);
    traffic(0);
    wait_slots(10);
    require(fallbacks == 1, "return to 85/16");
    require(clock_changes >= 8, "every settings change");
  endtask

  // DR-6 and DR-7
  task automatic test_crossing();
    logic [11:0] choices[3];
    int          first;
    int          second;
    int          port_a;
    int          port_b;
    int          distance;
    longint      start;
    int          delta;
    longint      lock_cycle;
    int          word_port;
    logic [11:0] previous_control;
    int          frozen_before;
    int          frozen_entries;
    int          latency;
    longint      drop_cycle;

    choices[0] = settings_value(85, 16);
    choices[1] = settings_value(80, 16);
    choices[2] = settings_value(78, 15);
    quadrant_pll_pkg::lock_time_ns = 150.0;
    traffic(40, '1, '1, 0, 0);
    wait_slots(20);

    // two words from different ports, 0 to 20 cycles apart
    for (int i = 0; i < 42; i++) begin
      distance = i % 21;
      port_a = random_below(PORTS);
      port_b = (port_a + 1 + random_below(PORTS - 1)) % PORTS;
      first = random_below(3);
      while (choices[first] == control_value) first = random_below(3);
      second = random_below(3);
      while (second == first || choices[second] == control_value) second = random_below(3);
      traffic(40, ~((16'd1 << port_a) | (16'd1 << port_b)), '1, 0, 0);
      wait_idle_ports((16'd1 << port_a) | (16'd1 << port_b));
      wait_slots(1 + random_below(6));
      start = cycle + (i * 7) % 16;
      send(port_a, settings_word(int'(choices[first][6:0]), int'(choices[first][11:7])), start, 1'b1);
      send(port_b, settings_word(int'(choices[second][6:0]), int'(choices[second][11:7])), start + distance, distance <= 8);
      wait_release();
      if (distance == 0) begin
        if (control_value != choices[port_a < port_b ? first : second]) fail("same-cycle settings words: the lower port did not win");
      end else if (distance <= 8) begin
        if (control_value != choices[first]) fail($sformatf("second settings word %0d cycles later reached the PLL", distance));
      end else begin
        wait_release();
        if (control_value != choices[second]) fail($sformatf("settings word %0d cycles after a change was lost", distance));
      end
      wait_slots(4);
    end

    // a lock drop with settings and offset words offered around it; the first pass measures
    // the cycles from the lock fall to the reset, the others place the word 8 to 2 cycles ahead of it
    latency = 0;
    for (int j = 0; j < 15; j++) begin
      traffic(40, '1, '1, 20, 0);
      wait_slots(6 + random_below(6));
      traffic(0);
      clear_offers('1);
      word_port = random_below(PORTS);
      lock_cycle = cycle + 24;
      for (int p = 0; p < PORTS; p++) begin
        if (p == word_port) continue;
        for (int s = 0; s < 4; s++) begin
          send(p, random_offset_word(), cycle + s * SLOT_CYCLES + p, 1'b0, cycle + (s + 1) * SLOT_CYCLES + p - 1);
        end
      end
      first = random_below(3);
      while (choices[first] == control_value) first = random_below(3);
      previous_control = control_value;
      frozen_before = model.count_settings;
      frozen_entries = resets_entered;
      wait_cycle(lock_cycle);
      drop_lock(real'(random_below(100)) / 100.0);
      drop_cycle = cycle;
      if (j > 0) begin
        delta = latency - 8 + (j - 1) % 7;
        send(word_port, settings_word(int'(choices[first][6:0]), int'(choices[first][11:7])), drop_cycle + delta, 1'b0,
             drop_cycle + delta);
      end
      while (resets_entered == frozen_entries) @(stepped);
      if (j == 0) latency = int'(reset_entry_cycle - drop_cycle);
      wait_out_of_reset();
      if (verbose) begin
        $display("INFO lock fell in cycle %0d, reset from %0d, settings word accepted %0d cycles before it, control %03h",
                 drop_cycle, reset_entry_cycle,
                 model.count_settings != frozen_before ? reset_entry_cycle - settings_accept_seen : -1, control_value);
      end
      if (model.count_settings != frozen_before) begin
        if (control_value == choices[first]) settings_kept++;
        else settings_dropped++;
        if (reset_entry_cycle - settings_accept_seen >= SETTINGS_KEPT_BEFORE && control_value != choices[first]) begin
          fail($sformatf("settings word accepted %0d cycles before the reset was lost", reset_entry_cycle - settings_accept_seen));
        end
        if (reset_entry_cycle - settings_accept_seen <= SETTINGS_DROPPED_WITHIN && control_value != previous_control) begin
          fail("settings word accepted as the reset began reached the PLL");
        end
      end
      clear_offers('1);
      traffic(60, '1, '1, 0, 0);
      wait_slots(8);
    end
    traffic(0);
    wait_slots(10);
    require($countones(settings_phases) >= 6, $sformatf("settings words at six of eight reference phases (%08b)", settings_phases));
    require(settings_kept > 0, "settings word kept by a lock-drop reset");
    require(settings_dropped > 0, "settings word dropped by a lock-drop reset");
  endtask

  // DR-1 and DR-2
  task automatic test_latency();
    longint target;
    int     j;
    traffic(0);
    wait_slots(2);
    for (int i = 0; i < 32; i++) begin
      j = i % 8;
      target = model.slot_of(cycle) + 4;
      send_at(2 * j, cell_word(int'((target + 14) % 16), random_below(CLASSES), random_handle()), target - 3, random_below(16));
      send_at(2 * j + 1, cell_word(int'((target + 15) % 16), random_below(CLASSES), random_handle()), target - 3, random_below(16));
      send_at(2 * j, cell_word(random_below(OUTPUTS), random_below(CLASSES), random_handle()), target, random_below(8));
      send_at(2 * j + 1, cell_word(random_below(OUTPUTS), random_below(CLASSES), random_handle()), target, 8 + random_below(8));
      wait_slots(2);
    end
    wait_slots(8);
    for (int p = 0; p < PORTS; p++) begin
      target = model.slot_of(cycle) + 4;
      send_at(p, cell_word(int'((target + 15) % 16), random_below(CLASSES), random_handle()), target - 3, random_below(16));
      send_at(p, cell_word(int'((target + 1) % 16), random_below(CLASSES), random_handle()), target - 2, random_below(16));
      wait_slots(5);
    end
    wait_slots(8);

    // the same under full load
    traffic(100, '1, '1, 4, 4);
    wait_slots(160);
    traffic(0);
    wait_slots(20);
    for (int p = 0; p < 8; p++) begin
      require(model.latency_pair_partition[p] > 0, $sformatf("partition %0d matched at visits 14 and 15 while enqueuing", p));
    end
    for (int p = 0; p < PORTS; p++) begin
      require(model.back_to_back_port[p] > 0, $sformatf("port %0d matched at visit 15 and then visit 0", p));
    end
  endtask

  // DR-3
  task automatic test_interlock();
    longint base;
    longint match_slot;
    int     destination;
    traffic(0);
    for (int p = 0; p < PORTS; p++) begin
      send(p, offset_word(0, 0), cycle);
      send(p, offset_word(1, 40), cycle);
    end
    wait_idle_ports('1);
    wait_slots(3);
    for (int i = 0; i < 36; i++) begin
      base = model.slot_of(cycle) + 1;
      match_slot = base + 9;
      for (int p = 0; p < PORTS; p++) begin
        destination = int'((match_slot + (p + i) % 16) % 16);
        send_at(p, cell_word(destination, 0, random_handle()), base, random_below(16));
        send_at(p, cell_word(destination, 1, random_handle()), base + 6, random_below(16));
        send_at(p, cell_word(destination, 0, random_handle()), match_slot - 1 + i / 16, i % 16);
      end
      wait_slots(16);
    end
    wait_slots(6);
    require(model.count_enqueue_after_dequeue > 0, "enqueue into an empty class just after a dequeue");
    require(model.count_enqueue_before_dequeue > 0, "enqueue into an empty class just before a dequeue");
  endtask

  // DR-8 and the deadline rules
  task automatic test_deadline();
    longint now;
    logic [15:0] background;
    int          swept_output[PORTS] = '{3, 12, 3, 12, 3, 12, 12, 3, 3, 12, 3, 12, 3, 12, 3, 12};
    background = 16'hff00;
    traffic(0);

    // offsets 2^12 apart
    for (int p = 0; p < 4; p++) begin
      send(p, offset_word(3, 0), cycle);
      send(p, offset_word(5, 4095), cycle);
      send(p, offset_word(0, 0), cycle);
      send(p, offset_word(1, 0), cycle);
    end
    for (int p = 8; p < 12; p++) begin
      send(p, offset_word(0, 0), cycle);
      send(p, offset_word(1, 4095), cycle);
      send(p, offset_word(1, 9000), cycle);
    end
    wait_idle_ports('1);
    class_limit = 2;
    traffic(25, background, 16'heff5, 3, 3);

    fork
      hog_process();
    join_none

    // ports 3 and 6 hold output 3, ports 2 and 7 hold output 12
    hog_start(0, 3, 6, 3);
    hog_start(2, 2, 7, 12);

    // pairs of cells on ports 0 and 1, in classes 6 and 7, that wait past the 14-bit wrap
    // behind their heads in buffer entries 42 and 213, which differ in every bit
    for (int p = 0; p < 2; p++) begin
      for (int n = 0; n < 214; n++) begin
        if (n == 41 || n == 42) send(p, cell_word(swept_output[p], 6, random_handle()), cycle);
        else if (n == 212 || n == 213) send(p, cell_word(swept_output[p], 7, random_handle()), cycle);
        else send(p, cell_word(9 + p, random_below(2), random_handle()), cycle);
      end
    end

    // port 2 starves on output 3 from slot 30
    wait_until_slot(30);
    send(2, cell_word(3, 3, random_handle()), cycle);
    wait_slot_start();
    send(2, cell_word(3, 3, random_handle()), cycle);

    // one starving head per port, on output 3 or 12, so that the two VOQs of each partition
    // differ in every address bit
    for (int p = 0; p < PORTS; p++) begin
      wait_until_slot(1000 + 150 * p);
      send(p, offset_word(4, 0), cycle);
      send(p, cell_word(swept_output[p], 4, random_handle()), cycle);
    end

    // output 1: ports 4 and 5 hold it, port 0 starves from slot 7600
    wait_until_slot(7570);
    hog_start(1, 4, 5, 1);
    wait_until_slot(7600);
    send(0, cell_word(1, 3, random_handle()), cycle);
    wait_slot_start();
    send(0, cell_word(1, 3, random_handle()), cycle);

    // overdue competitors in class 0, fresh ones later, then the hogs stop
    wait_until_slot(12000);
    send(0, cell_word(1, 0, random_handle()), cycle);
    send(2, cell_word(3, 0, random_handle()), cycle);

    // fresh heads beside the starving ones. An unswept old deadline would read as a future
    // one, and a head without its aged flag as a young one, and both would lose to them.
    wait_until_slot(16300);
    send(2, cell_word(3, 1, random_handle()), cycle);
    for (int p = 0; p < PORTS; p++) begin
      send(p, offset_word(2, 0), cycle);
      send(p, cell_word(swept_output[p], 2, random_handle()), cycle);
    end
    wait_until_slot(16660);
    send(0, cell_word(1, 5, random_handle()), cycle);
    wait_slot_start();
    send(0, cell_word(1, 0, random_handle()), cycle);
    wait_until_slot(16665);
    for (int h = 0; h < HOGS; h++) begin
      hog_on[h] = 1'b0;
    end
    wait_until_slot(16720);
    traffic(0);
    wait_slots(30);
    require(model.count_starved_wrap >= 2, "queue starved for 9000 slots across the wrap");
    require(model.count_aged_behind_head >= 2, "cell aged behind its head");
    require(model.count_aged_past_wrap >= 1, "cell aged past the 14-bit wrap behind its head");
    require(model.count_near_max_beaten >= 1, "overdue head against a near-maximum offset");
    require(model.count_overdue_wins >= 2, "overdue head");
    require(model.count_overdue_ties >= 2, "two overdue heads, lower class first");
    for (int j = 0; j < 8; j++) begin
      for (int b = 0; b < 5; b++) begin
        require(model.sweep_address_bits[j][b][0] > 0 && model.sweep_address_bits[j][b][1] > 0,
                $sformatf("partition %0d: sweep-decided choice with VOQ address bit %0d clear and set", j, b));
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 8; b++) begin
        require(model.aged_entry_bits[p][b][0] > 0 && model.aged_entry_bits[p][b][1] > 0,
                $sformatf("port %0d: aged-flag choice with buffer entry bit %0d clear and set", p, b));
      end
    end
  endtask


  // cells of every class on every port, one per slot, the highest class first. With every
  // offset at 0 each head is older than the next class's, so any offset left above 0 after a
  // reset hands the turn to that next, lower class. Class 0 wins ties, so it is set against
  // class 1 at offset 1 one slot older.
  task automatic classes_oldest_first();
    longint base;
    wait_slot_start();
    base = model.slot_of(cycle) + 1;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = CLASSES - 1; c >= 0; c--) begin
        send_at(p, cell_word(p, c, random_handle()), base + CLASSES - 1 - c, random_below(SLOT_CYCLES));
      end
    end
    wait_slots(CLASSES + 6);
    base = model.slot_of(cycle) + 1;
    for (int p = 0; p < PORTS; p++) begin
      send_at(p, offset_word(1, 1), base, random_below(SLOT_CYCLES));
      send_at(p, cell_word(p, 1, random_handle()), base + 3, random_below(SLOT_CYCLES));
      send_at(p, cell_word(p, 0, random_handle()), base + 4, random_below(SLOT_CYCLES));
    end
    wait_slots(12);
  endtask

  // two ports with equal backlogs on one output, so that each is dequeued every other slot.
  // The first port alternates classes 1 and 2 and writes class 1's offset in two slots running,
  // which loads class 1 heads just before and just after each change.
  task automatic offset_pairs(int port, int partner, int destination, int rounds);
    int values[4] = '{24, 0, 48, 12};
    for (int s = 0; s < 24; s++) begin
      wait_slot_start();
      send(port, cell_word(destination, 1 + s % 2, random_handle()), cycle + random_below(SLOT_CYCLES));
      send(partner, cell_word(destination, random_below(CLASSES), random_handle()), cycle + random_below(SLOT_CYCLES));
    end
    for (int r = 0; r < rounds; r++) begin
      for (int s = 0; s < 6 + r % 3; s++) begin
        wait_slot_start();
        if (s % 2 == 0) send(port, cell_word(destination, 1 + (s / 2) % 2, random_handle()), cycle + random_below(SLOT_CYCLES));
        else send(partner, cell_word(destination, random_below(CLASSES), random_handle()), cycle + random_below(SLOT_CYCLES));
      end
      wait_slot_start();
      send_at(port, offset_word(1, values[r % 4]), model.slot_of(cycle), random_below(SLOT_CYCLES));
      send_at(port, offset_word(1, values[(r + 1) % 4]), model.slot_of(cycle) + 1, random_below(SLOT_CYCLES));
      send(partner, cell_word(destination, random_below(CLASSES), random_handle()), cycle + random_below(SLOT_CYCLES));
      wait_slot_start();
    end
  endtask

  // class offsets from every reset, offset changes back to back, and the age of 4096 slots
  task automatic test_offsets();
    longint first;
    traffic(0);

    // no configuration word since the power-up reset, then none since a loss of lock
    classes_oldest_first();
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CLASSES; c++) begin
        send(p, offset_word(c, 1 + random_below(OFFSET_LIMIT - 1)), cycle);
      end
    end
    wait_idle_ports('1);
    wait_slots(4);
    drop_lock(0.4);
    wait_release();
    classes_oldest_first();

    fork
      hog_process();
      offset_pairs(12, 13, 12, 24);
      offset_pairs(14, 15, 15, 24);
    join_none

    // cells x1 and x2 of class 3 and y of class 2 wait on output 0 behind ports 0 and 1, and
    // class 3's offset becomes 4095 in between. Once the hogs stop, ports 2 to 7 are dequeued
    // in turn, so x2 becomes the head at ages around 4096: before 4096 it takes x2's arrival
    // plus 4095 and loses to y, from 4096 on it takes T - 4096 and beats y.
    hog_start(0, 0, 1, 0);
    wait_slots(HOG_BUILD_SLOTS + 6);
    first = model.slot_of(cycle) + 1;
    for (int p = 2; p < 8; p++) begin
      send_at(p, cell_word(0, 3, random_handle()), first, random_below(SLOT_CYCLES));
      send_at(p, cell_word(0, 3, random_handle()), first + 1, random_below(SLOT_CYCLES));
      send_at(p, cell_word(0, 2, random_handle()), first + 50, random_below(SLOT_CYCLES));
      send_at(p, offset_word(3, OFFSET_LIMIT - 1), first + 100, random_below(SLOT_CYCLES));
    end
    wait_until_slot(first + AGE_LIMIT - AGE_RELEASE_LEAD);
    hog_on[0] = 1'b0;
    wait_slots(60);
    traffic(0);
    wait_slots(10);
    require(model.edge_decided[EDGE_OFFSET_BEFORE] > 0, "choice decided by a head loaded the slot before its new offset took effect");
    require(model.edge_decided[EDGE_OFFSET_AT] > 0, "choice decided by a head loaded in the slot its new offset took effect");
    for (int e = 0; e < 3; e++) begin
      require(model.edge_decided[EDGE_AGE + e] > 0, $sformatf("choice decided by a head loaded at the age of %0d slots", AGE_LIMIT - 1 + e));
    end
  endtask

  // test mode from power-up, where the scheduling reset follows rst_n alone and lock is ignored
  task automatic test_testmode();
    int     resets;
    longint grants;
    traffic(80, '1, '1, 10, 6);
    wait_slots(60);

    // lock falls and stays low
    resets = resets_entered;
    quadrant_pll_pkg::never_relock = 1'b1;
    quadrant_pll_pkg::lock_drop_count++;
    wait_slots(40);
    quadrant_pll_pkg::never_relock = 1'b0;
    @(posedge ref_clk);
    lock_rise_time = $realtime + quadrant_pll_pkg::lock_time_ns;
    wait_slots(20);
    if (resets_entered != resets) fail("test mode: a loss of lock reset the scheduling logic");

    // rst_n alone, with every port offering a cell while it lasts
    reset_with_offers(1'b1, 2.0, 45.0);
    traffic(80, '1, '1, 10, 6);
    wait_slots(60);
    grants = model.count_grants;

    // back to the PLL clock while rst_n is low
    traffic(0);
    clear_offers('1);
    wait_slot_start();
    fork
      pulse_rst_n(2.5, 100.0);
    join_none

    // switch once req_flush is high, away from a scan_clk edge
    #(52.5);
    test_mode = 1'b0;
    restart_period_tracking();
    wait_release();
    if (!same_period(stable_period, settings_period_ns(DEFAULT_SETTINGS))) fail("core clock not at 85/16 after test mode");
    traffic(80, '1, '1, 10, 6);
    wait_slots(60);
    traffic(0);
    wait_slots(10);
    require(scan_edges_followed > 2000, "core_clk_out following scan_clk");
    require(grants > 500, "grants in test mode");
    require(model.count_grants > grants + 500, "grants after test mode");
  endtask

  // watchdog
  real watchdog_ns = 400000.0;

  initial begin
    #(1.0);
    forever begin
      longint seen;
      seen = cycle;
      #(60000.0);
      if (cycle == seen) begin
        fail("core clock stopped");
        finish_run();
      end
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("seed=%d", seed));
    // a partition run gives the core clock period, which the PLL model makes from the 6.4 ns reference
    if ($value$plusargs("period_ns=%f", given_period_ns)) begin
      core_period_ns = settings_period_ns(DEFAULT_SETTINGS);
      if (given_period_ns < 0.99 * core_period_ns || given_period_ns > 1.01 * core_period_ns) ref_period_ns = given_period_ns;
    end
    random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    if (random_state == 0) random_state = 1;
    model = new();
    for (int p = 0; p < PORTS; p++) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        outstanding[p][o] = 0;
      end
    end
    for (int h = 0; h < HOGS; h++) begin
      hog_on[h] = 1'b0;
      hog_count[h] = 0;
    end
    case (test_name)
      "workload": watchdog_ns = 40000.0;
      "deadline": watchdog_ns = 400000.0;
      "crossing": watchdog_ns = 150000.0;
      "settings": watchdog_ns = 90000.0;
      "testmode": watchdog_ns = 120000.0;
      "offsets": watchdog_ns = 120000.0;
      "lockdrop": watchdog_ns = 150000.0;
      default: watchdog_ns = 60000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none
    quadrant_pll_pkg::lock_time_ns = 400.0;
    quadrant_pll_pkg::lock_fall_delay_ns = 40.0;
    quadrant_pll_pkg::never_relock = 1'b0;

    if (test_name == "testmode") begin
      test_mode = 1'b1;
      scan_running = 1'b1;
    end

    // power-up
    #(1.0);
    rst_n = 1'b0;
    model.rst_n_asserted();
    #(1500.0);
    rst_n = 1'b1;
    powerup_offers = 1'b0;
    hard_reset_rise_time = $realtime;
    model.rst_n_released();
    fork
      traffic_process();
    join_none
    wait_release();
    quadrant_pll_pkg::lock_time_ns = 200.0;

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "lockdrop": test_lockdrop();
      "rst_n": test_rst_n();
      "settings": test_settings();
      "crossing": test_crossing();
      "latency": test_latency();
      "interlock": test_interlock();
      "deadline": test_deadline();
      "testmode": test_testmode();
      "offsets": test_offsets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
