--- a/tb/pigfish_arb_tb.sv
+++ b/tb/pigfish_arb_tb.sv
@@ -24,6 +24,11 @@
     int     value;
   } limit_change_t;
 
+  typedef struct {
+    realtime     at;
+    logic [11:0] value;
+  } pin_change_t;
+
   localparam realtime PERIOD_TOLERANCE_NS = 0.0025;
   localparam realtime SCAN_PERIOD_NS = 10.0;
   localparam int      TEST_RELEASE_CYCLES = 16;
@@ -75,6 +80,7 @@
 
   // run options
   string           test_name = "workload";
+  string           then_name = "";
   bit              limit_sequence = 1'b0;
   bit              verbose = 1'b0;
   longint          seed = 1;
@@ -124,6 +130,11 @@
   int              clock_changes = 0;
   int              fallbacks = 0;
 
+  // control pins as the PLL sees them, judged against req_flush in the cycle in which they change
+  pin_change_t     pin_changes[$];
+  realtime         pin_change_time = 0.0;
+  bit              pins_unjudged = 1'b1;
+
   // test mode
   bit              scan_running = 1'b0;
   longint          scan_edges_followed = 0;
@@ -134,6 +145,7 @@
   longint          release_cycle = -1;
   logic [15:0]     release_transfers = '0;
   longint          reset_entry_cycle = -1;
+  realtime         reset_entry_time = 0.0;
   longint          settings_accept_seen = -1;
   bit [7:0]        settings_phases = '0;
   int              settings_kept = 0;
@@ -282,6 +294,13 @@
     ->stepped;
   end
 
+  // rst_n returns the control register to 85/16 without waiting for req_flush, so pin changes go unjudged
+  // from its fall to the end of its reset
+  always @(quadrant_pll_pkg::ctrl_seen) begin
+    pin_change_time = $realtime;
+    if (!pins_unjudged) pin_changes.push_back('{at: $realtime, value: quadrant_pll_pkg::ctrl_seen});
+  end
+
   function automatic void track_period();
     realtime now_time;
     realtime period;
@@ -507,10 +526,22 @@
     end
     if (sample_flush === '1) flush_cycles++;
 
+    // PLL control pins change only once req_flush is high. A change in the time step of this edge
+    // belongs to the next cycle.
+    while (pin_changes.size() > 0 && pin_changes[0].at < $realtime) begin
+      if (sample_flush !== '1) begin
+        fail($sformatf("%s: PLL control pins changed to %03h %0.3f ns into the cycle with req_flush %04h, %0d cycles after a settings word",
+                       position(), pin_changes[0].value, pin_changes[0].at - cycle_start_time, sample_flush,
+                       cycle - settings_accept_seen));
+      end
+      void'(pin_changes.pop_front());
+    end
+
     model.begin_cycle(cycle, |sample_flush);
     if (model.entered) begin
       resets_entered++;
       reset_entry_cycle = cycle;
+      reset_entry_time = cycle_start_time;
       for (int p = 0; p < PORTS; p++) begin
         for (int o = 0; o < OUTPUTS; o++) begin
           outstanding[p][o] = 0;
@@ -520,6 +551,7 @@
     if (model.released) begin
       releases++;
       release_cycle = cycle;
+      pins_unjudged = 1'b0;
       release_checks();
       if (releases == 1 && test_mode !== 1'b1 && !same_period(stable_period, settings_period_ns(DEFAULT_SETTINGS))) begin
         fail($sformatf("core clock %0.4f ns after the power-up reset, expected %0.4f ns of the reset setting",
@@ -748,6 +780,7 @@
   task automatic pulse_rst_n(real delay_ns, real low_ns);
     #(delay_ns);
     rst_n = 1'b0;
+    pins_unjudged = 1'b1;
     if (!model.in_reset) model.expect_async_reset(cycle, cycle + 24);
     model.rst_n_asserted();
     expected_changes.delete();
@@ -799,8 +832,11 @@
   endfunction
 
   function automatic void finish_run();
+    string run_name;
+    run_name = test_name;
+    if (then_name != "") run_name = {test_name, " then ", then_name};
     $display("INFO %s: %0d cycles, %0d cells, %0d grants, %0d matches, %0d discarded, %0d offsets, %0d settings, %0d resets, %0d clock changes",
-             test_name, cycle, model.count_cells, model.count_grants, model.count_matches, model.count_discards,
+             run_name, cycle, model.count_cells, model.count_grants, model.count_matches, model.count_discards,
              model.count_offsets, model.count_settings, resets_entered, clock_changes);
     $display("INFO cases: %0d latency pairs, %0d visit 15 then 0, %0d overdue wins, %0d overdue ties, %0d starved across the wrap, %0d aged behind a head, longest wait %0d slots, %0d full-buffer cycles, %0d settings lost, %0d open, %0d sweep-decided choices, %0d aged-flag choices, %0d/%0d offset-edge choices, %0d/%0d/%0d age-edge choices, %0d words offered in the power-up reset",
              model.count_latency_pair, model.count_back_to_back, model.count_overdue_wins, model.count_overdue_ties,
@@ -809,12 +845,15 @@
              model.count_flag_needed, model.edge_decided[EDGE_OFFSET_BEFORE], model.edge_decided[EDGE_OFFSET_AT],
              model.edge_decided[EDGE_AGE], model.edge_decided[EDGE_AGE + 1], model.edge_decided[EDGE_AGE + 2], powerup_words);
     $display("FIGURE cycles %0d", cycle);
+    if (quadrant_pll_pkg::ctrl_window_errors != 0) begin
+      fail($sformatf("%0d changes of the PLL control pins inside their setup and hold window", quadrant_pll_pkg::ctrl_window_errors));
+    end
     if (flush_cycles == 0) fail("no cycle with req_flush high was judged");
     if (powerup_words == 0) fail("no word offered during the power-up reset");
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
-      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
+      $display("BENCH FAIL: %0d errors in %s", error_count, run_name);
     end
     $finish;
   endfunction
@@ -1907,9 +1946,142 @@
     $display("INFO limit: %0d limit words, %0d cycles held at a limit below 256", model.count_limits, model.count_limited_cycles);
   endtask
 
+  // PLL control
+
+  // settings words in every cycle of the slot while the core runs below 390.6 MHz, where five core cycles
+  // outlast the two reference cycles that the toggle's synchroniser and the load take at the least. A toggle
+  // raised with the freeze can then move the clock under cycles t + 1 to t + 8.
+  task automatic test_settings_order();
+    int          slow[10][2] = '{'{2, 1}, '{32, 15}, '{40, 20}, '{33, 15}, '{62, 31}, '{9, 4}, '{37, 16}, '{7, 3},
+                                 '{47, 20}, '{41, 19}};
+    int          next;
+    int          k;
+    int          port;
+    longint      accept;
+    realtime     old_period;
+    logic [15:0] positions = '0;
+    longint      window_grants = 0;
+    quadrant_pll_pkg::lock_time_ns = 100.0;
+    traffic(0);
+    wait_idle_ports('1);
+    change_settings(0, slow[0][0], slow[0][1]);
+
+    // each word moves to the next setting of the list, whose neighbours differ in period, as the bench sees
+    // a load only by its clock change. The second half shifts the cycle by one so that every setting meets
+    // every cycle of the slot.
+    for (int j = 0; j < 160; j++) begin
+      next = (j + 1) % 10;
+      k = (j + j / 80) % SLOT_CYCLES;
+      port = random_below(PORTS);
+      traffic(80, ~(16'd1 << port), '1, 10, 0);
+      clear_offers(16'd1 << port);
+      wait_slots(6);
+      old_period = stable_period;
+      accept = cycle + k;
+      send(port, settings_word(slow[next][0], slow[next][1]), accept, 1'b1);
+      wait_cycle(accept);
+      for (int c = 0; c <= 8; c++) begin
+        @(stepped);
+        if (!same_period(previous_period, old_period)) begin
+          fail($sformatf("cycle t + %0d of a settings word accepted at k %0d lasted %0.4f ns, expected %0.4f ns",
+                         c, k, previous_period, old_period));
+        end
+        if (c > 0) window_grants += $countones(sample_grant_valid);
+      end
+      positions[k] = 1'b1;
+      wait_release();
+      if (!same_period(stable_period, settings_period_ns(settings_value(slow[next][0], slow[next][1])))) begin
+        fail($sformatf("core clock %0.4f ns after the change to %0d/%0d", stable_period, slow[next][0], slow[next][1]));
+      end
+    end
+    traffic(0);
+    wait_slots(10);
+    require(positions == '1, $sformatf("settings word in every cycle of the slot (%04h)", positions));
+    require(window_grants > 0, "grants in cycles t + 1 to t + 8 of a settings word");
+  endtask
+
+  // rst_n falls at chosen phases of ref_clk while the PLL runs at 40/8, inside and outside the 100 ps setup
+  // and 40 ps hold of the control pins; the PLL model judges the pins
+  task automatic test_rst_n_phase();
+    real     delays[8];
+    real     from_edge;
+    realtime fall_time;
+    string   first;
+    int      returns = 0;
+    delays[0] = ref_period_ns - 0.020;
+    delays[1] = ref_period_ns - 0.060;
+    delays[2] = 0.020;
+    for (int i = 3; i < 8; i++) begin
+      delays[i] = real'(random_below(6400)) / 1000.0;
+    end
+    for (int i = 0; i < 8; i++) begin
+      traffic(0);
+      wait_idle_ports('1);
+      change_settings(random_below(PORTS), 40, 8);
+      traffic(80, '1, '1, 10, 6);
+      wait_slots(10 + random_below(10));
+
+      @(posedge ref_clk);
+      fall_time = $realtime + delays[i];
+      reset_with_offers(1'b1, delays[i], 30.0 + real'(random_below(40)));
+      if (!same_period(stable_period, settings_period_ns(DEFAULT_SETTINGS))) fail("core clock not at 85/16 after rst_n");
+
+      // the pins return to 85/16 only after req_flush has risen
+      from_edge = delays[i] > ref_period_ns / 2.0 ? delays[i] - ref_period_ns : delays[i];
+      if (pin_change_time >= fall_time) begin
+        returns++;
+        first = pin_change_time < reset_entry_time ? "control pins" : "req_flush";
+        $display("INFO rst_n fell %0.3f ns from a ref_clk rising edge: control pins at 85/16 after %0.3f ns, req_flush high after %0.3f ns, %s first",
+                 from_edge, pin_change_time - fall_time, reset_entry_time - fall_time, first);
+        if (first != "req_flush") fail($sformatf("control pins back at 85/16 %0.3f ns after rst_n fell, before req_flush rose",
+                                                 pin_change_time - fall_time));
+      end else begin
+        $display("INFO rst_n fell %0.3f ns from a ref_clk rising edge: control pins unchanged, req_flush high after %0.3f ns",
+                 from_edge, reset_entry_time - fall_time);
+      end
+    end
+    traffic(0);
+    wait_slots(10);
+    require(returns == 8, $sformatf("control pins back at 85/16 after each fall of rst_n (%0d of 8)", returns));
+  endtask
+
   // watchdog
   real watchdog_ns = 400000.0;
 
+  function automatic real test_budget_ns(string name);
+    case (name)
+      "": return 0.0;
+      "workload": return 40000.0;
+      "deadline": return 400000.0;
+      "crossing": return 150000.0;
+      "settings": return 90000.0;
+      "testmode": return 120000.0;
+      "offsets": return 120000.0;
+      "lockdrop": return 150000.0;
+      "settings_order": return 300000.0;
+      default: return 60000.0;
+    endcase
+  endfunction
+
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "random": test_random();
+      "lockdrop": test_lockdrop();
+      "rst_n": test_rst_n();
+      "settings": test_settings();
+      "crossing": test_crossing();
+      "latency": test_latency();
+      "interlock": test_interlock();
+      "deadline": test_deadline();
+      "testmode": test_testmode();
+      "offsets": test_offsets();
+      "settings_order": test_settings_order();
+      "rst_n_phase": test_rst_n_phase();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin
     #(1.0);
     forever begin
@@ -1925,6 +2097,7 @@
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", then_name));
     limit_sequence = $test$plusargs("limit");
     verbose = $test$plusargs("verbose");
     void'($value$plusargs("seed=%d", seed));
@@ -1950,16 +2123,7 @@
       hog_on[h] = 1'b0;
       hog_count[h] = 0;
     end
-    case (test_name)
-      "workload": watchdog_ns = 40000.0;
-      "deadline": watchdog_ns = 400000.0;
-      "crossing": watchdog_ns = 150000.0;
-      "settings": watchdog_ns = 90000.0;
-      "testmode": watchdog_ns = 120000.0;
-      "offsets": watchdog_ns = 120000.0;
-      "lockdrop": watchdog_ns = 150000.0;
-      default: watchdog_ns = 60000.0;
-    endcase
+    watchdog_ns = test_budget_ns(test_name) + test_budget_ns(then_name);
     if (limit_sequence) watchdog_ns += 60000.0;
     fork
       begin
@@ -1992,20 +2156,10 @@
     wait_release();
     quadrant_pll_pkg::lock_time_ns = 200.0;
 
-    case (test_name)
-      "workload": test_workload();
-      "random": test_random();
-      "lockdrop": test_lockdrop();
-      "rst_n": test_rst_n();
-      "settings": test_settings();
-      "crossing": test_crossing();
-      "latency": test_latency();
-      "interlock": test_interlock();
-      "deadline": test_deadline();
-      "testmode": test_testmode();
-      "offsets": test_offsets();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    run_test(test_name);
+
+    // a second test in the same run, as the bench is held to twelve runs
+    if (then_name != "") run_test(then_name);
 
     // buffer limit sequence of ECO 1 after the test
     if (limit_sequence) test_limit();
