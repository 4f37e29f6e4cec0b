--- a/rtl/ldpc_registers.sv
+++ b/rtl/ldpc_registers.sv
@@ -116,6 +116,23 @@
     end
   end
 
+  // failure flag, cleared by a STATUS read
+  logic status_read;
+  logic failure_seen;
+
+  assign status_read = read & select[3];
+
+  // a failure counted at the edge of a STATUS read wins, so that it shows at the next read
+  always_ff @(posedge reg_clk) begin
+    if (reg_reset) begin
+      failure_seen <= 1'b0;
+    end else if (result_valid & result_fail) begin
+      failure_seen <= 1'b1;
+    end else if (status_read) begin
+      failure_seen <= 1'b0;
+    end
+  end
+
   // response
   logic [31:0] config_word;
   logic [31:0] flip_target_word;
@@ -123,7 +140,7 @@
 
   assign config_word = {21'd0, threshold_floor, 1'b0, first_threshold, pass_limit};
   assign flip_target_word = {16'd0, flip_target};
-  assign status_word = {24'd0, engines_idle & {4{~core_reset_in_reg}}, 2'd0, config_waiting, core_reset_in_reg};
+  assign status_word = {24'd0, engines_idle & {4{~core_reset_in_reg}}, 1'b0, failure_seen, config_waiting, core_reset_in_reg};
 
   always_ff @(posedge reg_clk) begin
     ack_held <= take;
