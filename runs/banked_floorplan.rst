banked_synth, banked_floorplan: release 4.0's freeze synthesis, outline and drop estimate
==========================================================================================

Release 4.0's sources (revision 3 with the banked RAM wrapper, commit 1d4969c) were synthesized
with release 1.0's settings by ``make banked-synth`` and floorplanned by ``make banked-floorplan``
before the specification's section 64-word register files was reviewed. No placement ran before
the review.

Synthesis
---------

=============================  ==========  ==========
Figure                         Revision 3  Release 4.0
=============================  ==========  ==========
Cells                          37,346      38,654
Registers                      10,784      10,793
Clock gates                    18          54
Macros                         11          20
Area with macros (um2)         8,587.0     10,337.3
Worst slack, ideal (ps)        -0.9        -229.6
=============================  ==========  ==========

The worst paths after synthesis run from the read pointer (rd_ptr[5]) through one INVx1 that drives
the read address of eighteen macros, 98 fF by the fan-out estimate. Placement buffers it: the
first placement met core_clk with +185.1 ps. ``make banked-synth-equiv`` proved the netlist equal
to the RTL (eqcheck exit 0, 20 macros compared at their pins).

Outline
-------

A probe on 500 rows by 3,259 sites read 48.2% at 1.294:1, so the outline took 15 sites more::

   die                 181.116 x 139.320 um (1.300 to 1)
   core                176.796 x 135.000 um, 23867.5 um2
   cells               6059.0 um2
   scan swap           783.9 um2 over 10773 flops
   taps                134.3 um2 in 4606 cells
   macros              4389.0 um2
   spare cells         83.5 um2 in 83 clusters
   utilization         48.0 %

The lanes stand as planned: the top row at y 109.152 um, the middle row at 77.088 um and the bottom
row at 45.024 um, the band from x 12.146 to 110.614 um, the mask macros at x 111.618 um at
mid-height. ``make banked-check-floorplan-start`` passed its 40 floorplan items.

Drop estimate
-------------

With the budget of the specification (each 64-word macro at 3.993 mW, each mask macro at 3.421 mW,
12.29 mW of core_clk cells over the strip, 3.0 mW over the band, 6.63 mW of phy_clk over the west
column, 0.40 mW of hclk and 0.21 mW over the core) and release 3.0's grid::

   VDD  all layers                   1.94 %
   VDD  M8, M9                       0.47 %
   VDD  M5 to M7 and macro grid      1.21 %
   VDD  rails                        0.26 %
   VSS  all layers                   2.04 %
   VSS  M8, M9                       0.53 %
   VSS  M5 to M7 and macro grid      1.23 %
   VSS  rails                        0.28 %

Every group lies within release 3.0's share (0.8%, 1.8% and 0.5%, 2.7% in all), so the grid was
not strengthened. A first estimate with the channel registers' power over the strip and the west
column instead of the band read the same figures.
