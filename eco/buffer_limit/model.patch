--- a/model/pigfish_model_pkg.sv
+++ b/model/pigfish_model_pkg.sv
@@ -6,6 +6,7 @@
   localparam int SLOT_CYCLES = 16;
   localparam int BUFFER_ENTRIES = 256;
   localparam int GRANT_CYCLE = 12;
+  localparam int LIMIT_CYCLE = 3;
   localparam int SETTINGS_RESET_DELAY = 9;
   localparam int SETTINGS_KEPT_BEFORE = 5;
   localparam int SETTINGS_DROPPED_WITHIN = 2;
@@ -25,6 +26,7 @@
     WORD_CELL,
     WORD_OFFSET,
     WORD_SETTINGS,
+    WORD_LIMIT,
     WORD_DISCARD
   } word_kind_t;
 
@@ -49,6 +51,12 @@
     int     destination;
   } length_add_t;
 
+  typedef struct {
+    longint effective_slot;
+    int     port;
+    int     value;
+  } limit_write_t;
+
   // request words
 
   function automatic logic [63:0] cell_word(int destination, int class_index, logic [40:0] handle);
@@ -79,6 +87,15 @@
     return word;
   endfunction
 
+  function automatic logic [63:0] limit_word(int value);
+    logic [63:0] word;
+    word = '0;
+    word[1:0] = 2'd3;
+    word[3] = 1'b1;
+    word[22:9] = 14'(value);
+    return word;
+  endfunction
+
   function automatic logic [11:0] settings_value(int n, int m);
     return {5'(m), 7'(n)};
   endfunction
@@ -107,6 +124,11 @@
       return WORD_CELL;
     end
     if (word[1:0] != 2'd3) return WORD_DISCARD;
+    if (word[3:2] == 2'd2) begin
+      if (word[5:4] != 2'd0 || word[8:6] != 3'd0 || word[63:23] != '0) return WORD_DISCARD;
+      if (word[22:9] == 14'd0 || int'(word[22:9]) > BUFFER_ENTRIES) return WORD_DISCARD;
+      return WORD_LIMIT;
+    end
     if (word[5:3] != 3'd0 || word[63:23] != '0) return WORD_DISCARD;
     if (word[2] == 1'b0) begin
       if (int'(word[22:9]) >= OFFSET_LIMIT) return WORD_DISCARD;
@@ -163,6 +185,8 @@
 
     // ports
     int            in_use[PORTS];
+    int            limit[PORTS];
+    limit_write_t  limit_writes[$];
     bit            accepted_in_slot[PORTS];
     bit            cell_in_slot[PORTS];
     cell_t         slot_cell[PORTS];
@@ -208,6 +232,8 @@
     longint        count_settings;
     longint        count_settings_lost;
     longint        count_settings_open;
+    longint        count_limits;
+    longint        count_limited_cycles;
     longint        count_full_cycles;
     longint        count_matches;
     longint        count_latency_pair;
@@ -246,6 +272,8 @@
       count_settings = 0;
       count_settings_lost = 0;
       count_settings_open = 0;
+      count_limits = 0;
+      count_limited_cycles = 0;
       count_full_cycles = 0;
       count_matches = 0;
       count_latency_pair = 0;
@@ -453,6 +481,7 @@
     function void clear_state();
       for (int p = 0; p < PORTS; p++) begin
         in_use[p] = 0;
+        limit[p] = BUFFER_ENTRIES;
         allocated[p] = 0;
         accepted_in_slot[p] = 1'b0;
         cell_in_slot[p] = 1'b0;
@@ -484,6 +513,7 @@
         visit_input[o] = -1;
       end
       offset_writes.delete();
+      limit_writes.delete();
       length_adds.delete();
     endfunction
 
@@ -794,9 +824,19 @@
       slot = (cycle - epoch_start) / SLOT_CYCLES;
       cycle_in_slot = int'((cycle - epoch_start) % SLOT_CYCLES);
       if (cycle_in_slot == 0) begin_slot(slot);
+
+      // buffer limits accepted in the previous slot
+      if (cycle_in_slot == LIMIT_CYCLE) begin
+        while (limit_writes.size() > 0 && limit_writes[0].effective_slot <= slot) begin
+          limit[limit_writes[0].port] = limit_writes[0].value;
+          void'(limit_writes.pop_front());
+        end
+      end
+
       for (int p = 0; p < PORTS; p++) begin
-        expected_ready[p] = !accepted_in_slot[p] && in_use[p] < BUFFER_ENTRIES;
+        expected_ready[p] = !accepted_in_slot[p] && in_use[p] < limit[p];
         if (!accepted_in_slot[p] && in_use[p] >= BUFFER_ENTRIES) count_full_cycles++;
+        if (!accepted_in_slot[p] && in_use[p] >= limit[p] && limit[p] < BUFFER_ENTRIES) count_limited_cycles++;
         if (cycle_in_slot == GRANT_CYCLE && grant_pending[p]) begin
           expected_grant_valid[p] = 1'b1;
           expected_grant_data[48 * p +: 48] = grant_data[p];
@@ -828,6 +868,10 @@
             offset_writes.push_back('{effective_slot: slot + 2, port: p, class_index: class_index, value: int'(word[22:9])});
             count_offsets++;
           end
+          WORD_LIMIT: begin
+            limit_writes.push_back('{effective_slot: slot + 1, port: p, value: int'(word[22:9])});
+            count_limits++;
+          end
           WORD_SETTINGS: begin
             count_settings++;
             if (!transfer_busy && !hard_reset) begin
