deliberate test bug: the ENABLE history never moves and keeps its reset value, so the reads follow the sample's own ENABLE alone
diff -ruN a/build/eco4/src/rtl/filter_lane.sv b/build/eco4/src/rtl/filter_lane.sv
--- a/build/eco4/src/rtl/filter_lane.sv
+++ b/build/eco4/src/rtl/filter_lane.sv
@@ -168,7 +168,7 @@
         if (!core_rst_n) begin
             enable_history_reg <= '0;
         end else if (window_shift_reg) begin
-            enable_history_reg <= {enable_history_reg[0], lane_enable};
+            enable_history_reg <= enable_history_reg;
         end
     end
 
