--- a/rtl/partition/sched_request_intake.sv
+++ b/rtl/partition/sched_request_intake.sv
@@ -35,10 +35,23 @@
   logic        word_is_config;
   logic        word_is_offset;
   logic        word_is_settings;
+  logic        word_is_limit;
   logic        cell_load;
   logic        cell_clk;
   logic [8:0]  in_use;
   logic [8:0]  in_use_next;
+  logic        cell_counted;
+  logic        limit_word;
+  logic        limit_step;
+  logic        use_step;
+  logic signed [9:0] headroom;
+  logic signed [9:0] headroom_next;
+  logic signed [9:0] headroom_up;
+  logic signed [9:0] headroom_down;
+  logic        carry;
+  logic        borrow;
+  logic        at_limit;
+  logic        one_below_limit;
   logic        full_next;
 
   // transfer decode at the pins
@@ -74,16 +87,60 @@
                         && (word[22:21] == 2'd0);
   assign word_is_offset = word_is_config && !word[2];
   assign word_is_settings = word_is_config && word[2] && (word[8:6] == 3'd0);
+  assign word_is_limit = (word[1:0] == 2'd3)
+                       && (word[3:2] == 2'd2)
+                       && (word[8:4] == 5'd0)
+                       && (word[63:23] == 41'd0)
+                       && (word[22:9] != 14'd0)
+                       && (word[22:9] <= 14'd256);
 
   assign settings_valid = accepted_last & word_is_settings;
   assign settings_value = word[20:9];
 
   // ready and buffer use
   assign taken_next = phase[15] ? 1'b0 : (taken | accept);
+  assign cell_counted = accepted_last & word_is_cell;
   assign in_use_next = in_use
-                     + {8'd0, accepted_last & word_is_cell}
+                     + {8'd0, cell_counted}
                      - {8'd0, grant_valid};
-  assign full_next = in_use_next[8] | (accept_cell & (in_use_next == 9'd255));
+
+  // the limit is kept as the headroom limit - in_use, so that ready compares a register with constants and
+  // no adder lies between the registers or the request pins and the ready register
+  always_comb begin
+    carry = 1'b1;
+    borrow = 1'b1;
+    for (int i = 0; i < 10; i++) begin
+      headroom_up[i] = headroom[i] ^ carry;
+      headroom_down[i] = headroom[i] ^ borrow;
+      carry = carry & headroom[i];
+      borrow = borrow & !headroom[i];
+    end
+  end
+
+  // a cell counted in the cycle of a limit write is taken off in the next cycle
+  assign use_step = cell_counted | limit_step;
+
+  always_comb begin
+    case ({use_step, grant_valid})
+      2'b10: begin
+        headroom_next = headroom_down;
+        at_limit = headroom <= 10'sd1;
+        one_below_limit = headroom == 10'sd2;
+      end
+      2'b01: begin
+        headroom_next = headroom_up;
+        at_limit = headroom <= -10'sd1;
+        one_below_limit = headroom == 10'sd0;
+      end
+      default: begin
+        headroom_next = headroom;
+        at_limit = headroom <= 10'sd0;
+        one_below_limit = headroom == 10'sd1;
+      end
+    endcase
+  end
+
+  assign full_next = at_limit | (accept_cell & one_below_limit);
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -104,6 +161,24 @@
     end
   end
 
+  // limit write: the word of the previous slot is decoded in cycle 0, when its value also goes to
+  // offset_value, and written in cycle 1 against the use before that cycle's count
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      limit_word <= 1'b0;
+      limit_step <= 1'b0;
+      headroom <= 10'sd256;
+    end else begin
+      if (phase[0])
+        limit_word <= slot_word & word_is_limit;
+      limit_step <= phase[1] & limit_word & cell_counted;
+      if (phase[1] & limit_word)
+        headroom <= $signed({1'b0, offset_value[8:0]}) - $signed({1'b0, in_use});
+      else
+        headroom <= headroom_next;
+    end
+  end
+
   // word of the previous slot, handed over in cycle 0
   assign cell_load = phase[0] & slot_word & word_is_cell;
 
