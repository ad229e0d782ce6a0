deliberate test bug: a count in the cycle of the ALIGN write takes its restart, where only a count in a later cycle may
diff -ruN a/build/eco1/src/rtl/error_step.sv b/build/eco1/src/rtl/error_step.sv
--- a/build/eco1/src/rtl/error_step.sv
+++ b/build/eco1/src/rtl/error_step.sv
@@ -183,7 +183,7 @@
         if (!core_rst_n) begin
             align_restart_reg <= 1'b0;
         end else begin
-            align_restart_reg <= align_write || (align_restart_reg && !basis_valid);
+            align_restart_reg <= (align_write || align_restart_reg) && !basis_valid;
         end
     end
 
@@ -196,7 +196,7 @@
     logic [5:0]  rise_count_next;
     logic [8:0]  average_count_next;
 
-    assign rise_count_base = align_restart_reg ? 6'd0 : rise_count_reg;
+    assign rise_count_base = (align_restart_reg || align_write) ? 6'd0 : rise_count_reg;
 
     always_comb begin
         if (!basis_txon) begin
