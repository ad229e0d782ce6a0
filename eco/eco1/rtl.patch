diff -ruN a/rtl/canceller.sv b/rtl/canceller.sv
--- a/rtl/canceller.sv
+++ b/rtl/canceller.sv
@@ -125,6 +125,7 @@
     logic [4:0]  cfg_sh3;
     logic [4:0]  cfg_sh5;
     logic [10:0] align_d;
+    logic        align_write;
     logic [15:0] search_length;
     logic        search_start_pulse;
     logic        search_abort_pulse;
@@ -171,6 +172,7 @@
         .cfg_sh3(cfg_sh3),
         .cfg_sh5(cfg_sh5),
         .align_d(align_d),
+        .align_write(align_write),
         .search_length(search_length),
         .search_start_pulse(search_start_pulse),
         .search_abort_pulse(search_abort_pulse),
@@ -417,6 +419,7 @@
         .power_term(power_term),
         .cfg_adapt(cfg_adapt),
         .cfg_mu(cfg_mu),
+        .align_write(align_write),
         .clear_start_pulse(clear_start_pulse),
         .lane_sum_i(lane_sum_i),
         .lane_sum_q(lane_sum_q),
diff -ruN a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -26,6 +26,7 @@
     output logic [4:0]  cfg_sh3,
     output logic [4:0]  cfg_sh5,
     output logic [10:0] align_d,
+    output logic        align_write,
     output logic [15:0] search_length,
     output logic        search_start_pulse,
     output logic        search_abort_pulse,
@@ -97,6 +98,7 @@
     assign request_error = booting || (coefficient_access && coefficient_locked) || (command_write && command_refused);
     assign register_write = request_valid && request_write && !coefficient_access && !booting;
     assign command_write = request_write && !coefficient_access && (offset == COMMAND);
+    assign align_write = register_write && (offset == ALIGN);
 
     // Boot clear
     always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/error_step.sv b/rtl/error_step.sv
--- a/rtl/error_step.sv
+++ b/rtl/error_step.sv
@@ -21,6 +21,7 @@
     input  logic [23:0]            power_term,
     input  logic                   cfg_adapt,
     input  logic [7:0]             cfg_mu,
+    input  logic                   align_write,
     input  logic                   clear_start_pulse,
     input  logic [LANES-1:0][35:0] lane_sum_i,
     input  logic [LANES-1:0][35:0] lane_sum_q,
@@ -173,20 +174,36 @@
     assign clear_busy = clear_busy_reg;
     assign clear_done_pulse = clear_done_reg;
 
+    // A write of ALIGN restarts the warm-up as a rise of transmit-on would. It is held until the
+    // next count in cycle 13, so that the tap window has refilled with the new alignment before
+    // updates resume.
+    logic align_restart_reg;
+
+    always_ff @(posedge clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            align_restart_reg <= 1'b0;
+        end else begin
+            align_restart_reg <= align_write || (align_restart_reg && !basis_valid);
+        end
+    end
+
     // Power average and warm-up, once per sample in cycle 13
     logic [31:0] accumulator_reg;
     logic [5:0]  rise_count_reg;
     logic [8:0]  average_count_reg;
     logic        warm_reg;
+    logic [5:0]  rise_count_base;
     logic [5:0]  rise_count_next;
     logic [8:0]  average_count_next;
 
+    assign rise_count_base = align_restart_reg ? 6'd0 : rise_count_reg;
+
     always_comb begin
         if (!basis_txon) begin
             rise_count_next = '0;
             average_count_next = average_count_reg;
         end else begin
-            rise_count_next = (rise_count_reg == 6'd33) ? rise_count_reg : rise_count_reg + 6'd1;
+            rise_count_next = (rise_count_base == 6'd33) ? rise_count_base : rise_count_base + 6'd1;
             average_count_next = (average_count_reg == 9'd256) ? average_count_reg : average_count_reg + 9'd1;
         end
     end
