--- a/tb/pigfish_arb_tb.sv
+++ b/tb/pigfish_arb_tb.sv
@@ -18,6 +18,12 @@
     bit          optional;
   } control_change_t;
 
+  typedef struct {
+    longint due;
+    int     port;
+    int     value;
+  } limit_change_t;
+
   localparam realtime PERIOD_TOLERANCE_NS = 0.0025;
   localparam realtime SCAN_PERIOD_NS = 10.0;
   localparam int      TEST_RELEASE_CYCLES = 16;
@@ -69,6 +75,7 @@
 
   // run options
   string           test_name = "workload";
+  bit              limit_sequence = 1'b0;
   bit              verbose = 1'b0;
   longint          seed = 1;
   real             ref_period_ns = 6.4;
@@ -148,6 +155,16 @@
   int              hog_output[HOGS];
   longint          hog_count[HOGS];
 
+  // buffer use and limit of each port, counted from its pins
+  int              pin_use[PORTS];
+  int              pin_limit[PORTS];
+  int              pin_peak[PORTS];
+  limit_change_t   pin_limit_changes[$];
+  longint          pin_epoch = -1;
+  longint          transfer_cycle[PORTS];
+  logic [63:0]     idle_data[PORTS];
+  bit              idle_data_on[PORTS];
+
   // workload measurement
   int              outstanding[PORTS][OUTPUTS];
   longint          measure_first = -1;
@@ -244,7 +261,7 @@
         powerup_words++;
       end else begin
         req_valid[p] = 1'b0;
-        req_data[64 * p +: 64] = next_random();
+        req_data[64 * p +: 64] = idle_data_on[p] ? idle_data[p] : next_random();
       end
     end
     for (int w = 0; w < 17; w++) begin
@@ -415,6 +432,46 @@
     end
   endfunction
 
+  // every cell transfer is checked against the limit in force in its cycle, whatever the run
+  function automatic void track_buffer_limit(logic [15:0] transferred);
+    logic [63:0] word;
+    if (sample_flush !== '0) begin
+      for (int p = 0; p < PORTS; p++) begin
+        pin_use[p] = 0;
+        pin_limit[p] = BUFFER_ENTRIES;
+      end
+      pin_limit_changes.delete();
+      pin_epoch = -1;
+      return;
+    end
+    if (pin_epoch < 0) pin_epoch = cycle;
+    while (pin_limit_changes.size() > 0 && pin_limit_changes[0].due <= cycle) begin
+      pin_limit[pin_limit_changes[0].port] = pin_limit_changes[0].value;
+      void'(pin_limit_changes.pop_front());
+    end
+
+    for (int p = 0; p < PORTS; p++) begin
+      if (transferred[p]) begin
+        transfer_cycle[p] = cycle;
+        word = req_data[64 * p +: 64];
+        case (classify(word))
+          WORD_CELL: begin
+            use_within_limit: assert (pin_use[p] < pin_limit[p])
+              else fail($sformatf("port %0d accepted a cell at a buffer use of %0d, limit %0d", p, pin_use[p], pin_limit[p]));
+            pin_use[p]++;
+            if (pin_use[p] > pin_peak[p]) pin_peak[p] = pin_use[p];
+          end
+          WORD_LIMIT: begin
+            pin_limit_changes.push_back('{due: pin_epoch + ((cycle - pin_epoch) / SLOT_CYCLES + 1) * SLOT_CYCLES + LIMIT_CYCLE,
+                                          port: p, value: int'(word[22:9])});
+          end
+          default: ;
+        endcase
+      end
+      if (sample_grant_valid[p] === 1'b1) pin_use[p]--;
+    end
+  endfunction
+
   function automatic void process_cycle();
     logic [15:0] transferred;
     logic [63:0] word;
@@ -496,6 +553,7 @@
     model.end_cycle(req_valid, req_data);
     transferred = req_valid & sample_ready;
     if (model.released) release_transfers = transferred;
+    track_buffer_limit(transferred);
 
     // offered words
     for (int p = 0; p < PORTS; p++) begin
@@ -1454,6 +1512,401 @@
     require(model.count_grants > grants + 500, "grants after test mode");
   endtask
 
+  // ECO 1 buffer limit
+
+  // one cell per slot on each port of the set, to its own output, offered from cycle k
+  task automatic limit_stream(logic [15:0] ports, int slots, int k = -1);
+    for (int s = 0; s < slots; s++) begin
+      wait_slot_start();
+      for (int p = 0; p < PORTS; p++) begin
+        if (!ports[p] || port_queue[p].size() > 0) continue;
+        send(p, cell_word(p, random_below(CLASSES), random_handle()), cycle + (k < 0 ? random_below(SLOT_CYCLES) : k));
+      end
+    end
+  endtask
+
+  function automatic void clear_peaks();
+    for (int p = 0; p < PORTS; p++) begin
+      pin_peak[p] = pin_use[p];
+    end
+  endfunction
+
+  // a reset that has just begun, then a word on every port in the first cycle after it
+  task automatic words_after_reset(int entries, logic [63:0] words[PORTS], string what);
+    while (resets_entered == entries) @(stepped);
+    for (int p = 0; p < PORTS; p++) begin
+      port_queue[p].delete();
+      send(p, words[p], cycle);
+    end
+    wait_release();
+    check_first_cycle_transfers(what);
+    clear_peaks();
+  endtask
+
+  // limits of 1 to 256, equal to and below the use, and in force from cycle 3 of the next slot
+  task automatic limit_levels();
+    longint      at_slot;
+    int          use_then[PORTS];
+    int          values[5] = '{1, 2, 3, 3, 4};
+    int          k_of_word[5] = '{15, 0, 7, 3, 1};
+
+    // lowest limits on ports 0 to 4, then a cell per slot on ports 0 to 7
+    wait_slot_start();
+    at_slot = model.slot_of(cycle) + 1;
+    for (int p = 0; p < 5; p++) begin
+      send_at(p, limit_word(values[p]), at_slot, k_of_word[p]);
+    end
+    wait_slots(2);
+    limit_stream(16'h00ff, 8, 0);
+
+    // at cycle 13 of the next slot, after its grant: port 4 to its use, port 5 below it, ports 6 and 7
+    // far below it with a cell in cycle 1 or 2 of the slot after, counted against the old limit
+    at_slot = model.slot_of(cycle) + 1;
+    wait_cycle(model.cycle_of(at_slot, 13));
+    for (int p = 4; p < 8; p++) begin
+      use_then[p] = model.in_use[p];
+    end
+    require(use_then[4] == 3 && use_then[5] == 3 && use_then[6] == 3 && use_then[7] == 3,
+            $sformatf("use of ports 4 to 7 built up (%0d %0d %0d %0d)", use_then[4], use_then[5], use_then[6], use_then[7]));
+    send_at(4, limit_word(use_then[4]), at_slot, 13);
+    send_at(5, limit_word(use_then[5] - 2), at_slot, 13);
+    send_at(6, limit_word(1), at_slot, 14);
+    send_at(7, limit_word(1), at_slot, 15);
+    send(4, cell_word(4, 0, random_handle()), model.cycle_of(at_slot + 1, LIMIT_CYCLE));
+    send(5, cell_word(5, 0, random_handle()), model.cycle_of(at_slot + 1, LIMIT_CYCLE));
+    send_at(6, cell_word(6, 0, random_handle()), at_slot + 1, 1);
+    send_at(7, cell_word(7, 0, random_handle()), at_slot + 1, LIMIT_CYCLE - 1);
+    send(6, cell_word(6, 0, random_handle()), model.cycle_of(at_slot + 1, LIMIT_CYCLE));
+    send(7, cell_word(7, 0, random_handle()), model.cycle_of(at_slot + 1, LIMIT_CYCLE));
+    wait_idle_ports(16'h00f0);
+    require(model.k_of(transfer_cycle[4]) == 13 && model.slot_of(transfer_cycle[4]) == at_slot + 1,
+            "limit equal to the use: next cell accepted after the grant of the next slot");
+    require(model.slot_of(transfer_cycle[5]) == at_slot + 3,
+            "limit two below the use: next cell accepted after three grants");
+    require(transfer_cycle[6] == model.cycle_of(at_slot + 5, GRANT_CYCLE + 1) && transfer_cycle[7] == transfer_cycle[6],
+            "cells accepted in cycles 1 and 2 above the new limit: port ready again once every cell is granted");
+    limit_stream(16'h00ff, 10);
+    wait_idle_ports(16'h00ff);
+  endtask
+
+  // limit words in consecutive slots, the second raising the limit while the port is full
+  task automatic limit_sequences();
+    longint at_slot;
+    limit_stream(16'h0f00, 6, 0);
+    wait_idle_ports(16'h0f00);
+    wait_slot_start();
+    at_slot = model.slot_of(cycle);
+
+    // port 8: 2 then 6, full at 2 in cycles 0 to 2 of the slot after the second word
+    send_at(8, limit_word(2), at_slot, 4);
+    send_at(8, limit_word(6), at_slot + 1, 0);
+    send(8, cell_word(8, 0, random_handle()), model.cycle_of(at_slot + 2, 0));
+
+    // port 9: 1, 3 and 256 in three slots running, from cycle 15 into cycle 0
+    send_at(9, limit_word(1), at_slot, 15);
+    send_at(9, limit_word(3), at_slot + 1, 0);
+    send_at(9, limit_word(256), at_slot + 2, 9);
+
+    // port 10: a limit word in cycle 15 below the use, and a cell in cycle 0 after it
+    send_at(10, limit_word(1), at_slot, 15);
+    send_at(10, cell_word(10, 0, random_handle()), at_slot + 1, 0);
+
+    // port 11: the same limit twice
+    send_at(11, limit_word(2), at_slot, 6);
+    send_at(11, limit_word(2), at_slot + 1, 1);
+    wait_idle_ports(16'h0f00);
+    require(transfer_cycle[8] == model.cycle_of(at_slot + 2, LIMIT_CYCLE),
+            "port full in cycles 0 to 2, ready from cycle 3 under the raised limit");
+    limit_stream(16'h0f00, 12);
+    wait_idle_ports(16'h0f00);
+  endtask
+
+  // a cell in cycle 15 at the limit less one, then a request offered from cycle 0 of the next slot
+  task automatic limit_at_slot_end(int port, int value, int slots, output bit reached);
+    longint offered;
+    reached = 1'b0;
+    wait_idle_ports(16'd1 << port);
+    send(port, limit_word(value), cycle);
+    wait_idle_ports(16'd1 << port);
+    wait_slots(2);
+    for (int s = 0; s < slots && !reached; s++) begin
+      wait_slot_start();
+      wait_cycle(cycle + SLOT_CYCLES - 1);
+      if (model.accepted_in_slot[port] || port_queue[port].size() > 0) continue;
+      if (model.limit[port] != value || model.in_use[port] >= value) continue;
+      send(port, cell_word(port, 0, random_handle()), cycle, 1'b1);
+      if (model.in_use[port] == value - 1) begin
+        offered = cycle + 1;
+        send(port, cell_word(port, 0, random_handle()), offered);
+        wait_idle_ports(16'd1 << port);
+        require(transfer_cycle[port] > offered && model.k_of(transfer_cycle[port]) == GRANT_CYCLE + 1,
+                $sformatf("port %0d at limit %0d after a cell in cycle 15: request of cycle 0 waits for a grant", port, value));
+        reached = 1'b1;
+      end
+    end
+  endtask
+
+  // discarded limit words, each of which would have set a limit that the cells after it exceed
+  task automatic limit_discards();
+    int port;
+    for (int p = 8; p < 15; p++) begin
+      send(p, limit_word(256), cycle);
+    end
+    send(8, limit_word(0), cycle);
+    send(8, limit_word(257), cycle);
+    send(8, limit_word(258), cycle);
+    send(8, limit_word(512), cycle);
+    send(8, limit_word(16383), cycle);
+    send(9, limit_word(1) | 64'd4, cycle);
+    send(9, settings_word(80, 16) | 64'd8, cycle);
+    send(9, limit_word(1) | (64'd1 << 63), cycle);
+    send(9, limit_word(1) ^ 64'd1, cycle);
+    send(9, limit_word(1) ^ 64'd2, cycle);
+    for (int b = 4; b < 9; b++) begin
+      send(10, limit_word(1) | (64'd1 << b), cycle);
+    end
+    for (int b = 23; b < 64; b++) begin
+      port = 11 + (b - 23) % 4;
+      send(port, limit_word(1) | (64'd1 << b), cycle);
+    end
+
+    // port 15 keeps a limit of 2 through words that would raise it
+    send(15, limit_word(2), cycle);
+    send(15, limit_word(200) | (64'd1 << 5), cycle);
+    send(15, limit_word(200) | (64'd1 << 7), cycle);
+    send(15, limit_word(200) | 64'd4, cycle);
+    wait_idle_ports(16'hff00);
+    clear_peaks();
+    limit_stream(16'hff00, 10, 0);
+    wait_idle_ports(16'hff00);
+    for (int p = 8; p < 15; p++) begin
+      require(pin_peak[p] >= 3, $sformatf("port %0d above the limits of its discarded words (%0d)", p, pin_peak[p]));
+    end
+    require(pin_peak[15] == 2, "port 15 held at its limit of 2");
+  endtask
+
+  // ports 0 to 7 on output 0 until their buffers are full, most of them at the reset limit beside
+  // discarded words that would raise it. Port 3 writes the highest limit and is offered cells in cycle
+  // 15 only; ports 1 and 2 drop their limits far below their use.
+  task automatic limit_fill();
+    bit     lowered[PORTS];
+    bit     held[PORTS];
+    bit     reached;
+    longint offered;
+    for (int p = 0; p < PORTS; p++) begin
+      lowered[p] = 1'b0;
+      held[p] = 1'b0;
+    end
+    wait_slot_start();
+    send(3, limit_word(256), cycle);
+    send(3, limit_word(257), cycle);
+    send(0, limit_word(257), cycle);
+    send(4, limit_word(300) | (64'd1 << 4), cycle);
+    send(5, limit_word(511) | (64'd1 << 63), cycle);
+    send(6, limit_word(384) | 64'd4, cycle);
+    send(7, limit_word(257) | (64'd1 << 6), cycle);
+    wait_idle_ports(16'h00f9);
+    reached = 1'b0;
+    offered = -1;
+    for (int s = 0; s < 700; s++) begin
+      wait_slot_start();
+      for (int p = 0; p < 8; p++) begin
+        if (p == 3 || port_queue[p].size() > 0) continue;
+        if ((p == 1 && !lowered[p] && model.in_use[p] >= 40) || (p == 2 && !lowered[p] && model.in_use[p] >= 90)) begin
+          send(p, limit_word(p == 1 ? 30 : 1), cycle);
+          lowered[p] = 1'b1;
+        end else begin
+          send(p, cell_word(0, random_below(CLASSES), random_handle()), cycle + random_below(SLOT_CYCLES));
+        end
+      end
+      wait_cycle(cycle + SLOT_CYCLES - 1);
+      for (int p = 0; p < 8; p++) begin
+        if (model.in_use[p] == BUFFER_ENTRIES && port_queue[p].size() > 0) held[p] = 1'b1;
+      end
+      if (offered >= 0 && port_queue[3].size() == 0) begin
+        require(transfer_cycle[3] > offered && model.k_of(transfer_cycle[3]) == GRANT_CYCLE + 1,
+                "port 3 at limit 256 after a cell in cycle 15: request of cycle 0 waits for a grant");
+        reached = 1'b1;
+      end
+      if (reached && held[0] && held[4] && held[5] && held[6] && held[7]) break;
+      if (offered != -1 || model.accepted_in_slot[3] || port_queue[3].size() > 0 || model.in_use[3] >= BUFFER_ENTRIES) continue;
+      send(3, cell_word(0, random_below(CLASSES), random_handle()), cycle, 1'b1);
+      if (model.in_use[3] == BUFFER_ENTRIES - 1) begin
+        offered = cycle + 1;
+        send(3, cell_word(0, 0, random_handle()), offered);
+      end
+    end
+    require(reached, "limit 256 reached by a cell in cycle 15");
+    require(held[0] && held[4] && held[5] && held[6] && held[7], "ports 0 and 4 to 7 held at 256 cells");
+    require(lowered[1] && lowered[2], "limits far below the use");
+  endtask
+
+  // every port back at the highest limit, its buffer empty
+  task automatic limit_reopen();
+    wait_idle_ports('1);
+    wait_slots(6);
+    for (int p = 0; p < PORTS; p++) begin
+      send(p, limit_word(256), cycle);
+    end
+    wait_idle_ports('1);
+    wait_slots(2);
+  endtask
+
+  // limits on both ports of a partition in one slot, and beside other words
+  task automatic limit_pairs();
+    longint at_slot;
+    int     k;
+    at_slot = model.slot_of(cycle) + 1;
+    k = random_below(SLOT_CYCLES);
+    send_at(0, limit_word(1), at_slot, k);
+    send_at(1, limit_word(3), at_slot, k);
+    send_at(2, limit_word(2), at_slot, k);
+    send_at(3, cell_word(3, 1, random_handle()), at_slot, k);
+    send_at(4, limit_word(1), at_slot, 5);
+    send_at(5, offset_word(0, 9), at_slot, 5);
+    send_at(6, limit_word(2), at_slot, 15);
+    send_at(7, limit_word(0), at_slot, 15);
+    send_at(8, limit_word(3), at_slot, 2);
+    send_at(9, limit_word(1), at_slot, 12);
+    send_at(10, cell_word(10, 2, random_handle()), at_slot, 0);
+    send_at(11, limit_word(1), at_slot, 0);
+    send_at(12, limit_word(1) | 64'd4, at_slot, 9);
+    send_at(13, limit_word(2), at_slot, 9);
+    send_at(14, limit_word(256), at_slot, 14);
+    send_at(15, limit_word(1), at_slot, 14);
+    wait_slots(2);
+    clear_peaks();
+    limit_stream('1, 10);
+    wait_idle_ports('1);
+    require(pin_peak[0] == 1 && pin_peak[1] == 3 && pin_peak[2] == 2 && pin_peak[4] == 1 && pin_peak[6] == 2,
+            "each port of a partition held at its own limit");
+    require(pin_peak[3] >= 4 && pin_peak[5] >= 4 && pin_peak[7] >= 4 && pin_peak[10] >= 4 && pin_peak[12] >= 4 && pin_peak[14] >= 4,
+            "the other port of each partition unlimited");
+  endtask
+
+  // limit words on req_data with req_valid low, through idle slots and then between cells
+  task automatic limit_without_valid();
+    wait_idle_ports('1);
+    for (int p = 0; p < PORTS; p++) begin
+      idle_data[p] = limit_word(1 + p % 2);
+      idle_data_on[p] = 1'b1;
+    end
+    wait_slots(3);
+    clear_peaks();
+    limit_stream('1, 8);
+    wait_idle_ports('1);
+    for (int p = 0; p < PORTS; p++) begin
+      idle_data_on[p] = 1'b0;
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      require(pin_peak[p] >= 4, $sformatf("port %0d unlimited by limit words without req_valid (%0d)", p, pin_peak[p]));
+    end
+  endtask
+
+  task automatic test_limit();
+    bit          ends_reached;
+    int          entries;
+    longint      drop;
+    int          old_limit[PORTS];
+    logic [63:0] words[PORTS];
+    // wait for empty buffers
+    traffic(0);
+    wait_idle_ports('1);
+    for (int p = 0; p < PORTS; p++) begin
+      while (model.in_use[p] > 0) wait_slot_start();
+    end
+
+    // lowest limits, limits at and below the use, words in consecutive slots, cells in cycle 15
+    limit_levels();
+    limit_sequences();
+    limit_at_slot_end(12, 1, 12, ends_reached);
+    require(ends_reached, "limit 1 reached by a cell in cycle 15");
+    limit_at_slot_end(13, 4, 24, ends_reached);
+    require(ends_reached, "limit 4 reached by a cell in cycle 15");
+
+    // a loss of lock with limits below 4 in force. Ports 8, 10, 12 and 14 write a limit in the first
+    // cycle after it, the others must come out at 256.
+    send(9, limit_word(2), cycle);
+    send(13, limit_word(3), cycle);
+    send(15, limit_word(1), cycle);
+    wait_idle_ports('1);
+    wait_slots(2);
+    for (int p = 0; p < PORTS; p++) begin
+      old_limit[p] = model.limit[p];
+      words[p] = cell_word(p, random_below(CLASSES), random_handle());
+    end
+    words[8] = limit_word(1);
+    words[10] = limit_word(2);
+    words[12] = limit_word(256);
+    words[14] = limit_word(3);
+    entries = resets_entered;
+    drop_lock(0.35);
+    words_after_reset(entries, words, "lock drop with limit words");
+    limit_stream('1, 10);
+    wait_idle_ports('1);
+    require(pin_peak[8] == 1 && pin_peak[10] == 2 && pin_peak[14] == 3 && pin_peak[12] >= 4,
+            "limits written in the first cycle after a loss of lock");
+    for (int p = 0; p < PORTS; p++) begin
+      if (p < 8 || p % 2 == 1) begin
+        require(old_limit[p] < BUFFER_ENTRIES && pin_peak[p] > old_limit[p],
+                $sformatf("port %0d above its old limit of %0d after a loss of lock (%0d)", p, old_limit[p], pin_peak[p]));
+      end
+    end
+
+    // the highest limit filled, beside discarded words on the other ports
+    fork
+      limit_fill();
+      limit_discards();
+    join
+
+    // rst_n clears the full buffers, with limit words in its last two cycles before req_flush
+    // rises and in the first cycle after it
+    clear_offers(16'h00ff);
+    wait_idle_ports(16'hff00);
+    wait_slot_start();
+    wait_cycles(6);
+    drop = cycle;
+    entries = resets_entered;
+    fork
+      pulse_rst_n(0.3 * stable_period, 30.0);
+    join_none
+    send(9, limit_word(1), drop + 2, 1'b1);
+    send(11, limit_word(2), drop + 3, 1'b1);
+    for (int p = 0; p < PORTS; p++) begin
+      words[p] = p < 8 ? limit_word(1 + p % 4) : cell_word(p, random_below(CLASSES), random_handle());
+    end
+    words[4] = limit_word(256);
+    words_after_reset(entries, words, "rst_n with limit words");
+    if (reset_entry_cycle != drop + 4) fail($sformatf("req_flush rose %0d cycles after rst_n fell", reset_entry_cycle - drop));
+    limit_stream('1, 10);
+    wait_idle_ports('1);
+    require(pin_peak[0] == 1 && pin_peak[1] == 2 && pin_peak[2] == 3 && pin_peak[3] == 4 && pin_peak[4] >= 4 &&
+            pin_peak[5] == 2 && pin_peak[6] == 3 && pin_peak[7] == 4, "limits written in the first cycle after rst_n");
+    for (int p = 8; p < PORTS; p++) begin
+      require(pin_peak[p] >= 4, $sformatf("port %0d at limit 256 after rst_n (%0d)", p, pin_peak[p]));
+    end
+
+    // limit words without req_valid, and both ports of a partition in one slot
+    limit_reopen();
+    limit_without_valid();
+    limit_reopen();
+    limit_pairs();
+
+    // a limit word beside a settings word, whose reset sets the limit back to 256
+    wait_slot_start();
+    clear_offers('1);
+    send(2, limit_word(1), cycle + 4, 1'b1);
+    send(3, settings_word(80, 16), cycle + 4, 1'b1);
+    wait_release();
+    clear_peaks();
+    limit_stream(16'h000c, 10);
+    wait_idle_ports('1);
+    require(pin_peak[2] >= 4, "limit 256 after a settings change");
+    wait_slots(4);
+    require(model.count_limited_cycles > 0, "cycles held at a limit below 256");
+    $display("INFO limit: %0d limit words, %0d cycles held at a limit below 256", model.count_limits, model.count_limited_cycles);
+  endtask
+
   // watchdog
   real watchdog_ns = 400000.0;
 
@@ -1472,6 +1925,7 @@
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    limit_sequence = $test$plusargs("limit");
     verbose = $test$plusargs("verbose");
     void'($value$plusargs("seed=%d", seed));
     // a partition run gives the core clock period, which the PLL model makes from the 6.4 ns reference
@@ -1486,6 +1940,11 @@
       for (int o = 0; o < OUTPUTS; o++) begin
         outstanding[p][o] = 0;
       end
+      pin_use[p] = 0;
+      pin_limit[p] = BUFFER_ENTRIES;
+      pin_peak[p] = 0;
+      transfer_cycle[p] = -1;
+      idle_data_on[p] = 1'b0;
     end
     for (int h = 0; h < HOGS; h++) begin
       hog_on[h] = 1'b0;
@@ -1501,6 +1960,7 @@
       "lockdrop": watchdog_ns = 150000.0;
       default: watchdog_ns = 60000.0;
     endcase
+    if (limit_sequence) watchdog_ns += 60000.0;
     fork
       begin
         #(watchdog_ns);
@@ -1546,6 +2006,9 @@
       "offsets": test_offsets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+
+    // buffer limit sequence of ECO 1 after the test
+    if (limit_sequence) test_limit();
     finish_run();
   end
 
