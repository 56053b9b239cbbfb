compact_c: release 2.0's signed-off layout
==========================================

Run compact_c is the derivative's layout from ``flow/plans/compact.tcl`` as committed at 1a4932a:
floorplan B (run compact_b), LVT leaves up to BUFx6f and gate copies of 20 registers (run
compact_power), ECO guards of 30 ps setup and 12 ps hold, and the ECO stage's clock-pin slew step.
Its placement and global route equal compact_b's, since the settings that changed act from the
clock tree on.

A first build without the slew step passed every sign-off check but one, with 96.21 mW::

   FAIL  clocks       21 of 24 items passed
           fail slew/func/TT: 65.23 ps (at most 60), u_compactor.s2_row_index[0]$_DFF_P_/CLK; 40 of 10784 pins over

The 40 pins hung on two LVT gate copies of 19 and 20 registers in the compactor
(``u_gate_s3.u_icg_copy21``, ``u_gate_s2.u_icg_copy30``) and one leaf buffer of phy_clk, each
with a long wire. Release 1.2 met the same limit by keeping 36 gates in SLVT. The ECO stage now
gives every LVT clock cell whose clock pins read over 82 ps at SS its SLVT twin, which has the same
footprint and pins, so the routes stay: 38 cells (35 gate copies, 3 leaves), then the ECO's hold
repair to its 12 ps guard. The stage's summary::

              setup (ps)    hold (ps)    slews    loads  markers
   before           90.8         10.0        0        0        0
   clock    38 LVT clock cells to SLVT for a clock-pin slew over 82 ps
   after            90.8         14.6        0        0        0

The sign-off (``signoff run signoff/caph_fxs_compact.toml --record``) then passed, and wrote the
derivative's rows into ``runs/signoff.csv``::

   PASS  clocks       24 of 24 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS caph_fxs_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

No check flagged the spare cells. Every own check passed on the final layout with its bad case
failing (check-floorplan on the placed design, check-clocks, check-slvt, occ-sim on the final
netlist, scan-sim through the 28 chains, xcheck after each reset sequence, and their bad cases).

Against release 1.2
-------------------

Release 1.2's figures come from run power1 (its sign-off and ``make check-clocks``), release 2.0's
from this run. Power by group comes from ``scripts/power_report.py`` on the two sign-offs' power
tables, at TT on the workload, without the limits' 23.7 mW of macro power.

==========================================  ===================  ===================
Figure                                      Release 1.2          Release 2.0
==========================================  ===================  ===================
Die area                                    21,147.6 um2         17,948.7 um2
Starting utilization                        48.0%                57.4%
Placed utilization (floorplan check)        49.6%                59.2%
Final utilization (sign-off)                51.7%                61.7%
Compactor strip, placed                     44.2%                45.3%
Global-route overflow                       0                    0
Worst setup, every mode and corner          +53.4 ps             +105.8 ps
Worst hold, every mode and corner           +10.6 ps             +14.1 ps
Skew core_clk / phy_clk / hclk, func SS     48.9 / 30.9 / 7.9    39.5 / 31.9 / 5.2 ps
Worst insertion delay (capture, SS)         329.9 ps             314.9 ps
Clock-pin slew at TT                        56.5 ps              58.4 ps
Power at TT                                 96.11 mW             96.22 mW
Clock network                               5.22 mW              5.10 mW
Registers                                   12.74 mW             12.89 mW
Combinational (hold and repair included)    4.27 mW              4.38 mW
Macros (own models)                         50.18 mW             50.15 mW
Static IR drop                              2.09%                2.52%
SLVT share                                  0.8%                 4.4%
Placed cells                                46,451               47,939
Hold delay cells                            2,146                3,569
Wire length                                 381,013 um           336,732 um
==========================================  ===================  ===================

The derivative draws 0.11 mW more than release 1.2 and 1.47 mW less than release 1.1, inside
the goal of 96.5 mW. Its clock network draws less (shorter trees), and its registers and logic a
little more: more hold delay cells (the flow's hold repair, where release 1.2 removed 2,316 buffers
that no check needed) and the SLVT cells of the flow's own setup repair, which release 1.2 had
turned to higher thresholds after routing. Its setup margin of 106 ps is unspent; no stage of the
flow trades it for power, since the plan sizes nothing up off the critical paths but sizes nothing
down either. The drop rose with the power density on the smaller die.

Open
----

The placed-utilization limit of 60% is checked on the placed design (59.2%); the final layout
holds 61.7%. The shorter edges and the fuller regions west of the strip routed clean here, but
with 6 to 8% less free area than release 1.x they leave less room for a later change. The layout
was not tried at other bump phases past the floorplan (run compact_bumps).
