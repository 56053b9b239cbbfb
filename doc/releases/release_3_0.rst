Release 3.0
===========

Release 3.0 is the 1.2 GHz speed grade of register revision 3, for the chip's faster product, whose
core PLL runs the client demux and the block's core_clk at 1.2 GHz. It has release 2.1's function,
registers and ports (ID 0x4658_5303), and it is synthesized and laid out anew with core_clk at
833 ps. phy_clk, hclk, scan_clk, every uncertainty, port delay, skew, insertion, drop and scan limit
stay as in releases 1.0 to 2.1, and every bound in core cycles keeps its count, so the latency bound
is now 7.5 ns.

The sources are revision 3's patched copy, with its corrections, and two RTL changes of the grade's
own. In ``eco/fast/acc_base_copies.patch`` each copy of the accumulator's append position serves two
positions instead of four, which halved the fan-out that set the worst core_clk paths of the trial
placement. In ``eco/fast/reset_bypass_cells.patch`` the test bypass of each domain reset is one AO22
cell, so that synthesis adds no term that lets a reset port reach the domain logic with test_mode
low. make applies both to the grade's copy in ``build/fast/src`` alone. The mode constraints
take core_clk's period from ``CORE_CLK_PERIOD_PS`` (1,000 ps unless a run sets it), and the grade's
synthesis, stages, checks and sign-off set 833. The same stage scripts build the layout with the
grade's settings file, ``flow/plans/fast.tcl``: an outline of 167.616 x 128.790 um derived at 48%
from the frozen synthesis, release 1.0's floorplan structure, release 2.0's spare clusters and LVT
clock leaves, and M7 power straps at half pitch.

The Caph-FXS specification gives every figure at 0.833 ns, the outline, the power budget and the RTL
change in section Speed grade, and the Caph-FXS design review gives the section's review (rows 50 to
61) and the plan's (rows 62 to 66), both made before any placement of the grade. The Caph-FXS
integration notes, section Release 3.0, tell you what changes at the chip level.

.. figure:: ../images/caph_fxs_fast.png
   :alt: Release 3.0 layout with its spare cells and clock leaves

   Release 3.0's final layout (``make fast-picture``), with the row buffer on the north side, the
   mask macros at mid-height of the compactor strip, the spare cells in green and the clock leaf
   buffers in cyan.

Sign-off
--------

``signoff/caph_fxs_fast.toml`` includes the grade's own limits (core_clk at 0.8333 ns in func and
capture, die at most 23,260 um2), sets 833 ps in each mode's constraints and runs the workload at
0.833 ns. Its goals are the derived die (21,588 um2), the derived power (107.5 mW), 10 ps of setup
and hold slack in every mode and corner, and revision 3's faults. Run fast_b records the first
layout and its sign-off, and run mends the layout with revision 3's corrections.

Release 3.0 with revision 3's corrections is laid out anew from them (run mends). The ECO stage is
followed by ``flow/clock_pins.tcl``, which gives an SLVT clock cell that still drives a clock pin
over the plan's 86 ps at SS the next size, since the sign-off holds clock pins to 60 ps at TT. Its
sign-off ``signoff run signoff/caph_fxs_fast.toml --record`` passed in the working build with 30
checks, and every own check passed on the final layout with its bad case failing. A fresh clone of
commit 5ac3720 rebuilt it bit for bit and gave SIGNOFF PASS with its record check and every own
check again (run release_mends). The release as first signed off is commit f8a8536, whose fresh clone passed ``make signoff`` with six releases
(run release_3_0).

.. list-table::
   :header-rows: 1
   :widths: 34 20 23 23

   * - Figure
     - Goal or limit
     - Release 2.1 (run metal1)
     - Release 3.0 (run mends)
   * - core_clk period
     - 0.8333 ns (1.0 ns for 2.1)
     - 1.000 ns
     - 0.833 ns
   * - Worst setup, every mode and corner
     - 10 ps
     - +74.7 ps
     - +29.5 ps
   * - Worst hold, every mode and corner
     - 10 ps
     - +14.1 ps
     - +14.9 ps
   * - Power at TT on the workload
     - 107.5 mW
     - 95.86 mW
     - 104.61 mW
   * - Static drop
     - 3%
     - 2.51%
     - 1.85%
   * - Die
     - 21,588 um2 (limit 23,260)
     - 17,948.7 um2
     - 21,587.3 um2
   * - Skew (core_clk / phy_clk / hclk, func, SS)
     - 80 ps
     - 39.5 / 31.9 / 5.2 ps
     - 48.5 / 26.6 / 4.4 ps
   * - Insertion delay, OCC included
     - 350 ps
     - 314.9 ps
     - 330.5 ps
   * - SLVT share
     - 32%
     - 4.4%
     - 3.6%

Targets
-------

Every target of the specification at the grade's period, with the run or check behind each figure:

.. list-table::
   :header-rows: 1
   :widths: 36 22 24 18

   * - Target
     - Limit
     - Release 3.0
     - Run or check
   * - core_clk setup at SS, 30 ps uncertainty
     - 0.833 ns
     - +29.5 ps (capture), +33.1 ps (func)
     - mends
   * - phy_clk setup at SS, 25 ps uncertainty
     - 1.280 ns
     - +213.5 ps
     - mends
   * - hclk setup at SS, 100 ps uncertainty
     - 4.000 ns
     - +723.2 ps
     - mends
   * - Hold in every mode at FF
     - 0 ps (goal 10 ps)
     - +14.9 ps
     - mends
   * - Port budgets from the mean clock arrival
     - PHY 550 ps, client 500 and 450 ps, AHB 1.8 and 1.6 ns
     - met
     - mends
   * - Port registers' clock arrival from the domain's mean, every mode and corner
     - 5% of the clock's period: 41.65 ps core_clk, 64 ps phy_clk, 200 ps hclk, 500 ps scan_clk
     - 23.4 ps (scan_clk, shift, FF); nearest its allowance 15.1 of 41.65 ps (core_clk, capture, SS)
     - mends
   * - Skew per domain, macro pins included
     - 80 ps
     - 48.5 / 26.6 / 4.4 ps
     - check-clocks
   * - Insertion delay with the OCC, func and capture
     - 350 ps
     - 330.5 ps
     - check-clocks
   * - OCC pulses and phases at 0.833 ns
     - exact count, 45%
     - passed, shortest phase 50%
     - occ-sim
   * - scan_en at every load before the first capture pulse
     - 2.5 ns (check 2.0 ns)
     - 1,149.5 ps
     - check-scan-enable
   * - Scan chains within one domain
     - 400 flops
     - 28 chains, at most 396
     - check-floorplan, scan-sim
   * - SLVT share
     - 32%
     - 3.6%
     - check-slvt
   * - Static drop per rail, with the macro figures
     - 3%
     - 1.85%
     - mends
   * - Starting and placed utilization
     - 48%, at most 60%
     - 48.0%, 49.7%
     - check-floorplan
   * - Sustained input
     - 8 blocks per phy_clk cycle
     - 8
     - mends (bench)
   * - Latency from the row-buffer read
     - 9 core cycles
     - passed in every bench run at 0.833 ns
     - mends (bench)
   * - Control outputs known after each reset
     - no unknown
     - passed
     - xcheck

How to build
------------

::

   make fast-synth      # synthesis of the grade at 833 ps in build/fast/synth
   make fast-place      # floorplan, scan and placement in build/fast/pnr
   make fast-final      # clock trees, routing, the ECO and clock-pin stages and the final views
   make fast-bench      # revision 3's testbench at 0.833 ns on the grade's sources
   make fast-equiv      # the placed netlist against the grade's RTL
   make fast-early      # the sign-off's early checks on the placed design
   make fast-check-floorplan fast-check-floorplan-final
   make fast-views fast-picture
   make fast-trial      # the trial on release 1.0's outline (run fast_trial)

The own checks run on the grade's final layout with ``make signoff``, or one at a time with the
grade's variables (``FAST_CHECK_VARS`` in the Makefile).

Open points
-----------

* The testbench was fixed for this grade, so the review's exact-latency test and a stall in every
  pipeline phase were not in its release run. The testbench grown with release 4.0 has both, and
  they pass on this grade's sources at 0.833 ns. Release 4.0's release run (run release_4_0)
  rebuilt this grade bit for bit from a fresh clone and gave it SIGNOFF PASS with the grown
  testbench, outside the release bars.
* The power budget scales the whole of core_clk's dynamic power, so it errs high, and the data part
  was not split from the clock part.
* The floorplan's drop estimate errs high by about 31% on release 2.1's outline. It was not run on a
  second layout to confirm the ratio.
* The Gray pointers' bound of 833 ps ignores the launching skew, as in every release. Their paths are
  short, but no skew report of the pointer bits was written.
* In the layout as first released (run fast_b), the worst core_clk path ran from cli_ready through
  two delay cells of the hold repair (65 ps at SS). ``make fast-hold-cell-loads`` (scripts/hold_cell_loads.tcl, run on the routed database
  without changing it) shows that hold9592 serves the client port's skid registers from_skid[0]
  to [7] and skid_count[0], and hold10836 skid_count[0] alone. Every one of those endpoints had 31
  to 49 ps of hold slack at FF against the ECO stage's 14 ps, so both cells were more than hold
  needed. The layout with revision 3's corrections was not analysed in the same way.
* The release run with revision 3's corrections (run release_mends) gave the lock check as not
  applicable in its clone, and the release bars (``signoff run --release``) were not run on them.
* The scan-enable check holds every load to the core clock's window, including phy_clk's loads, which
  have 3.84 ns.
* Under the release bars two OCC mutants survive the design's own testbench (the core OCC's
  ``pulses_left`` term and the PHY OCC's pulse gate stuck at 1), besides the flush counter's bit 27.
  The testbench was fixed for this grade (run release_3_0). The testbench grown with release 4.0
  catches both in its registers run, on this grade's sources too (``signoff run
  signoff/caph_fxs_fast.toml --only bench,coverage,mutants``, 29 of 30 by the design's own bench).
  In release 4.0's release run both were drawn and caught on this grade and on every other release
  (run release_4_0).

The sign-off's clocks check allows each clock 5% of its period from its mean arrival at the port
registers, 500 ps for scan_clk and 41.65 ps for core_clk. The largest port item, 23.4 ps, is
scan_clk's in shift at FF, and the one nearest its allowance is core_clk's in capture at SS, 15.1 of
41.65 ps (run mends).
