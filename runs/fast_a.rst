fast_a: the 1.2 GHz grade's first routed layout
===============================================

The frozen RTL on the grade's outline (run fast_floorplan) with its first spare grids (52
clusters) ran through every stage (``make fast-final``) and was signed off with
``signoff run signoff/caph_fxs_fast.toml`` and, for power and drop, ``--only power,ir``.

The layout closed at the first attempt. Placement met core_clk with +65.0 ps behind an ideal tree,
the global route had no overflow on any layer (M7 at 13.0% with the denser straps), and detailed
routing left no violation::

   stage                 core_clk setup   phy_clk setup   worst hold
   placement (ideal)     +65.0            +50.6           -
   clock tree            +52.3            +94.7           +10.0
   global route          +56.0            +84.4           +10.2
   final (flow)          +57.6            +88.9           +16.1
   sign-off              +57.1                            +15.3

The sign-off passed every check that it could run (26, with placement, DRC, LVS, crossings,
slack in every mode and corner, clocks, electrical and the faults), and the separate power run
read 104.11 mW (goal 107.5 mW) and 1.85% static drop, against the floorplan's 2.45%. What failed
was the configuration: the workload was named by its plusargs instead of the bench run's name
(``test=workload,period_ns=0.833``), the grade's feed points had not been built before the run,
and runs/signoff.csv had no row for the grade yet.

The project's own checks passed on this layout but one. Skew was 56.0 ps on core_clk, 29.2 ps on
phy_clk and 3.8 ps on hclk in func at SS, and the worst insertion 340.6 ps (capture, core_clk, SS);
SLVT 2.5%; scan_en reached its last load after 996.5 ps. The floorplan check's spare-cell items on
the final layout failed on area: the clock, hold and repair cells took the other cells to 7,659 um2,
and the 52.3 um2 of spares were 0.68% of that, under 0.7%. The spare grids west of the strip were
made denser (run fast_floorplan), and the layout was run again as fast_b.
