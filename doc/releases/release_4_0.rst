Release 4.0
===========

Release 4.0 is register revision 3 at core_clk 1.0 GHz for the chip's second product, whose memory
library has two-clock register files of at most 64 words. It has release 2.1's function, registers
and ports (ID 0x4658_5303), and it builds the row buffer from eighteen fakeregfile_64x64 in place of
nine fakeregfile_128x64, laid out anew on an outline of its own. Every figure of the specification
stays as written, and releases 1.0 to 3.0 keep their sources and layouts.

Each of the nine lanes is a pair of banks, rows 0 to 63 in bank 0 and rows 64 to 127 in bank 1. The
memory wrapper (``rtl/banked/ram_2c_128x64.sv``) keeps the 128-word wrapper's ports and read timing:
a write or a read enables only the bank that bit 6 of its address names, the bank bit is registered
on the read edge without a reset, and a 2:1 mux after the two macros gives the row. Each bank's read
and write clocks pass through a clock gate of its own, enabled by that bank's access and held open by
scan_en in shift. The project writes the macro's model from its Liberty pins
(``rtl/models/banked/fakeregfile_64x64.sv``), because the kit's model has other ports. make copies
both into ``build/banked/src`` alone, on revision 3's sources, and the RTL was frozen at commit
1d4969c.

The same stage scripts build the layout with the release's settings file, ``flow/plans/banked.tcl``:
an outline of 181.116 x 139.320 um derived at 48% from the frozen synthesis, the row buffer in three
rows of three lanes in the north-west, each lane's banks facing across a 16 um channel, the compactor
strip over the full height in the east, release 3.0's grid and spare clusters, and SLVT clock leaves.

Revision 3's three corrections enter the routed design through its spare cells. make lays out
revision 3 as synthesized before them (``build/banked/base``: revision 3's RTL patch on release
1.1's copy, with the banked wrapper), which gives the layout of the release's first sign-off (run
banked_c) to the last bit, and after the ECO stage ``flow/spare_eco.tcl``, release 2.1's stage, rewires 12 spares in three
clusters and moves seven input pins of existing gates as ``eco/banked/spare_changes.csv`` lists,
routing only the changed nets in M2 to M5. No cell is added, moved or resized, and no clock net
changes. The synthesis of the corrected sources (``build/banked/synth``) is the reference of the
sign-off's comparison with the final netlist.

The Caph-FXS specification gives the macro, the banks, the outline, the power budget, the drop
estimate and the clocks in section 64-word register files, and the Caph-FXS design review gives the
section's review (rows 67 to 75) and the plan's (rows 76 to 79), both made before any placement of
the release. The Caph-FXS integration notes, section Release 4.0, tell you what changes at the chip
level.

.. figure:: ../images/caph_fxs_banked.png
   :alt: Release 4.0 layout with its spare cells and clock leaves

   Release 4.0's final layout (``make banked-picture``), with the eighteen banks in three rows in
   the north-west, the mask macros at mid-height at the strip's west edge, the spare cells in green,
   the clock leaf buffers in cyan and rings around the three clusters whose spares the corrections
   take: the lane select below the row buffer's west end, the alignment counter and the data phase
   in the register block.

Sign-off
--------

``signoff/caph_fxs_banked.toml`` includes the release's own limits (2.5 mW for each 64-word macro,
die at most 26,200 um2), derates the 64-word macro in each mode's constraints (``ROW_MACRO``) and
takes the project's model of the macro. Its goals are the derived die (25,234 um2), the derived power
with the banks' leakage (105.6 mW; 103.3 mW in the first budget), 10 ps of setup and hold slack in
every mode and corner, and revision 3's faults. Run banked_c records the first layout and its
sign-off, and run mends_spares the corrections through the spare cells.

With the corrections through the spare cells (commit d99b5ae), ``signoff run
signoff/caph_fxs_banked.toml --record`` gave SIGNOFF PASS in the working build (30 checks passed), and every own check passed with its bad case failing (run
mends_spares). The corrections change no figure of the first layout's sign-off: setup, hold, power,
drop, skew and insertion are those of run banked_c. A fresh clone of commit 5ac3720 rebuilt it bit
for bit and gave SIGNOFF PASS with its record check and every own check again (run
release_mends).

Before the corrections, release 4.0's layout was that of commit 0a8e956, signed off at commit
60fa933. Its layout and first sign-off are run banked_c, which passed
every check but the power goal of the first budget (105.54 mW against 103.3 mW), since that budget
left out the 64-word macro's leakage. Against the corrected goal of 105.6 mW the same layout gave SIGNOFF PASS with its
record check in the working build of commit 60fa933 (run banked_d). A fresh clone of commit ae92f87
rebuilt the seven releases, this one bit for bit as in the working build, and gave each SIGNOFF PASS
with its record check, every own check passing on the seven final layouts with its bad case
failing; ``signoff run --release`` then passed on this release in that clone's build, and ``make
views-check`` read back the seven releases' views (run release_4_0).

.. list-table::
   :header-rows: 1
   :widths: 34 20 23 23

   * - Figure
     - Goal or limit
     - Release 2.1 (run metal1)
     - Release 4.0 (run mends_spares)
   * - Worst setup, every mode and corner
     - 10 ps
     - +74.7 ps
     - +141.1 ps
   * - Worst hold, every mode and corner
     - 10 ps
     - +14.1 ps
     - +13.7 ps
   * - Power at TT on the workload
     - 105.6 mW
     - 95.86 mW
     - 105.54 mW
   * - Unit's own power (less the limits' macro figure)
     - 72.2 mW
     - 72.16 mW
     - 59.34 mW
   * - Static drop
     - 3%
     - 2.51%
     - 1.73%
   * - Die
     - 25,234 um2 (limit 26,200)
     - 17,948.7 um2
     - 25,233.1 um2
   * - Skew (core_clk / phy_clk / hclk, func, SS)
     - 80 ps
     - 39.5 / 31.9 / 5.2 ps
     - 58.8 / 69.2 / 4.8 ps
   * - Insertion delay, OCC included
     - 350 ps
     - 314.9 ps
     - 348.3 ps
   * - SLVT share
     - 32%
     - 4.4%
     - 3.8%

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 36 22 24 18

   * - Target
     - Limit
     - Release 4.0
     - Run or check
   * - core_clk setup at SS, 30 ps uncertainty
     - 1.000 ns
     - +141.1 ps (capture), +146.0 ps (func)
     - mends_spares
   * - phy_clk setup at SS, 25 ps uncertainty
     - 1.280 ns
     - +208.6 ps
     - mends_spares
   * - hclk setup at SS, 100 ps uncertainty
     - 4.000 ns
     - +735.8 ps
     - mends_spares
   * - Hold in every mode at FF
     - 0 ps (goal 10 ps)
     - +13.7 ps
     - mends_spares
   * - Port budgets from the mean clock arrival
     - PHY 550 ps, client 500 and 450 ps, AHB 1.8 and 1.6 ns
     - met
     - mends_spares
   * - Port registers' clock arrival from the domain's mean, every mode and corner
     - 5% of the clock's period: 50 ps core_clk, 64 ps phy_clk, 200 ps hclk, 500 ps scan_clk
     - 33.6 ps (scan_clk, shift, SS); nearest its allowance 17.7 of 50 ps (core_clk, func, SS)
     - mends_spares
   * - Skew per domain, the 36 bank clock pins included
     - 80 ps
     - 58.8 / 69.2 / 4.8 ps
     - check-clocks
   * - Insertion delay with the OCC, func and capture
     - 350 ps
     - 348.3 ps (capture, core_clk, SS)
     - check-clocks
   * - OCC pulses and phases
     - exact count, 45%
     - passed, shortest phase 50%
     - occ-sim
   * - Scan chains within one domain
     - 400 flops
     - 28 chains, at most 390
     - check-floorplan, scan-sim
   * - SLVT share
     - 32%
     - 3.8%
     - check-slvt
   * - Static drop per rail, with the macro figures
     - 3%
     - 1.73%
     - mends_spares
   * - Starting and placed utilization
     - 48%, at most 60%
     - 48.0%, 49.6%
     - check-floorplan
   * - Sustained input
     - 8 blocks per phy_clk cycle
     - 8
     - mends_spares (bench)
   * - Latency from the row-buffer read
     - 9 core cycles
     - 8, or 9 for a flushed row, exactly, in the flush run
     - mends_spares (bench)
   * - Control outputs known after each reset
     - no unknown
     - passed
     - xcheck

How to build
------------

::

   make banked-src      # revision 3's sources with the corrections and the banked wrapper in build/banked/src
   make banked-synth    # their synthesis in build/banked/synth, the sign-off's reference
   make banked-base-synth   # the laid-out synthesis, before the corrections, in build/banked/base
   make banked-place    # floorplan, scan and placement in build/banked/pnr
   make banked-final    # clock trees, routing, the ECO stage, the corrections and the final views
   make banked-bench    # the testbench on the release's sources with the 64-word model
   make banked-synth-equiv  # the synthesis against the corrected RTL
   make banked-equiv    # the placed netlist against the RTL before the corrections
   make banked-early    # the sign-off's early checks on the placed design
   make banked-check-floorplan banked-check-floorplan-final banked-check-clocks
   make banked-views banked-picture

The own checks run on the release's final layout with ``make signoff``, or one at a time with the
release's variables (``BANKED_CHECK_VARS`` in the Makefile). ``make check-unit-power`` holds the
sign-off's power less the limits' 46.2 mW of macro power to release 2.1's 72.2 mW.

Open points
-----------

* The corrected final netlist is proved equal to the corrected synthesis by the sign-off alone. The project's own
  equivalence run compares the placed netlist with the RTL before the corrections; on the netlist
  after the clock tree it found no answer, since the clock gate copies have no partners (run
  mends_spares).
* The capture insertion delay at SS, 348.3 ps, is 1.7 ps inside 350 ps.
* The power goal was corrected after the first sign-off, because the budget derived before layout
  left out the 64-word macro's leakage (2.32 mW).
* The release run with revision 3's corrections (run release_mends) gave the lock check as not
  applicable in its clone, and the release bars (``signoff run --release``) were not run on them.
* The bank bit reaches its 64 mux selects through twelve inverters of the repairs, at +237 ps, which
  a single delay cell ahead of a small tree could replace (run banked_c).
* The congestion map draws no outline of the 64-word macros (run banked_c).
* The drop estimate left out the banks' leakage, 5% of the macros' power (run banked_floorplan).
* Two hold buffers stand on the worst core_clk path from cli_ready, as in release 3.0, and were not
  taken out at +146 ps.
* The latency and stall tests check each stall offset against the reference model at the ports, which
  cannot show which pipeline stage a stall reached.
