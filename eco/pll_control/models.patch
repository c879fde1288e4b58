--- a/models/quadrant_pll_model.sv
+++ b/models/quadrant_pll_model.sv
@@ -12,6 +12,13 @@
   int unsigned change_count;
   int unsigned drops_seen;
   bit          held;
+  realtime     rise_time;
+  realtime     change_time;
+  logic [11:0] ctrl_before;
+  bit          change_checked;
+
+  localparam real CTRL_SETUP_NS = 0.100;
+  localparam real CTRL_HOLD_NS = 0.040;
 
   initial begin
     running = 1'b0;
@@ -19,6 +26,10 @@
     change_count = 0;
     drops_seen = 0;
     held = 1'b0;
+    rise_time = -1.0ns;
+    change_time = -1.0ns;
+    ctrl_before = 'x;
+    change_checked = 1'b0;
     clk_out = 1'b0;
     lock = 1'b0;
   end
@@ -46,6 +57,29 @@
 
   always_comb ctrl_seen = ctrl;
 
+  // ctrl is sampled on the rising edge of ref_clk with 100 ps setup and 40 ps hold. A change in the time
+  // step of an edge that this model has already seen is the launch of a register clocked by that edge. The
+  // settling from unknown before the first lock is not checked.
+  always @(ctrl) begin
+    change_checked = running || !$isunknown(ctrl_before);
+    if (change_checked && $realtime > rise_time && $realtime - rise_time < CTRL_HOLD_NS * 1ns) begin
+      ctrl_window_errors++;
+      $error("ctrl changed from %h to %h %0.3f ns after a ref_clk rising edge, inside the %0.3f ns hold window",
+             ctrl_before, ctrl, ($realtime - rise_time) / 1ns, CTRL_HOLD_NS);
+    end
+    change_time = $realtime;
+    ctrl_before = ctrl;
+  end
+
+  always @(posedge ref_clk) begin
+    if (change_checked && $realtime - change_time < CTRL_SETUP_NS * 1ns) begin
+      ctrl_window_errors++;
+      $error("ctrl changed to %h %0.3f ns before a ref_clk rising edge, inside the %0.3f ns setup window",
+             ctrl, ($realtime - change_time) / 1ns, CTRL_SETUP_NS);
+    end
+    rise_time = $realtime;
+  end
+
   // output follows the setting at once, before lock falls
   always @(ctrl) begin
     change_count = change_count + 1;
--- a/models/quadrant_pll_pkg.sv
+++ b/models/quadrant_pll_pkg.sv
@@ -15,4 +15,7 @@
   // the control pins as the PLL sees them, for the testbench
   logic [11:0] ctrl_seen;
 
+  // control changes inside the setup and hold window of a ref_clk rising edge
+  int unsigned ctrl_window_errors = 0;
+
 endpackage
