deliberate test bug: the ALIGN write is not held, so it restarts the warm-up only when a count comes in the next cycle
diff -ruN a/build/eco1/src/rtl/error_step.sv b/build/eco1/src/rtl/error_step.sv
--- a/build/eco1/src/rtl/error_step.sv
+++ b/build/eco1/src/rtl/error_step.sv
@@ -183,7 +183,7 @@
         if (!core_rst_n) begin
             align_restart_reg <= 1'b0;
         end else begin
-            align_restart_reg <= align_write || (align_restart_reg && !basis_valid);
+            align_restart_reg <= align_write;
         end
     end
 
