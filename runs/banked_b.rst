banked_b: SLVT leaves, insertion still over the limit in capture
================================================================

With SLVT leaves and gates, skew came within its limit and func insertion within 350 ps, but
capture did not::

   func     ss  core_clk    6674   20    253.0    272.5    325.9    72.9 setup      142.8        0.0
   capture  ss  core_clk    6674   20    286.2    305.8    359.2    72.9 setup      144.0        0.0
   FAIL capture ss core_clk insertion 359.2 ps over 350.0 ps

The latest sink was a capture register of lane 4 (u_row_buffer.g_macro[4].rd_word[26]), 53 ps after
the mean. Its clock ran through the trunk and two H-tree levels, then four buffers of the local
tree below tap h20 and a stall-gate copy::

   36.6  131.5 ^ core_clk_trunk2/Y (BUFx16f_ASAP7_75t_SL)
   39.9  171.4 ^ core_clk_h2/Y (BUFx16f_ASAP7_75t_SL)
   41.7  213.1 ^ core_clk_h20/Y (BUFx16f_ASAP7_75t_SL)
   29.7  242.8 ^ clkbuf_leaf_1_core_clk_h20_net/Y (BUFx12f_ASAP7_75t_SL)
   22.6  265.4 ^ clkbuf_3_0__f_core_clk_h20_net/Y (BUFx6f_ASAP7_75t_SL)
   25.3  290.7 ^ clkbuf_4_0__f_core_clk_h20_net/Y (BUFx4_ASAP7_75t_SL)
   24.7  315.4 ^ clkbuf_leaf_16_core_clk_h20_net/Y (BUFx8_ASAP7_75t_SL)

core_clk's H-tree spanned the middle 98% of its sinks, x 60.1 to 177.4 um. The west lanes' channels
lie at x 20 to 70 um, so their capture registers and bank gates hung on the box's west taps, far
outside their quadrants, and the local trees grew deep to reach them. The H-tree of release 4.0 now
spans every core_clk sink (``plan(tree_trim) 0.0``), x 20.5 to 177.6 um, with 15 taps.
