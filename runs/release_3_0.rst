Release 3.0
===========

Release 3.0 of caph_fxs is the design of commit f8a8536: the 1.2 GHz speed grade of register
revision 3, synthesized and laid out anew with core_clk at 833 ps (run fast_b). A fresh clone of
that commit, with an empty build folder, rebuilt the six releases from the committed files with
``make signoff THREADS=8`` in 157 minutes: the five releases of the 1.0 GHz grade as
before, with the constraints now reading core_clk's period from ``CORE_CLK_PERIOD_PS`` at its
default, and release 3.0's patched copy, synthesis at 833 ps, layout and views. A CI run and the
views read-back shared the machine for part of it. It then ran the project's own checks on the six
final layouts and the sign-off command on each. Every own check passed and every bad case failed as
it must (77 lines in all); on release 3.0::

   signoff: check-floorplan passed on release 3.0
   signoff: check-floorplan-bad-fast passed on release 3.0
   signoff: check-clocks passed on release 3.0
   signoff: check-clocks-bad passed on release 3.0
   signoff: check-slvt passed on release 3.0
   signoff: check-slvt-bad passed on release 3.0
   signoff: occ-sim passed on release 3.0
   signoff: occ-sim-bad passed on release 3.0
   signoff: scan-sim passed on release 3.0
   signoff: scan-sim-bad passed on release 3.0
   signoff: xcheck passed on release 3.0
   signoff: xcheck-bad passed on release 3.0
   signoff: fast-check-floorplan-final passed on release 3.0
   signoff: check-scan-enable passed on release 3.0
   signoff: check-scan-enable-bad passed on release 3.0
   (the twelve checks of release 1.0 on releases 1.0 to 2.0, and with mask-list and mask-list-bad
   on release 2.1)

Releases 1.0 to 2.1 were rebuilt bit for bit: the SHA-256 of each final DEF, netlist and SPEF
equals that of the clean clone of its release. Release 3.0's equal those of run fast_b.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Release
     - Final DEF
     - Netlist
     - SPEF
   * - 1.0
     - b2e267c6...
     - 7fdcf7ba...
     - 56c0c703...
   * - 1.1
     - 3ad4a0ef...
     - ff78a7e6...
     - 9dda8b0b...
   * - 1.2
     - a6c87035...
     - 19c3c47f...
     - efdb2799...
   * - 2.0
     - cf2c9aa8...
     - de3c34d7...
     - a56bf7e9...
   * - 2.1
     - 032740bf...
     - 861424b4...
     - 66b74b94...
   * - 3.0
     - 64a141b0...
     - cf762846...
     - ad277c4f...

The sign-off command's verdicts, each with its record check against ``runs/signoff.csv``::

   SIGNOFF PASS caph_fxs: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS caph_fxs_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS caph_fxs_power1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS caph_fxs_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS caph_fxs_metal1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS caph_fxs_fast: 31 passed; not applicable: frozen, antenna, levels
   signoff: open: none
   signoff: every check passed or is open

``make views-check`` read back the views of the six releases in the same clone, release 2.1's for
the first time, and held every create_clock of each hand-off constraint file to the release's
period (core_clk 833 ps in release 3.0, 1,000 ps in the others). ``views-check-bad-period`` (release
3.0's constraints read against 1,000 ps) and ``views-check-bad`` (a renamed macro) failed as they
must. It took 17 minutes for the six releases::

   views check: func: clock periods core_clk 833.0, hclk 4000.0, phy_clk 1280.0
   views check: capture: clock periods core_clk 833.0, phy_clk 1280.0, scan_clk 10000.0
   views check: shift: clock periods scan_clk 10000.0
   views check: PASS, every view read back
   views check: FAIL constraints of func give core_clk a period of 833.000 ps, not 1000.000
   views-check-bad-period: 833 ps against 1,000 ps fails as it must

``signoff run --release`` (the release bars, under which nothing may be open) ran on release 3.0
in this clean clone's own build in 17 minutes::

   SIGNOFF PASS caph_fxs_fast: 31 passed; not applicable: frozen, antenna, levels

Under the release bars the mutants check counts the design's own testbench alone, without the
capture-mode bench, and two more mutants survived it besides the flush counter's bit 27, both in
the clock control: the inverted ``pulses_left != 2'd0`` term of the core OCC's gate
(``fxs_occ.sv`` line 39) and the PHY OCC's pulse gate stuck at 1 at its test mux. The check passed
with them. The testbench is fixed for this grade, so no test was added; the OCC check
(``make occ-sim``) and the capture-mode bench exercise that logic. Both are listed as open points.

CI on a clean checkout of commit 77c485b (which runs the three placed flows side by side and makes
the content stamps safe for that), with an empty HOME and an empty build folder, passed in 17
minutes 56 seconds while this run shared the machine. The same CI with the flows one after another,
on commit f8a8536, had taken 27 minutes 24 seconds. The commits after f8a8536 change the CI target,
the stamps' temporary files and the documents, no input of a stage and no command of a check.
