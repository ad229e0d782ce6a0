deliberate test bug: the reads need ENABLE from both the sample and the sample two before, so they stop as soon as ENABLE falls and start two samples late when it returns. The read assertions make the same mistake, so that the testbench must find the fault.
diff -ruN a/build/eco4/src/rtl/filter_lane.sv b/build/eco4/src/rtl/filter_lane.sv
--- a/build/eco4/src/rtl/filter_lane.sv
+++ b/build/eco4/src/rtl/filter_lane.sv
@@ -256,7 +256,7 @@
 
     always_comb begin
         if (window_shift_reg) begin
-            read_next_active = lane_enable || enable_history_reg[1];
+            read_next_active = lane_enable && enable_history_reg[1];
             read_next_address = {lane_profile, 3'd0};
         end else if (read_active_reg) begin
             read_next_active = (read_address_reg[2:0] != 3'd7);
@@ -607,10 +607,10 @@
     // Read start: a sample's reads start when it or the sample two before took ENABLE = 1, and
     // only then
     read_start: assert property (@(posedge clk) disable iff (!core_rst_n)
-        !$past(window_shift_reg && (lane_enable || enable_history_reg[1]) && !clear_busy_reg) || !read_select_n_reg);
+        !$past(window_shift_reg && (lane_enable && enable_history_reg[1]) && !clear_busy_reg) || !read_select_n_reg);
 
     read_idle: assert property (@(posedge clk) disable iff (!core_rst_n)
-        !$past(window_shift_reg && !lane_enable && !enable_history_reg[1]) || read_select_n_reg);
+        !$past(window_shift_reg && !(lane_enable && enable_history_reg[1])) || read_select_n_reg);
 
     // Loop order: an update writes the word read four cycles before, and no read of that word
     // comes between that read and the write, so the next read returns the new value
