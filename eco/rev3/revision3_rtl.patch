--- a/rtl/fxs_overhead.sv
+++ b/rtl/fxs_overhead.sv
@@ -43,7 +43,11 @@
   );
 
   for (genvar i = 0; i < 4; i++) begin : g_control_sync
-    sync_bit u_in_service_sync (
+    // IN_SERVICE resets to 1, and so does its synchronizer, so that a PHY reset
+    // raises no fail flag of an instance in service
+    sync_bit #(
+      .RESET_VALUE(1'b1)
+    ) u_in_service_sync (
       .clk(clk),
       .rst_n(rst_n),
       .d(cfg_in_service[i]),
@@ -251,12 +255,13 @@
     end
   end
 
-  // fail flags follow the lock and frame results of the same group
+  // fail flags follow the lock and frame results of the same group; an
+  // instance out of service is failed
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       sts_failed <= '0;
     end else begin
-      sts_failed <= force_fail | ({4{auto_fail}} & in_service & (~locked_next | invalid_next));
+      sts_failed <= force_fail | ~in_service | ({4{auto_fail}} & in_service & (~locked_next | invalid_next));
     end
   end
 
--- a/rtl/fxs_regs.sv
+++ b/rtl/fxs_regs.sv
@@ -54,7 +54,7 @@
   input  logic [27:0]  mask_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4658_5302;
+  localparam logic [31:0] ID_VALUE = 32'h4658_5303;
   localparam int ALARM_BITS = 27;
   localparam logic [1:0] TRANS_NONSEQ = 2'b10;
   localparam logic [1:0] TRANS_SEQ = 2'b11;
--- a/rtl/sync_bit.sv
+++ b/rtl/sync_bit.sv
@@ -1,7 +1,8 @@
 // Bit synchronizer
 
 module sync_bit #(
-  parameter int STAGES = 2
+  parameter int   STAGES = 2,
+  parameter logic RESET_VALUE = 1'b0
 ) (
   input  logic clk,
   input  logic rst_n,
@@ -13,7 +14,7 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      stage <= '0;
+      stage <= {STAGES{RESET_VALUE}};
     end else begin
       stage <= {stage[STAGES-2:0], d};
     end
