Release 2.1
===========

Release 2.1 is register revision 3, made in the metal layers of release 2.0, whose base layers are
the next chip's. In revision 3 an instance out of service is failed, so its kept slots are replaced
by EC blocks, STATUS.FAILED shows it and BLOCKS_REPLACED counts them. The IN_SERVICE synchronizers
reset to 1, and ID reads 0x4658_5303. Revision 3 also carries three corrections: at a search hit the
lanes take the earliest of two frame-start groups, in 400G mode alignment is lost when the group at
j = 0 is not whole for three frames in a row, and a SNAPSHOT write still pending when a domain reset
is seen ends with ERROR.

Revision 3 is a patch on release 1.1's patched sources (``eco/rev3/``), which make applies with its
testbench patch to a copy in ``build/metal1/src``. Releases 1.0 to 2.0 keep their revisions. The ECO
stage, ``flow/spare_eco.tcl``, reads release 2.0's final database, finds the next-state gates of
the registers that ``eco/rev3/spare_registers.txt`` lists and checks that the pins which the change
list moves reach exactly those registers. It rewires 32 of the 1,032 spare cells from the change list
``eco/rev3/spare_changes.csv``, moves four input pins of existing gates onto existing nets and routes
only the changed nets, in M2 to M4. The finish stage then writes the final views.

The Caph-FXS specification gives the mapping, the masks and the timing in section Revision 3, and
the Caph-FXS design review gives its findings (rows 36 to 49). The Caph-FXS integration notes,
section Release 2.1, tell you what changes at the chip level.

.. figure:: ../images/caph_fxs_metal1.png
   :alt: Release 2.1 layout with the spare clusters that it takes

   Release 2.1's final layout (``make metal1-picture``), with the spare cells in green and the 32
   taken in magenta. The rings mark their nine clusters west of the compactor strip, near the
   overhead unit's fail flags and alignment counter, the IN_SERVICE synchronizers, the PHY port's
   lane select and the register block.

Sign-off
--------

The sign-off of release 2.1, ``signoff/caph_fxs_metal1.toml``, takes the same limits, modes,
corners, workload and macro figures, and release 2.0's feed points. Its reference for equivalence is
revision 3's sources and their synthesis with release 1.0's settings. A [frozen] table on release
2.0's final database holds the ports, pins, pin order, outline, clock trees and base layers, and M5
to M9 with their vias. Its goals are no cell added, removed, moved or resized, and release 2.0's
area, power and margins. ``make mask-list`` compares the two releases' GDS layer by layer. Run
metal1 records the release's first layout and sign-off, and run mends the layout with revision 3's
corrections.

With the corrections, ``signoff run signoff/caph_fxs_metal1.toml --record`` passed in the working
build with 30 checks, release 2.0 rebuilt bit for bit beneath it, and every own check passed with its
bad case failing, the mask list included (run mends). A fresh clone of commit 5ac3720 rebuilt it bit
for bit and gave SIGNOFF PASS with its record check and every own check again (run release_mends).
The release as first signed off is commit
6649d5a, whose fresh clone passed ``make signoff`` with five releases and ``signoff run --release``
(run release_2_1).

.. list-table::
   :header-rows: 1
   :widths: 31 17 26 26

   * - Release 2.1 figure
     - Goal or limit
     - Release 2.0 (run compact_c)
     - Release 2.1 (run mends)
   * - Cells added, removed, moved, resized
     - 0
     - not applicable
     - 0, 0, 0, 0
   * - Masks changed (make mask-list)
     - within M1 to M4, V1 to V3
     - not applicable
     - V1, M2, V2, M3, V3, M4
   * - Spare cells taken
     - no limit
     - not applicable
     - 32 in 9 clusters, 1,000 left
   * - Nets rerouted (sign-off)
     - no limit
     - not applicable
     - 93 (32 new, 13 removed)
   * - Worst setup and hold, every mode and corner
     - 45 ps, 10 ps
     - +105.8 ps, +14.1 ps
     - +74.7 ps, +14.1 ps
   * - Worst path through the spares (sts_failed[2], phy_clk, SS)
     - 45 ps
     - not applicable
     - +74.7 ps (flow +58.1 ps)
   * - Power at TT on the workload
     - at most 96.5 mW
     - 96.22 mW
     - 95.86 mW
   * - Skew core_clk / phy_clk / hclk at SS (make check-clocks)
     - 80 ps
     - 39.5 / 31.9 / 5.2 ps
     - 39.5 / 31.9 / 5.2 ps
   * - Worst insertion delay, clock-pin slew at TT
     - 350 ps, 60 ps
     - 314.9 ps, 58.4 ps
     - 314.9 ps, 58.4 ps
   * - Static IR drop, SLVT share
     - 3%, 32%
     - 2.52%, 4.4%
     - 2.51%, 4.4%
   * - Die area
     - at most 17,976 um2
     - 17,948.7 um2
     - 17,948.7 um2

Building release 2.1
--------------------

``make metal1-final`` builds release 2.1's final design in ``build/metal1/pnr`` from release 2.0's
final database, and ``signoff run signoff/caph_fxs_metal1.toml`` judges it. The ECO stage needs
release 2.0's routed database, so it runs outside CI.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - What it does
   * - ``make metal1-src``, ``metal1-synth``, ``metal1-bench``, ``metal1-equiv``
     - Revision 3's patched copy, its synthesis with release 1.0's settings, its testbench runs and
       the synthesis against its RTL
   * - ``make metal1``, ``metal1-final``, ``metal1-views``, ``metal1-picture``
     - Release 2.1's ECO stage on release 2.0's final database, its final views, its hand-off views
       and its picture
   * - ``make mask-list``, ``mask-list-bad``
     - The layers whose shapes differ between release 2.0's and release 2.1's GDS, and the bad case
       with one cell moved
   * - ``make check-floorplan-bad-metal1``
     - The floorplan check's final items on release 2.1 with a wrong change list, which must fail

Open points
-----------

* The review of release 2.1's Revision 3 section (design review rows 36 to 43) came after three
  trial routes of its change list in a scratch copy of the stage (run metal1_trial), and before the
  committed ECO stage was written.
* A write that swaps one fail cause for another can pass one row's kept slots as data in release
  2.1, and the specification gives the rule that avoids it. In simulation both bits cross in the
  same cycle, so no such row was seen in the design, and the bench's acceptance of them was shown
  only on throwaway copies of the RTL with longer synchronizers. The bench checks the synchronizers'
  window as the interface states it, so up to about three cycles of extra latency would go unseen.
  It also changes one CTRL value at a time, does not exercise the vote within the window, reads
  STATUS once after each change in traffic and polls it after a reset without traffic.
* Revision 3's five new tests run behind release 1.1's member, phy_reset, oh_errors, calswitch and
  core_reset tests in the same runs, because the sign-off allows twelve runs. They start from the
  bench's time-zero state, but with the macros' contents of the first test and different random
  traffic from a run of their own.
* The SNAPSHOT test sweeps the resets without traffic, so the counters of the reset domain read 0
  after the reset whatever the response. The response check catches a wrong OKAY, the counters do
  not.
* The offset tests and the search test run without pad groups, apart from the two cases of a pad
  group right after the deciding group of a loss, so a pad group that moves the restart of the search
  is not covered.
* The release run with revision 3's corrections (run release_mends) gave the lock check as not
  applicable in its clone, and the release bars (``signoff run --release``) were not run on them.
* The mask list compares the layers' shapes, and the macros are empty cells in the GDS, so it would
  not see a moved macro. The sign-off's frozen check of the base layers would.
* Release 2.1's power (95.86 mW) is 0.36 mW below release 2.0's because revision 3's bench sequence
  changes the workload's activity slightly, not because of the change, which adds no cell.
