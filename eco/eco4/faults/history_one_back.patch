deliberate test bug: the reads follow the ENABLE of the sample one before instead of two before, so the update of the last sample that took ENABLE = 1 is lost when ENABLE falls. The read assertions make the same mistake, so that the testbench must find the fault.
diff -ruN a/build/eco4/src/rtl/filter_lane.sv b/build/eco4/src/rtl/filter_lane.sv
--- a/build/eco4/src/rtl/filter_lane.sv
+++ b/build/eco4/src/rtl/filter_lane.sv
@@ -256,7 +256,7 @@
 
     always_comb begin
         if (window_shift_reg) begin
-            read_next_active = lane_enable || enable_history_reg[1];
+            read_next_active = lane_enable || enable_history_reg[0];
             read_next_address = {lane_profile, 3'd0};
         end else if (read_active_reg) begin
             read_next_active = (read_address_reg[2:0] != 3'd7);
@@ -607,10 +607,10 @@
     // Read start: a sample's reads start when it or the sample two before took ENABLE = 1, and
     // only then
     read_start: assert property (@(posedge clk) disable iff (!core_rst_n)
-        !$past(window_shift_reg && (lane_enable || enable_history_reg[1]) && !clear_busy_reg) || !read_select_n_reg);
+        !$past(window_shift_reg && (lane_enable || enable_history_reg[0]) && !clear_busy_reg) || !read_select_n_reg);
 
     read_idle: assert property (@(posedge clk) disable iff (!core_rst_n)
-        !$past(window_shift_reg && !lane_enable && !enable_history_reg[1]) || read_select_n_reg);
+        !$past(window_shift_reg && !lane_enable && !enable_history_reg[0]) || read_select_n_reg);
 
     // Loop order: an update writes the word read four cycles before, and no read of that word
     // comes between that read and the write, so the next read returns the new value
