deliberate test bug: the held ALIGN write is never cleared, so every later count restarts the warm-up
diff -ruN a/build/eco1/src/rtl/error_step.sv b/build/eco1/src/rtl/error_step.sv
--- a/build/eco1/src/rtl/error_step.sv
+++ b/build/eco1/src/rtl/error_step.sv
@@ -183,7 +183,7 @@
         if (!core_rst_n) begin
             align_restart_reg <= 1'b0;
         end else begin
-            align_restart_reg <= align_write || (align_restart_reg && !basis_valid);
+            align_restart_reg <= align_write || align_restart_reg;
         end
     end
 
