diff --git a/rtl/spine/spine_pll_reference.sv b/rtl/spine/spine_pll_reference.sv
index 465a828..ac53ffa 100644
--- a/rtl/spine/spine_pll_reference.sv
+++ b/rtl/spine/spine_pll_reference.sv
@@ -13,6 +13,7 @@ module spine_pll_reference (
 
   logic        request_reference;
   logic        lock_reference;
+  logic        control_reset_n;
   logic        taken;
   logic        started;
   logic        settling;
@@ -29,6 +30,15 @@ module spine_pll_reference (
     .q     (request_reference)
   );
 
+  // the reset reaches the control pins only on a reference edge, so that rst_n, which asserts at any time,
+  // can't change them inside the PLL's setup and hold window
+  cell_sync u_control_reset_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (rst_n),
+    .q     (control_reset_n)
+  );
+
   cell_sync u_lock_sync (
     .clk   (clk),
     .rst_n (rst_n),
@@ -38,14 +48,13 @@ module spine_pll_reference (
 
   // the core side has no clock before the first lock, so its toggle is adopted
   // rather than loaded until then. This keeps a start without a reset edge safe.
-  // the transfer word has been frozen for two cycles when the toggle arrives
+  // the transfer word has been frozen for seven core cycles when the toggle arrives
   assign load = started && request_reference != taken;
   assign timeout = settling && wait_count == 12'd4095;
   assign ignore_lock = settling && wait_count < 12'd32;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      control <= DEFAULT_CONTROL;
       taken <= 1'b0;
       started <= 1'b0;
       acknowledge <= 1'b0;
@@ -54,7 +63,6 @@ module spine_pll_reference (
       lock_count <= 6'd0;
       stable <= 1'b0;
     end else if (load || timeout) begin
-      control <= load ? transfer_word : DEFAULT_CONTROL;
       taken <= request_reference;
       settling <= 1'b1;
       wait_count <= 12'd0;
@@ -89,6 +97,14 @@ module spine_pll_reference (
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!control_reset_n) begin
+      control <= DEFAULT_CONTROL;
+    end else if (load || timeout) begin
+      control <= load ? transfer_word : DEFAULT_CONTROL;
+    end
+  end
+
   accepted_control: assert property (@(posedge clk) disable iff (!rst_n)
     control[11:7] != 5'd0 && control[6:0] >= {1'b0, control[11:7], 1'b0}
       && 16 * control[6:0] <= 85 * control[11:7]);
diff --git a/rtl/spine/spine_settings_transfer.sv b/rtl/spine/spine_settings_transfer.sv
index 6cc3097..cbeb284 100644
--- a/rtl/spine/spine_settings_transfer.sv
+++ b/rtl/spine/spine_settings_transfer.sv
@@ -12,6 +12,8 @@ module spine_settings_transfer (
   logic        acknowledge_core;
   logic        load;
   logic [11:0] next_word;
+  logic        waiting;
+  logic [2:0]  wait_count;
 
   cell_sync u_acknowledge_sync (
     .clk   (clk),
@@ -20,21 +22,38 @@ module spine_settings_transfer (
     .q     (acknowledge_core)
   );
 
-  assign busy = request != acknowledge_core;
+  assign busy = waiting || request != acknowledge_core;
   assign load = select_valid && !busy;
   assign next_word = load ? select_word : transfer_word;
 
   // frozen from load to acknowledge
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      request <= 1'b0;
       transfer_word <= {5'd16, 7'd85};
     end else begin
-      request <= request ^ load;
       transfer_word <= next_word;
     end
   end
 
+  // The toggle is raised five edges after the freeze, at the edge at which the scheduling reset reaches the
+  // last scheduling flop. Below 390.6 MHz five core cycles outlast the two reference cycles of the toggle's
+  // synchroniser, so an earlier toggle could change the control pins under a running grant.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      waiting <= 1'b0;
+      wait_count <= 3'd0;
+      request <= 1'b0;
+    end else if (load) begin
+      waiting <= 1'b1;
+      wait_count <= 3'd0;
+    end else if (waiting && wait_count == 3'd4) begin
+      waiting <= 1'b0;
+      request <= !request;
+    end else if (waiting) begin
+      wait_count <= wait_count + 3'd1;
+    end
+  end
+
   frozen_word: assert property (@(posedge clk) disable iff (!rst_n) !busy || next_word == transfer_word);
 
 endmodule
