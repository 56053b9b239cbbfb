Release 4.0
===========

Release 4.0 of caph_fxs is the design of commit ae92f87: register revision 3 at core_clk 1.0 ns
with the row buffer built from eighteen 64-word register files in two gated banks a lane, laid out
anew on its own outline (layout of run banked_c, signed off against the corrected power goal in run
banked_d). A fresh clone of that commit, with an empty build folder, rebuilt the seven releases
from the committed files with ``make -j2 signoff THREADS=8`` in 198 minutes 28 seconds: the
synthesis, layout and views of every release, two targets side by side, in the first 23 minutes;
the project's own checks on the seven final layouts in the next 9; and the sign-off command on each
release, one after another, in the remaining 167. Every own check passed and every bad case failed
as it must (93 lines in all, and the unit power check with its bad case on release 4.0); on release
4.0::

   signoff: check-floorplan passed on release 4.0
   signoff: check-floorplan-bad-banked passed on release 4.0
   signoff: check-clocks passed on release 4.0
   signoff: check-clocks-bad passed on release 4.0
   signoff: check-slvt passed on release 4.0
   signoff: check-slvt-bad passed on release 4.0
   signoff: occ-sim passed on release 4.0
   signoff: occ-sim-bad passed on release 4.0
   signoff: scan-sim passed on release 4.0
   signoff: scan-sim-bad passed on release 4.0
   signoff: xcheck passed on release 4.0
   signoff: xcheck-bad passed on release 4.0
   signoff: banked-check-floorplan-final passed on release 4.0
   signoff: check-clocks-bad-macro passed on release 4.0
   signoff: check-scan-enable passed on release 4.0
   signoff: check-scan-enable-bad passed on release 4.0
   check_unit_power: PASS unit power 59.34 mW (at most 72.2 mW)
   check_unit_power: FAIL unit power 73.40 mW (at most 72.2 mW)
   check-unit-power-bad: the higher figure fails as it must
   (the twelve checks of release 1.0 on releases 1.0 to 2.0, with mask-list and mask-list-bad on
   release 2.1, and with fast-check-floorplan-final and the scan-enable check on release 3.0)

The clock check on release 4.0's final layout, at SS (columns: mode, corner, clock, sinks, macro
clock pins, earliest, mean and latest arrival, skew, in ps)::

   func     ss  core_clk    6674   20    257.0    278.5    315.7    58.8
   func     ss  phy_clk     3594   18    195.7    224.2    264.9    69.2
   func     ss  hclk         545    0    136.6    139.1    141.5     4.8
   capture  ss  core_clk    6674   20    289.6    311.1    348.3    58.8
   shift    ss  scan_clk   10813   38    255.4    287.6    327.9    72.5

Releases 1.0 to 3.0 were rebuilt bit for bit: the SHA-256 of each final DEF, netlist and SPEF
equals that of the clean clone of its release. Release 4.0's equal those of the working build in
which run banked_d signed it off.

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
   * - 4.0
     - 92df6c4e...
     - 1f0627ba...
     - 3e4f9475...

The sign-off command's verdicts, each with its record check against ``runs/signoff.csv``::

   SIGNOFF PASS caph_fxs: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS caph_fxs_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS caph_fxs_power1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS caph_fxs_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS caph_fxs_metal1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS caph_fxs_fast: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS caph_fxs_banked: 31 passed; not applicable: frozen, antenna, levels
   signoff: open: none
   signoff: every check passed or is open

Every release ran the grown testbench (exact latency, stalls, the bank boundary and the capture
window through the ports). In each of the seven runs the mutants check gave 96.7% of all mutants
and 100.0% of the control mutants caught by the design's own bench alone; the one survivor in each
was bit 27 of the FLUSHES counter (``signoff/pending``, flush-mutant). The two OCC mutants that had
survived release 3.0's release bars (the inverted ``pulses_left != 2'd0`` term of the core OCC, the
PHY OCC's pulse gate stuck at 1) were drawn in all seven runs and caught in each by the bench's
registers run, as the mutants lists of the seven sign-off folders show. Release 4.0's figures from this
run::

   figures: bench_phy_blocks_per_cycle=8 synth_cells=38634 die_area_um2=25233 core_area_um2=23867
            cell_area_um2=7875.9 wire_length_um=4.1713e+05 power_mw=105.54 period_ns=1

``signoff run --release`` (the release bars, under which nothing may be open) ran on release 4.0
in this clean clone's own build in 26 minutes 57 seconds::

   PASS  mutants      2 of 2 items passed, 1246 s
           note: survivor 2 (all): .../banked/src/rtl/fxs_core_stat.sv:85: u_core_stat.count_q[123]
                 stuck at 0 (Yosys's $dff, pin Q, bit 27 of 32)
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=105.54 period_ns=1 setup_slack_ns=0.14107 hold_slack_ns=0.01372
            timed_endpoints=71519 exceptions=38
   SIGNOFF PASS caph_fxs_banked: 31 passed; not applicable: frozen, antenna, levels

Of its 61 mutants one survived, the flush counter's bit 27. The check set aside two by its own rule
(a bank read gate's scan enable stuck at 0, and ``~scan_en`` stuck at 1 in a bank's write access),
both acting in scan mode only, and judged nine equivalent; the bench caught the other 49.

``make views-check`` read back the hand-off views of the seven releases in the same clone, release
4.0's for the first time from a clean clone, with the abstract's pins, the Liberty of each mode and
corner linked in a top, the constraints of each mode with their clock periods, the scan DEF's 28
chains and the block timed with its parasitics. It ran beside the release bars at six threads and
took 20 minutes. ``views-check-bad-period`` and ``views-check-bad`` failed as they must::

   views check: PASS, every view read back            (seven times, the last on release 4.0)
   views-check-bad-period: 833 ps against 1,000 ps fails as it must
   views-check-bad: the renamed macro fails the read-back

Port items of the clocks check
------------------------------

The clocks check of each sign-off reports, for every clock, mode and corner, how far a port
register's clock arrival lies from its domain's mean arrival, against an allowance of 5% of that
clock's period: 50 ps for core_clk at 1.0 ns and 41.65 ps at 0.8333 ns (release 3.0), 64 ps for
phy_clk, 200 ps for hclk and 500 ps for scan_clk. No port item of any release came over. The
sign-off's port-skew figure of each release is its largest item over every clock, and the last
column gives the item that comes nearest its own allowance. Both were read in ``report.json`` of the
seven sign-off folders of this run. Run port_items repeated the clocks check alone on the rebuilt
layouts of releases 3.0 and 4.0 and gave the same items.

=======  ==================================  =====================================
Release  Largest port item                   Nearest its allowance
=======  ==================================  =====================================
1.0      20.2 of 500 ps, scan_clk shift SS   16.3 of 50 ps, core_clk capture SS
1.1      20.2 of 500 ps, scan_clk shift SS   16.2 of 50 ps, core_clk capture SS
1.2      18.9 of 50 ps, core_clk capture SS  18.9 of 50 ps, core_clk capture SS
2.0      19.1 of 500 ps, scan_clk shift FF   12.1 of 50 ps, core_clk capture SS
2.1      19.1 of 500 ps, scan_clk shift FF   12.1 of 50 ps, core_clk capture SS
3.0      29.9 of 500 ps, scan_clk shift FF   14.8 of 41.65 ps, core_clk capture SS
4.0      33.6 of 500 ps, scan_clk shift SS   17.7 of 50 ps, core_clk func SS
=======  ==================================  =====================================

The commits after ae92f87 change the documents and records only, no input of a stage and no command
of a check.
