Release 2.0
===========

Release 2.0 is the derivative for the next chip. It has revision 2's function (release 1.1's
register block), laid out anew from synthesis on a die of 152.820 x 117.450 um, which is 17,948.7
um2 or 85% of release 1.0's. Its base layers carry 86 clusters of spare gates for later metal-only
fixes. Releases 1.0 to 1.2 stay as they are and still sign off.

Release 2.0 synthesizes release 1.1's patched sources with release 1.0's settings, which gives the
same netlist as release 1.1. It runs the same stage scripts with its own settings file,
``flow/plans/compact.tcl``, which holds the following:

* the outline and a macro band 9 um narrower
* a density bound over the compactor strip in global placement
* the spare clusters
* delay cells for hold repair
* LVT clock gates and leaf buffers from the tree stage
* the ECO stage's guards, set from the comparison of the flow's timing with the sign-off's
* an SLVT twin for the few clock cells whose pins would break the slew limit

The Caph-FXS specification gives the plan and its figures in section Compact derivative, and the
Caph-FXS design review gives its findings (rows 19 to 35). The Caph-FXS integration notes, section
Release 2.0, tell you what changes at the chip level.

.. figure:: ../images/caph_fxs_compact.png
   :alt: Release 2.0 layout with its spare cells and leaf buffers

   Release 2.0's final layout (``make compact-picture``), with the spare clusters in green and the
   clock trees' leaf buffers in cyan, denser over the compactor strip (east) and the register block
   (south).

.. figure:: ../images/caph_fxs_compact_congestion.png
   :alt: Release 2.0 global route demand

   Demand map of release 2.0's global route.

Sign-off
--------

The sign-off of release 2.0, ``signoff/caph_fxs_compact.toml``, takes the same limits, modes,
corners, power workload and macro figures, and the patched RTL and testbench. It has its own power
feed points under its bumps (``signoff/caph_fxs_compact.power_feed.toml``, written by ``make
compact-feed``). The run records compact_floorplan, compact_power and compact_c describe the runs
that decided it.

Release 2.0 is commit 1a4932a. A fresh clone of it with an empty build folder rebuilt the four
releases with ``make signoff``, releases 1.0 to 1.2 bit for bit, and the four sign-offs passed with
their record checks. Every own check passed on each layout with its bad case failing, ``signoff run
--release`` passed on release 2.0, and the views of the four were read back (run release_2_0).

.. list-table::
   :header-rows: 1
   :widths: 31 17 26 26

   * - Release 2.0 figure
     - Goal or limit
     - Release 1.2 (run power1)
     - Release 2.0 (run compact_c)
   * - Die area
     - at most 17,976 um2
     - 21,147.6 um2
     - 17,948.7 um2
   * - Starting, placed and final utilization
     - placed 60%
     - 48.0%, 49.6%, 51.7%
     - 57.4%, 59.2%, 61.7%
   * - Compactor strip at placement (make check-floorplan)
     - 45% +- 8%
     - 44.2%
     - 45.3%
   * - Power at TT on the workload
     - at most 96.5 mW
     - 96.11 mW
     - 96.22 mW
   * - Worst setup and hold, every mode and corner
     - 45 ps, 10 ps
     - +53.4 ps, +10.6 ps
     - +105.8 ps, +14.1 ps
   * - Skew core_clk / phy_clk / hclk at SS (make check-clocks)
     - 80 ps
     - 48.9 / 30.9 / 7.9 ps
     - 39.5 / 31.9 / 5.2 ps
   * - Worst insertion delay (capture, core_clk, SS)
     - 350 ps
     - 329.9 ps
     - 314.9 ps
   * - Clock-pin slew at TT
     - 60 ps
     - 56.5 ps
     - 58.4 ps
   * - Static IR drop
     - 3%
     - 2.09%
     - 2.52%
   * - SLVT share
     - 32%
     - 0.8%
     - 4.4%
   * - Spare cells (make check-floorplan)
     - about 1%
     - none
     - 1,032 in 86 clusters, 86.5 um2 (1.2%)
   * - Placed cells, wire length
     - no limit
     - 46,451, 381,013 um
     - 47,939, 336,732 um

Building release 2.0
--------------------

``make compact-final`` builds release 2.0's final design in ``build/compact/pnr`` from its own
synthesis, and ``signoff run signoff/caph_fxs_compact.toml`` judges it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - What it does
   * - ``make compact-synth``, ``compact-floorplan``, ``compact-place``, ``compact-cts``,
       ``compact-route``, ``compact-final``
     - Release 2.0's synthesis and layout stages in ``build/compact``, with
       ``flow/plans/compact.tcl``
   * - ``make compact-check-floorplan``, ``check-floorplan-bad-compact``
     - Release 2.0's floorplan check on its own targets and its bad case
   * - ``make compact-equiv``, ``compact-early``
     - Release 2.0's placed netlist against the RTL, and the sign-off's early checks on it
   * - ``make compact-feed``, ``compact-views``, ``compact-picture``
     - Renews release 2.0's committed power feed points, writes its hand-off views, and draws its
       picture and congestion map

Open points
-----------

* Release 2.0 starts at 57.4% against the 48% for which release 1.x's outline was sized, because
  the derivative's outline is set by the chip's area. The regions west of its compactor strip end
  at 65% to 68% (46% to 51% in release 1.x), which leaves less room for a later change there. M6
  over the macro band carries 0.30 of its tracks on average against release 1.0's 0.28, at the
  same peak (runs compact_b and compact_c).
* Release 2.0's drop (2.52%) assumes the chip's bumps centred on each instance's core. With the
  bump array 25 um east of that, the floorplan's estimate for VDD rose from 1.38% to 2.59%, 1.70%
  of it in M8 and M9 against their 1.5% share (run compact_bumps). The integration notes ask for
  that phase.
* The review of release 2.0's plan (design review rows 19 to 30) read the specification's section
  after the derivative's first trial layout (run compact_a) had run, not before any layout work.
* Release 2.0 keeps its flow's 3,569 hold delay cells and the SLVT cells of its setup repair, and its
  106 ps of setup slack is unspent. It draws 96.22 mW, 0.11 mW more than release 1.2, inside its
  goal. The spare cells are RVT and leak, and a fix through them on a compactor path may not close.
