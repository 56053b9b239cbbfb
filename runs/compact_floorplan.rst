compact_a, compact_b, compact_d, compact_e, compact_bumps: the derivative's floorplan
====================================================================================

Release 2.0 lays out revision 2 on a die of 152.820 x 117.450 um (17,948.7 um2, 85% of release
1.0's 21,148 um2 allows 17,976). These runs chose its floorplan. Each ran the stage scripts with
a settings file (``flow/plans/compact.tcl``, or a scratch copy that differs in the line named)
from synthesis, whose netlist equals release 1.1's, through global routing and, for compact_a and
compact_b, to the final layout. The region densities come from ``scripts/region_density.py``
(strip from x 93.27 um, band region from y 42 um; release 1.0 from x 102.2 and y 52 um), the band's
demand by layer from ``scripts/band_demand.py`` on the global routes, and the congestion maps are
the route stage's own (``5_route_congestion.png``, drawn by ``scripts/congestion_map.py``).

Floorplan A: strip bound 50% (compact_a)
----------------------------------------

The band is 9 um narrower than release 1.x's (west offset 5 um, sideband channel 12 um), and
global placement held the compactor strip to a density bound of 50%. Every placement check passed,
but the bound acted harder than its figure: the strip was placed at 37.1% (floorplan check), the
bottom of its allowance of 45% plus or minus 8%, and the logic that left it filled the regions west
of it::

   compactor strip    rows   6217.9 um2  cells   2235.7 um2  density  36.0 %
   band and channels  rows   3572.4 um2  cells   2484.4 um2  density  69.5 %
   lower core         rows   3629.8 um2  cells   2534.6 um2  density  69.8 %

It still routed with no overflow (setup at global route +70.4 ps, worst on phy_clk), no routing
violation, setup +79.5 ps and hold +12.4 ps in the flow, but the final layout held 76% in the band's
channels, close to the 74% that release 1.0's plan review rejected for the strip. Its sign-off
stopped at the netlist: the spare clusters' tie nets had the names of their tie cells
(``spare_0_tie``), which the sign-off's netlist reader refuses for a net and a cell of one module.
The tie nets are now ``spare_N_low``. This was the only sign-off finding on the spare cells.

Floorplan B: strip bound 70% (compact_b), taken
-----------------------------------------------

With a bound of 70% the strip was placed at 45.3% (floorplan check) and the rest of the core
evenly at 62%, with more setup slack at placement (core_clk +125.3 ps, phy_clk +106.4 ps, against
+124.0 and +94.4 ps in compact_a)::

   compactor strip    rows   6217.9 um2  cells   2762.5 um2  density  44.4 %
   band and channels  rows   3572.4 um2  cells   2223.2 um2  density  62.2 %
   lower core         rows   3629.8 um2  cells   2253.7 um2  density  62.1 %

The global route had no overflow before or after repair. Its congestion map shows the hottest bins
on M6 over the facing pairs of both macro rows and a warm band along the lower core's middle, as in
release 1.0, with nothing above 77% of a layer's tracks. Detailed routing left no violation, and
the final layout read setup +81.3 ps (phy_clk, func_ss) and hold +12.1 ps (shift_ff) in the flow,
at 62.0% utilization with every cell and 337,892 um of wire. Its sign-off is recorded in run
compact_power.

M6 over the band (compact_d, compact_e)
---------------------------------------

The band's M6 carries 0.30 of its tracks on average in compact_b, against 0.28 in release 1.0,
with the same peak::

   run           wire (um)   mean  worst  bins > 50%
   release 1.0      21,500   0.28   0.78         128
   compact_a        23,623   0.31   0.74         171
   compact_b        23,161   0.30   0.77         160
   compact_d        23,185   0.30   0.78         169    strip bound 80%
   compact_e        22,900   0.30   0.71         162    M6 reserve 20%

A bound of 80% (compact_d) left the strip at 48.7% and the rest at 59% without changing the band's
M6, so the rise is the local wiring of the fuller channels, not compactor nets crossing the band.
A reserve of 20% on M6 (compact_e) lowered only the peak, and cost 7.7 ps of phy_clk setup at
global route (+72.6 against +80.3 ps). Neither was taken: the peak over the band is release
1.0's, the mean is 0.02 of the tracks above it, and the routes have no overflow.

Bump phase (compact_bumps)
--------------------------

The derivative's floorplan stage ran four more times with the bump array moved from the core's
centre (``plan(bump_offset)``), to see how far the drop depends on where the chip's bumps fall::

   offset (um)   VDD points  VSS points  VDD drop  VSS drop  VDD in M8, M9
   0, 0 (taken)          72          63     1.38%     1.56%          0.49%
   25, 0                 63          63     2.59%     1.34%          1.70%
   0, 25                 72          63     1.29%     1.60%
   25, 25                63          63     2.11%     1.25%
   12.5, 12.5            96          72     1.44%     1.56%

At 25 um east of centre VDD's drop stays under 3% but its M8 and M9 share exceeds its 1.5% share,
so the integration notes ask for the bumps centred on each instance's core.

What was not run
----------------

compact_d, compact_e and compact_bumps were judged at global route or at the floorplan and not
routed in detail or signed off. compact_a's sign-off did not get past the netlist reader.
