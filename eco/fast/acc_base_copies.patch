Append-position copies of the 1.2 GHz grade

Placed at 0.833 ns on release 1.0's outline (run fast_trial), the worst core_clk paths
run from one group's copy of the append position through a chain of four repair buffers
to the steering of its positions, for example
u_compactor.u_acc.base[3][15] -> u_compactor.u_acc.acc_entry[15][24] at +49.3 ps with
nets of fan-out 10 to 23 on the way. Each copy now serves two positions instead of four,
which halves its fan-out. The copies are equal at every edge, so the behaviour at the
ports and the cycle counts stay as they are.

--- a/rtl/fxs_compactor_acc.sv
+++ b/rtl/fxs_compactor_acc.sv
@@ -34,7 +34,7 @@
   end
 
   localparam int ENTRY_BITS = BLOCK_BITS + TAG_BITS + 1;
-  localparam int GROUP_SIZE = 4;
+  localparam int GROUP_SIZE = 2;
   localparam int GROUPS = (ACC_DEPTH + GROUP_SIZE - 1) / GROUP_SIZE;
   localparam int BASE_BITS = ACC_DEPTH - LANES + 1;
   localparam int COUNT_BITS = $clog2(ACC_DEPTH + 1);
