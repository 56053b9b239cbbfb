--- a/rtl/fxs_regs.sv
+++ b/rtl/fxs_regs.sv
@@ -54,7 +54,7 @@
   input  logic [27:0]  mask_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4658_5301;
+  localparam logic [31:0] ID_VALUE = 32'h4658_5302;
   localparam int ALARM_BITS = 27;
   localparam logic [1:0] TRANS_NONSEQ = 2'b10;
   localparam logic [1:0] TRANS_SEQ = 2'b11;
@@ -68,6 +68,7 @@
   localparam logic [13:0] WORD_STATUS = 14'h010;
   localparam logic [13:0] WORD_ALARM = 14'h011;
   localparam logic [13:0] WORD_IRQ_ENABLE = 14'h012;
+  localparam logic [13:0] WORD_IRQ_STATUS = 14'h013;
   localparam logic [13:0] WORD_SNAPSHOT = 14'h014;
 
   // Synchronizers
@@ -181,6 +182,7 @@
   logic        hit_status;
   logic        hit_alarm;
   logic        hit_irq_enable;
+  logic        hit_irq_status;
   logic        hit_snapshot;
   logic        hit_phy_count;
   logic        hit_core_count;
@@ -203,6 +205,7 @@
   assign hit_status = word == WORD_STATUS;
   assign hit_alarm = word == WORD_ALARM;
   assign hit_irq_enable = word == WORD_IRQ_ENABLE;
+  assign hit_irq_status = word == WORD_IRQ_STATUS;
   assign hit_snapshot = word == WORD_SNAPSHOT;
   assign hit_phy_count = word[13:2] == 12'h006;
   assign hit_core_count = (word[13:3] == 11'h004) & (word[2:0] != 3'd7);
@@ -213,8 +216,8 @@
   assign hit_mask = word[13:7] == 7'h08;
 
   assign mapped = hit_id | hit_ctrl | hit_oh_period | hit_group_id | hit_inst_id | hit_phy_map
-                | hit_status | hit_alarm | hit_irq_enable | hit_snapshot | hit_phy_count
-                | hit_core_count | hit_mask;
+                | hit_status | hit_alarm | hit_irq_enable | hit_irq_status | hit_snapshot
+                | hit_phy_count | hit_core_count | hit_mask;
   assign size_ok = (ahb_size == 3'b010) & (ahb_addr[1:0] == 2'b00);
 
   // classify the access
@@ -612,6 +615,8 @@
       read_value = {5'b0, alarm_next};
     end else if (hit_irq_enable) begin
       read_value = {5'b0, irq_enable_next};
+    end else if (hit_irq_status) begin
+      read_value = {5'b0, alarm_next & irq_enable_next};
     end else if (hit_phy_count) begin
       read_value = {32{phy_counts_valid}} & phy_counters[32*word[1:0] +: 32];
     end else if (hit_core_count) begin
