banked_a: release 4.0's first layout, clock insertion over the limit
=====================================================================

The first layout from the frozen synthesis, with release 3.0's settings for the clocks (LVT leaf
buffers and clock gates), ran through every stage with ``make banked-final`` in 4 minutes. Its
first early sign-off failed the sdc check, because the constraints derated only the 128-word
macro's typical view::

   FAIL  sdc          29 of 32 items passed, 345 s
         fail derate/func: u_row_buffer.g_macro[0].u_ram.g_bank[0].u_macro, ... and 15 more:
         derated 5%, with a typical view only (at least 10% each way)

The constraints now take the row-buffer macro from ``ROW_MACRO``, which release 4.0's stages,
synthesis, checks and sign-off modes set to fakeregfile_64x64, and the layout was built again.

Routing was clean at the first attempt: no global-route overflow, no router violation, no antenna
violation. The busiest bins were M6 over the band at 74% of its tracks, because M6 is the only
horizontal layer that crosses the macros. Timing met at the end of the flow with +103.1 ps of setup
(phy_clk) and +15.4 ps of hold. The clock check failed::

   func     ss  core_clk    6674   20    257.8    288.6    354.7    96.9 setup      124.8        0.0
   capture  ss  core_clk    6674   20    290.7    321.5    387.6    96.9 setup      121.7        0.0
   FAIL func ss core_clk skew 96.9 ps over 80.0 ps
   FAIL func ss core_clk insertion 354.7 ps over 350.0 ps
   FAIL capture ss core_clk insertion 387.6 ps over 350.0 ps

The ECO stage had swapped 71 LVT clock cells to SLVT for clock-pin slew over 82 ps, which showed
that the LVT leaves were too weak for the larger die's leaf wires. Release 1.0's SLVT leaf buffers
and gates came back (``plan(leaf_buffers)`` and ``plan(gate_master)`` left at their defaults).
