port_items: the clocks check's port items of releases 3.0 and 4.0
=================================================================

Commit 9991c35, whose stage inputs are those of release 4.0's commit ae92f87, in an empty build
folder. ``make -j2 fast-final banked-final`` (8 threads a flow) rebuilt the final layouts of
releases 3.0 and 4.0, whose final DEF, netlist and SPEF have the SHA-256 of the release run
(64a141b0..., cf762846..., ad277c4f... and 92df6c4e..., 1f0627ba..., 3e4f9475...). The sign-off's
clocks check then ran alone on each, with its own output folder, seven cores each, side by side::

   signoff run signoff/caph_fxs_fast.toml --only clocks --out build/signoff/port_items_fast -j 7
   signoff run signoff/caph_fxs_banked.toml --only clocks --out build/signoff/port_items_banked -j 7

Both ended ``PASS  clocks  24 of 24 items passed`` (935 s and 969 s) and SIGNOFF PARTIAL, as a run
of one check must: neither run is a sign-off. Each ``report.json`` holds eighteen port items, one
for each clock, mode and corner, each giving the port register farthest from its domain's mean
arrival and the allowance, 5% of the clock's period. The largest item and the items of core_clk at
SS, as the reports give them (release 3.0, then release 4.0)::

   port_skew/shift/FF/scan_clk     0.029874 ns (at most 0.5), u_resets.phy_stat_pipe[0]
   port_skew/capture/SS/core_clk   0.014821 ns (at most 0.04165), u_client_port.cli_data[242]
   port_skew/func/SS/core_clk      0.014782 ns (at most 0.04165), u_client_port.cli_data[242]

   port_skew/shift/SS/scan_clk     0.033609 ns (at most 0.5), u_row_buffer.wdata_q[528]
   port_skew/func/SS/core_clk      0.017708 ns (at most 0.05), u_resets.core_pipe[1]
   port_skew/capture/SS/core_clk   0.017667 ns (at most 0.05), u_resets.core_pipe[1]

The phy_clk items lie at most 8.9 ps from the mean against 64 ps and the hclk items at most 2.3 ps
against 200 ps. So the nearest any port item of release 3.0 comes to its allowance is 14.8 of
41.65 ps, 26.8 ps inside it, and of release 4.0 17.7 of 50 ps, 32.3 ps inside it. These are the
items that run release_4_0's sign-offs of both releases gave.
