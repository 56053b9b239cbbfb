Release 1.2
===========

Release 1.2 recovers standard-cell power on release 1.1's routed database, with release 1.1's
function, closure margins, pins, outline and placement. Releases 1.0 and 1.1 stay as they are and
still sign off.

Its stage, ``flow/power1.tcl``, turns release 1.1's hold buffers into delay cells of their
footprint. It moves the clock gates and leaf buffers of the trees to a higher threshold, except 36
that would drive a clock pin over the slew limit, and removes the hold buffers that no hold check
needs any more. It then sizes logic down and to higher thresholds off the critical paths, reroutes
the changed nets and gives back its start cell to any driver that then breaks a slew limit. No cell
moves, and no RTL, constraint or testbench changes. Release 1.0's finish stage writes the final
views into ``build/power1/pnr``.

.. figure:: ../images/caph_fxs_power1.png
   :alt: Release 1.2 layout with its delay cells and leaf buffers

   Release 1.2's final layout (``make power1-picture``), with the delay cells that took the place of
   hold buffers in green and the leaf buffers of the clock trees in cyan.

Sign-off
--------

The sign-off of release 1.2, ``signoff/caph_fxs_power1.toml``, takes the same limits, modes, corners
and power workload and proves the layout equal to release 1.1's netlist. It freezes ports, pins,
pin order, outline, logic and placement against release 1.1's final DEF, with each removed hold
buffer listed with its reason (``signoff/caph_fxs_power1.frozen.toml``, written by ``make
power1-frozen``). The clock trees keep their cells and places but not the masters of their gates
and leaves, so clock_tree is not frozen. Run power1 records the diagnosis, the stage and what failed
on the way.

Release 1.2 is commit 6025f68. A fresh clone of it with an empty build folder rebuilt the three
releases with ``make signoff``, releases 1.0 and 1.1 bit for bit, and the three sign-offs passed with
their record checks. Every own check passed on each layout with its bad case failing, ``signoff run
--release`` passed on release 1.2, and the views of the three were read back (run release_1_2).

.. list-table::
   :header-rows: 1
   :widths: 31 17 26 26

   * - Release 1.2 figure
     - Goal or limit
     - Release 1.1 (run release_1_1)
     - Release 1.2 (run power1)
   * - Power at TT on the workload
     - at most 96.5 mW
     - 97.69 mW
     - 96.11 mW
   * - Standard-cell power
     - 5% below release 1.1's
     - 23.81 mW
     - 22.24 mW (-6.6%)
   * - Worst setup and hold, every mode and corner
     - 45 ps, 10 ps
     - +73.7 ps, +11.7 ps
     - +53.4 ps, +10.6 ps
   * - Skew core_clk / phy_clk / hclk at SS (make check-clocks)
     - 80 ps
     - 39.4 / 34.8 / 6.5 ps
     - 48.9 / 30.9 / 7.9 ps
   * - Worst insertion delay (capture, core_clk, SS)
     - 350 ps
     - 312.8 ps
     - 329.9 ps
   * - Clock-pin slew at TT
     - 60 ps
     - 56.6 ps
     - 56.5 ps
   * - Static IR drop
     - 3%
     - 2.09%
     - 2.09%
   * - SLVT share
     - 32%
     - 6.0%
     - 0.8%
   * - Cells moved, added, removed, resized
     - 0 moved
     - not applicable
     - 0, 20, 2,316, 15,022

Where the power went
--------------------

The 1.57 mW saved came from four groups of cells.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Change
     - Power
   * - Hold buffers (4,462 buffers became 2,146 delay cells)
     - -0.84 mW
   * - Clock buffers and gates in LVT
     - -0.38 mW
   * - Smaller and higher-threshold logic and repair buffers
     - -0.26 mW
   * - Lighter outputs of the registers
     - -0.09 mW

The registers' 12.7 mW and the clock wiring's 3.3 mW are left, and only an RTL change (more clock
gating) or another tree could reduce them. The layout tool's own power recovery changed no cell of
this design, so the stage sizes cells in its own rounds on the same timer.

Building release 1.2
--------------------

``make power1-final`` builds release 1.2's final design in ``build/power1/pnr`` from release 1.1's,
and ``signoff run signoff/caph_fxs_power1.toml`` judges it. After a change to the power stage, you
renew the frozen table of its sign-off with ``make power1-frozen``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - What it does
   * - ``make power1``, ``power1-final``, ``power1-views``, ``power1-picture``
     - Release 1.2's power stage, its final views, its hand-off views and its picture
   * - ``make power1-frozen``
     - Renews the frozen table of release 1.2's sign-off from the power stage's removed buffers
   * - ``make power1-report``
     - Standard-cell power of releases 1.1 and 1.2 by group, kind and threshold class, from their
       last sign-off runs

Open points
-----------

* Release 1.2 keeps 0.6 ps of hold over the 10 ps margin at sign-off, where its own stage read
  2.1 ps. The difference grew from 0.5 ps at the start and was not analysed. Its core_clk skew rose
  by 9.5 ps against release 1.1, likely between its LVT gates and the 36 that stayed SLVT, and the
  sign-off counts fewer rerouted nets than the stage destroyed. Neither was analysed.
* The power stage repeats the routed-extraction and repair blocks of the release 1.1 ECO stage and
  its own fill-and-route sequence in three places. Its make rules follow the ECO's in shape, and
  the picture scripts repeat their preamble. The earlier files are inputs of the signed-off
  releases and were left as they are.
* The testbench, locked since release 1.2, samples ahb_irq two hclk edges after the ALARM read, so
  it does not check the exact edge that the Caph-FXS interface states. It sees each IRQ_STATUS bit
  only across runs, with nothing failing if a bit is never seen.
