deliberate test bug: the ENABLE history moves on every core cycle rather than with the tap window, so at a window move it holds the ENABLE of the same sample
diff -ruN a/build/eco4/src/rtl/filter_lane.sv b/build/eco4/src/rtl/filter_lane.sv
--- a/build/eco4/src/rtl/filter_lane.sv
+++ b/build/eco4/src/rtl/filter_lane.sv
@@ -167,7 +167,7 @@
     always_ff @(posedge clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
             enable_history_reg <= '0;
-        end else if (window_shift_reg) begin
+        end else begin
             enable_history_reg <= {enable_history_reg[0], lane_enable};
         end
     end
