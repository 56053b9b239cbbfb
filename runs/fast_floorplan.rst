fast_power, fast_floorplan: the 1.2 GHz grade's budget, outline and grid
========================================================================

These runs set release 3.0's power budget, its outline and its power grid before placement, from
the frozen RTL (run fast_trial).

Power budget (fast_power)
-------------------------

Release 2.1's final layout was rebuilt from a clean clone and its power taken with
``signoff run signoff/caph_fxs_metal1.toml --only power`` (95.863 mW, as recorded in run metal1).
``scripts/power_domains.py`` split the instance table by clock domain on the final netlist
(``--core-scale 1.2``)::

   domain     part    dynamic mW  leakage mW   total mW  scaled mW
   core_clk   cells        13.52        0.02      13.54      16.24
   core_clk   macros       29.71        0.91      30.62      36.57
   hclk       cells         0.39        0.00       0.40       0.40
   none       cells         0.21        0.00       0.21       0.21
   phy_clk    cells         7.87        0.01       7.88       7.88
   phy_clk    macros       19.01        0.51      19.52      19.52
   total                                          72.16      80.81
   macro fakeram7_64x28: 2 instances, 2.821 mW each, 3.359 mW scaled
   macro fakeregfile_128x64: 9 instances, 4.944 mW each, 5.485 mW scaled

The table holds 72.16 mW, and the sign-off adds the limits' 23.7 mW for the macros. The
row-buffer macros' read clock takes 56.1% of their dynamic power at 1.0 GHz against the write
clock at 781.25 MHz, by their clock pins' energy in Liberty. With core_clk's dynamic power at 1.2
times, 1.0 mW for the faster repair (twice the 0.6 mW that the trial's 168 um2 of added placed
area draws as core_clk logic), the budget is 80.81 + 23.7 + 1.0 = 105.5 mW and the goal 107.5 mW.
The same split of release 1.0's final layout (97.925 mW) gave core_clk 45.23 mW, phy_clk 27.86 mW,
hclk 0.42 mW and 0.72 mW in no domain.

Outline (fast_floorplan)
------------------------

The floorplan stage of the frozen synthesis measured its cells with the scan swap, taps, macros
and spare cells, and the outline was sized to 48% at 1.3:1 in whole rows and sites. A probe on
460 rows by 3,014 sites read 48.3%, so the outline took one row and ten sites more::

   die                 167.616 x 128.790 um (1.301 to 1)
   core                163.296 x 124.470 um, 20325.5 um2
   cells               6097.7 um2
   scan swap           790.5 um2 over 10864 flops
   taps                103.9 um2 in 3562 cells
   macros              2703.6 um2
   utilization         48.0 %

The first spare grid (12 x 12 um over the register block, 20 x 16 um elsewhere) put 0.9% of
the other cells' area into 59 clusters, but the strip came out at 2.94 um2 per 1,000 um2 against
the core's 2.92, over its share. The strip then took a grid of its own of 24 x 16 um (52 clusters,
16 in the strip). On the first routed layout (run fast_a) the clock, hold and repair cells took the
other cells to 7,659 um2, and the spares fell to 0.68%, under the floorplan check's 0.7%. The
grids were made 10 x 10 um over the register block and 18 x 14 um in the rest of the core west of
the strip, which gives 65 clusters (65.4 um2) at 48.0%.

Drop estimate
-------------

The floorplan stage now spreads each domain's cell power over the free sites of its region (a plan
names the regions), and gives each macro a power of its own. The grade's regions carry core_clk's
16.24 mW and the repair's 1.0 mW over the compactor strip, phy_clk's 7.88 mW over the west column
(x < 45 um), hclk's 0.40 mW over the register block and 0.21 mW over the whole core. Each
row-buffer macro carries 5.485 + 2.5 = 7.985 mW and each mask macro 3.359 + 0.6 = 3.959 mW.

The method was first run on release 2.1's outline (release 2.0's floorplan with its settings) with
release 2.1's own unscaled power, 22.0 mW in cells and 73.8 mW in macros, to compare it with the
sign-off's 2.51% on that layout::

   VDD  all layers                   2.78 %
   VDD  M5 to M7 and macro grid      1.74 %
   VSS  all layers                   3.30 %
   VSS  M5 to M7 and macro grid      1.58 %

It errs high by about 31% on the worse rail, because it puts the macros' whole draw on their own
pins, where the sign-off's placement spreads the logic's. (Release 2.0's density bound over the strip
keeps fillers out of it, so this calibration run dropped the bound before filling. The grade has no
such bound.)

On the grade's outline with release 1.0's grid the estimate read 3.07% on VDD and 2.85% on VSS,
2.19 and 2.04 points of it in M5 to M7 with the macro grid, above the trigger of 2.7%. M8 and M9
over the band and the strip are at 2.0 um already, the layer's maximum width (a probe at 2.4 um
stopped with PDN-0107), so widening them over the strip gains nothing. The M7 straps were set at
5.4 um, half release 1.0's pitch (``plan(m7_pitch)``), which takes 10% of M7's tracks::

   VDD  all layers                   2.45 %
   VDD  M8, M9                       0.54 %
   VDD  M5 to M7 and macro grid      1.61 %
   VDD  rails                        0.30 %
   VSS  all layers                   2.21 %
   VSS  M8, M9                       0.49 %
   VSS  M5 to M7 and macro grid      1.42 %
   VSS  rails                        0.30 %

With the calibration that stands for about 1.9% at sign-off. The floorplan check holds the grade's
estimate to 2.7% in all, 0.8% in M8 and M9, 1.8% in M5 to M7 with the macro grid and 0.5% in the
rails.
