--- a/rtl/caph_fxs.sv
+++ b/rtl/caph_fxs.sv
@@ -165,6 +165,7 @@
   fxs_overhead u_ovh (
     .clk(clk_phy),
     .rst_n(rst_phy_n),
+    .cfg_member_mode(cfg_member_mode),
     .cfg_auto_fail(cfg_auto_fail),
     .cfg_in_service(cfg_in_service),
     .cfg_force_fail(cfg_force_fail),
--- a/rtl/fxs_overhead.sv
+++ b/rtl/fxs_overhead.sv
@@ -6,6 +6,7 @@
   input  logic         clk,
   input  logic         rst_n,
 
+  input  logic         cfg_member_mode,
   input  logic         cfg_auto_fail,
   input  logic [3:0]   cfg_in_service,
   input  logic [3:0]   cfg_force_fail,
@@ -95,9 +96,15 @@
     end
   end
 
-  // drop alignment after three frames without any frame start
+  // In 400G mode the four instances share one offset, so a group at j = 0 without all four frame
+  // starts means a wrong offset. In member mode a failed member must not drop the others. The
+  // counter keeps its name from the rule of revisions 1 and 2.
+  logic       group_whole;
   logic [1:0] empty_frames;
 
+  assign group_whole = cfg_member_mode ? |frame_start : &frame_start;
+
+  // drop alignment after three frames without a whole group
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       empty_frames <= 2'd0;
@@ -105,7 +112,7 @@
     end else begin
       realign <= 1'b0;
       if (at_start) begin
-        if (|frame_start) begin
+        if (group_whole) begin
           empty_frames <= 2'd0;
         end else if (empty_frames == 2'd2) begin
           empty_frames <= 2'd0;
--- a/rtl/fxs_phy_port.sv
+++ b/rtl/fxs_phy_port.sv
@@ -112,23 +112,18 @@
   logic       aligned;
   logic [3:0] rotation_select;
   logic [7:0] group_at;
-  logic [3:0] found_select;
   logic       found;
   logic       found_half;
   logic       search_hit;
 
-  // Steer the lanes straight from the offsets of the hit, without a priority encoder, to keep the
-  // search short ahead of the 528-bit select. A window with two frame-start groups, which only
-  // broken input can give, corrupts that one row, and the rotation register still takes one offset.
+  // A frame-start block may also pass as data, so a window can hold two frame-start groups. The
+  // lanes and the rotation register both take the earliest one.
   logic [3:0] first_select;
 
   always_comb begin
     for (int e = 0; e < 8; e++) begin
       group_at[e] = &win_start[5+e +: 4];
     end
-    for (int r = 0; r < 4; r++) begin
-      found_select[r] = group_at[(r+3) % 4] | group_at[(r+3) % 4 + 4];
-    end
     first_select = 4'b0001;
     for (int e = 7; e >= 0; e--) begin
       if (group_at[e]) begin
@@ -168,7 +163,7 @@
     if (cfg_member_mode) begin
       lane_select = 4'b0000;
     end else if (search_hit) begin
-      lane_select = found_select;
+      lane_select = first_select;
     end else begin
       lane_select = rotation_select;
     end
--- a/rtl/fxs_regs.sv
+++ b/rtl/fxs_regs.sv
@@ -654,9 +654,11 @@
           state_next = DATA_DONE;
         end
       end
+      // Take a domain reset seen at this edge as well, since snapshot_failed shows it only
+      // from the next one.
       DATA_SNAPSHOT: begin
         if (snapshot_finished) begin
-          state_next = snapshot_failed ? DATA_ERROR : DATA_DONE;
+          state_next = (snapshot_failed || phy_down || core_down) ? DATA_ERROR : DATA_DONE;
         end
       end
       default: begin
