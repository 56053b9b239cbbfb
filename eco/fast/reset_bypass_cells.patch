Reset bypass cells of the 1.2 GHz grade

The grade's synthesis of revision 3 with its corrections built the test bypass of rst_core_n as
(NOT core_rst_n AND (test_mode OR NOT core_pipe[1])) OR (NOT test_mode AND NOT core_pipe[1]). The
first term is redundant, but with test_mode low it still connects core_rst_n to the core logic and
to the mask macros' enables, which the sign-off's crossing check of the reset scheme fails. Each
bypass of a domain reset is now one AO22 cell with test_mode in both terms, as the clock muxes are,
so no port reaches the logic while test_mode is low. The function is unchanged.

--- a/rtl/fxs_resets.sv
+++ b/rtl/fxs_resets.sv
@@ -117,9 +117,28 @@
     phy_pipe <= {phy_pipe[0], phy_sync_n};
   end
 
-  // drive the ports directly in test mode
-  assign rst_core_n = test_mode ? core_rst_n : core_pipe[1];
-  assign rst_phy_n = test_mode ? phy_rst_n : phy_pipe[1];
+  // Drive the ports directly in test mode
+  // Keep each bypass as one AND-OR cell with the select in both terms. Synthesis may otherwise
+  // add a redundant term that lets the reset port reach the domain logic with test_mode low.
+  logic test_mode_n;
+
+  assign test_mode_n = ~test_mode;
+
+  AO22x2_ASAP7_75t_R u_core_bypass (
+    .A1(core_rst_n),
+    .A2(test_mode),
+    .B1(core_pipe[1]),
+    .B2(test_mode_n),
+    .Y(rst_core_n)
+  );
+
+  AO22x2_ASAP7_75t_R u_phy_bypass (
+    .A1(phy_rst_n),
+    .A2(test_mode),
+    .B1(phy_pipe[1]),
+    .B2(test_mode_n),
+    .Y(rst_phy_n)
+  );
 
   // Port enables
   // The output ports are gated by the retimed reset alone, without the test
