deliberate test bug: the warm flag is formed from the count before the restart, so the sample counted as the rise still forms its update
diff -ruN a/build/eco1/src/rtl/error_step.sv b/build/eco1/src/rtl/error_step.sv
--- a/build/eco1/src/rtl/error_step.sv
+++ b/build/eco1/src/rtl/error_step.sv
@@ -220,7 +220,8 @@
             end
             rise_count_reg <= rise_count_next;
             average_count_reg <= average_count_next;
-            warm_reg <= (rise_count_next == 6'd33) && (average_count_next == 9'd256);
+            warm_reg <= ((rise_count_next == 6'd33) || (align_restart_reg && basis_txon && (rise_count_reg == 6'd33)))
+                        && (average_count_next == 9'd256);
         end
     end
 
