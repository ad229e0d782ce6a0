deliberate test bug: the held ALIGN write is dropped 8 cycles after it, so a count later than that misses the restart
diff -ruN a/build/eco1/src/rtl/error_step.sv b/build/eco1/src/rtl/error_step.sv
--- a/build/eco1/src/rtl/error_step.sv
+++ b/build/eco1/src/rtl/error_step.sv
@@ -178,12 +178,15 @@
     // next count in cycle 13, so that the tap window has refilled with the new alignment before
     // updates resume.
     logic align_restart_reg;
+    logic [3:0] align_age_reg;
 
     always_ff @(posedge clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
             align_restart_reg <= 1'b0;
+            align_age_reg <= '0;
         end else begin
-            align_restart_reg <= align_write || (align_restart_reg && !basis_valid);
+            align_age_reg <= align_write ? 4'd0 : (align_age_reg == 4'd15 ? align_age_reg : align_age_reg + 4'd1);
+            align_restart_reg <= align_write || (align_restart_reg && !basis_valid && (align_age_reg < 4'd7));
         end
     end
 
