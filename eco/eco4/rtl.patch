diff -ruN a/rtl/filter_lane.sv b/rtl/filter_lane.sv
--- a/rtl/filter_lane.sv
+++ b/rtl/filter_lane.sv
@@ -1,8 +1,10 @@
 // Filter and update lane: holds coefficients j = 8 x LANE_INDEX + k (k = 0 to 7) of all 32
 // profiles in its own macro and its slice of the tap window. Each sample reads coefficient k on
-// port 1 in cycle 16 + k; the read feeds the complex MAC of that sample and, two samples later,
-// the normalized-LMS update of the sample whose step-error has arrived, which is written back on
-// port 0 five cycles after the read. Port 0 also serves the coefficient clear and firmware access.
+// port 1 in cycle 16 + k; the read feeds the complex MAC of that sample and the normalized-LMS
+// update of the sample two before, whose step-error has arrived, which is written back on port 0
+// five cycles after the read. A sample's reads run when it or the sample two before took
+// ENABLE = 1, so that the update of a sample that took ENABLE = 1 gets its read whatever ENABLE
+// the two samples after it took. Port 0 also serves the coefficient clear and firmware access.
 
 module filter_lane #(
     parameter int LANES = 3,
@@ -126,8 +128,8 @@
     logic       window_clock;
     logic       datapath_clock;
 
-    // The datapath clock runs on for 63 cycles after ENABLE falls, so a sample that started
-    // with ENABLE set finishes its MAC and update.
+    // The datapath clock runs on for 63 cycles after ENABLE falls, so a sample that took
+    // ENABLE = 1 finishes its MAC, and its update, whose last write comes in its cycle 44.
     always_ff @(posedge clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
             enable_hold_reg <= '0;
@@ -156,6 +158,20 @@
         .gated_clk(datapath_clock)
     );
 
+    // ENABLE of the two samples before, moved with the window: bit 1 is that of the sample two
+    // before the one whose window moves, the sample whose update its reads carry. It runs on the
+    // ungated clock beside the read schedule, since the window clock's copies serve the tap
+    // window far from it.
+    logic [1:0] enable_history_reg;
+
+    always_ff @(posedge clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            enable_history_reg <= '0;
+        end else if (window_shift_reg) begin
+            enable_history_reg <= {enable_history_reg[0], lane_enable};
+        end
+    end
+
     // Tap window slice. Each order's line holds this lane's taps and the older entries that the
     // update needs: it reads two entries further on, and coefficient 7 may read one more when the
     // next sample's window move comes between its read and its operand.
@@ -242,7 +258,7 @@
 
     always_comb begin
         if (window_shift_reg) begin
-            read_next_active = lane_enable;
+            read_next_active = lane_enable || enable_history_reg[1];
             read_next_address = {lane_profile, 3'd0};
         end else if (read_active_reg) begin
             read_next_active = (read_address_reg[2:0] != 3'd7);
@@ -590,8 +606,13 @@
             || ($past(window_shift_reg, k + 1) && (read_address_reg[7:3] == $past(lane_profile, k + 1))));
     end
 
+    // Read start: a sample's reads start when it or the sample two before took ENABLE = 1, and
+    // only then
     read_start: assert property (@(posedge clk) disable iff (!core_rst_n)
-        !$past(window_shift_reg && lane_enable && !clear_busy_reg) || !read_select_n_reg);
+        !$past(window_shift_reg && (lane_enable || enable_history_reg[1]) && !clear_busy_reg) || !read_select_n_reg);
+
+    read_idle: assert property (@(posedge clk) disable iff (!core_rst_n)
+        !$past(window_shift_reg && !lane_enable && !enable_history_reg[1]) || read_select_n_reg);
 
     // Loop order: an update writes the word read four cycles before, and no read of that word
     // comes between that read and the write, so the next read returns the new value
