Release 1.0
===========

Release 1.0 is Caph-FXS as the specification gives it, with register revision 1, synthesized and
laid out as one flat level, ``caph_fxs``, on an outline of 165.942 x 127.440 um at 48.0% starting
utilization. It is commit a6210df.

.. figure:: ../images/caph_fxs_overview.png
   :alt: Layout of caph_fxs with its units labelled

   Final layout of run signoff_reset (``make picture``). The nine row-buffer macros stand in two
   rows of facing pairs on the north side, and the compactor's cells (cyan) fill the east half
   round the two mask macros. The AHB register block (red) is at the south edge, and the clock
   entry with its OCCs and trunk buffers (green) is in the south-west corner.

.. figure:: ../images/caph_fxs_routed.png
   :alt: Layout of caph_fxs with its wiring

   The same layout with its wiring.

Sign-off
--------

A fresh clone of commit a6210df with an empty build folder rebuilt the block with ``make signoff``
and gave SIGNOFF PASS with 29 checks, the record check included. Every own check passed with its
bad case failing, and ``signoff run --release`` passed on that build (run release_1_0). The hand-off
views (GDS, abstract LEF, Liberty models of func, capture and shift at SS and FF, netlist, DEF,
SPEF, each mode's SDC, and the scan chain table and DEF) were read back in the open tools (run
views_readback). If you integrate the block, the Caph-FXS integration notes tell you how to use
them.

RTL freeze
----------

The RTL was frozen at commit d70d870. After freeze it changed at commits f945ced and 4a201f0, each
for a review finding or a failing test named in the Caph-FXS design review (rows 15 to 17). They
cover the first AHB transfer after hresetn, the static configuration written in traffic and the
four-state miss after an hresetn-only power-up. The outline is fixed at the freeze figures.

Targets and results
-------------------

The figures come from run signoff_reset (commit fc40b52) unless the row says otherwise. "Flow"
marks the layout tool's own timing of the final layout, and the other figures are the sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 30 18 32 20

   * - Target
     - Limit
     - Measured
     - Run
   * - core_clk setup at SS, 30 ps uncertainty
     - 1.000 ns
     - +99.9 ps func and capture
     - signoff_reset (flow)
   * - phy_clk setup at SS, 25 ps uncertainty
     - 1.280 ns
     - +56.7 ps (flow)
     - signoff_reset (flow)
   * - hclk setup at SS, 100 ps uncertainty
     - 4.000 ns
     - +1074.3 ps
     - signoff_reset (flow)
   * - Worst setup and hold over every mode and corner
     - 0 ps
     - +73.3 ps, +11.7 ps
     - signoff_reset
   * - Port budgets (PHY 550 ps, client 500/450 ps, AHB and hresetn 1.8/1.6 ns)
     - from mean clock arrival
     - sdc, constrained and exceptions checks pass
     - signoff_reset
   * - Skew per domain, macro pins included
     - 80 ps
     - 39.2 ps core_clk, 34.8 ps phy_clk (extracted, SS)
     - signoff_reset, make check-clocks
   * - Insertion delay, OCC included
     - 350 ps
     - 312.4 ps worst (capture, core_clk, SS)
     - signoff_reset, make check-clocks
   * - At-speed capture in both fast domains
     - full rate
     - capture mode met at SS and FF
     - signoff_reset
   * - OCC pulse count and 45% phase
     - exact, 45%
     - exact, shortest phase 50.0% (RTL and final netlist)
     - signoff_reset, make occ-sim
   * - SLVT share of cells
     - 32%
     - 6.2%
     - signoff_reset, make check-slvt
   * - Static IR drop per rail
     - 3%
     - 2.10%
     - signoff_reset
   * - DRC, LVS, routing
     - no marker
     - passed
     - signoff_reset
   * - Scan chains, one domain each
     - 400 flops
     - 28 chains, longest 393, flushed in simulation on the final netlist
     - signoff_reset, make scan-sim
   * - Sustained input
     - 8 blocks per phy_clk cycle
     - 8.000
     - signoff_reset (bench test=workload)
   * - Instances
     - about 50,000
     - 47,692 placed (37,745 synthesized)
     - signoff_reset
   * - Outline and starting utilization
     - 21,150 um2, 48%, 1.3:1
     - 21,148 um2 (165.942 x 127.440 um), 48.0%
     - signoff_reset, make check-floorplan
   * - Control outputs known after reset
     - no unknown
     - all four reset sequences pass
     - signoff_reset, make xcheck

The macros have a typical-only timing view, so every figure on a path through them is an estimate,
and so is the macro power. The measured power, 97.9 mW at TT in release 1.0 (96.1 mW in release
1.2, run power1), counts the macros twice. Their own models give 50.2 mW, and the limits add the
specification's 23.7 mW for them on top. The standard cells draw 24.0 mW, against the
specification's estimate of 60 mW for the block with 24 mW in the macros.

Building release 1.0
--------------------

``make final`` builds release 1.0's final design in ``build/pnr``, and ``make views`` writes its
hand-off views. ``signoff run signoff/caph_fxs.toml`` judges the release, and ``make picture``
draws the pictures above. The README lists the other targets of the flow.

Open points
-----------

* ``signoff/pending`` keeps two rows, and neither is a failing sign-off check. The limits count the
  macros' power twice (macro-power). One mutant, bit 27 of the FLUSHES counter, survives every
  bench run of the five releases, because no testbench run can reach 2^27 flushes (flush-mutant).
* The SRAM timing and power rest on typical-only models and are estimates. The macro cells in the
  GDS are empty, because the kit has no layout for them.
* The hclk test mux is a plain mux whose tester rules the specification gives but no simulation
  shows.
