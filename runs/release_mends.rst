release_mends: the seven releases with revision 3's corrections from a fresh clone
==================================================================================

A fresh clone of commit 5ac3720, with an empty build folder, rebuilt the seven releases from the
committed files with ``make -j2 signoff THREADS=8`` in 161 minutes 0 seconds: the synthesis,
layout and views of every release, two targets side by side, in the first 18 minutes; the
project's own checks on the seven final layouts in the next 7; and the sign-off command on each
release, one after another, in the remaining 136, with release 4.0's unit power check and its bad
case at the end. Releases 2.1, 3.0 and 4.0 carry revision 3's corrections (runs mends and
mends_spares); releases 1.0 to 2.0 keep their sources and layouts.

The clone stood in a folder of its own under ``/var/cache``, where each sign-off gave the lock check
as not applicable, finding nothing to compare with. ``signoff lock`` in the working checkout of the
same commit passed::

   pass files: 0 of 3 locked files are missing or changed
   LOCK PASS

A first clone, of commit bc2681c, failed release 4.0's xcheck and xcheck-bad, because its build had
no ``build/banked/src``: release 4.0's layout is built from the sources before the corrections, and
nothing that ``make signoff`` needed built the corrected copy, which the working build held from
earlier runs. Commit 5ac3720 makes ``make signoff`` build that copy's synthesis, the sign-off's
reference, and with it the copy. That run was stopped during release 1.0's sign-off.

Every own check passed and every bad case failed as it must (93 lines in all, and the unit power
check with its bad case on release 4.0); on release 4.0::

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

The clock check on release 4.0's final layout at SS (columns: mode, corner, clock, sinks, macro
clock pins, earliest, mean and latest arrival, skew, in ps)::

   func     ss  core_clk    6674   20    257.0    278.5    315.7    58.8
   func     ss  phy_clk     3594   18    195.7    224.2    264.9    69.2
   func     ss  hclk         545    0    136.6    139.1    141.5     4.8
   capture  ss  core_clk    6674   20    289.6    311.1    348.3    58.8

Every release was rebuilt bit for bit: the SHA-256 of each final DEF, netlist and SPEF of releases
1.0 to 2.0 equals that of run release_4_0, and those of releases 2.1, 3.0 and 4.0 equal those of
the working build in which runs mends and mends_spares signed them off.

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
     - b926f8b7...
     - ff8e84a0...
     - 569965c9...
   * - 3.0
     - 5dca2d96...
     - fb594e6b...
     - 1b68e500...
   * - 4.0
     - cfd04c70...
     - f1bff914...
     - 3b3ba559...

The sign-off command's verdicts, each with its record check against ``runs/signoff.csv``::

   SIGNOFF PASS caph_fxs: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS caph_fxs_eco1: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS caph_fxs_power1: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS caph_fxs_compact: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS caph_fxs_metal1: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS caph_fxs_fast: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS caph_fxs_banked: 30 passed; not applicable: lock, frozen, antenna, levels
   signoff: open: none
   signoff: every check passed or is open

Each record check passed 16 of 16 items. Release 4.0's figures from this run, those of run
mends_spares::

   figures: bench_phy_blocks_per_cycle=8 synth_cells=38778 die_area_um2=25233 core_area_um2=23867
            cell_area_um2=7875.9 wire_length_um=4.1727e+05 power_mw=105.54 period_ns=1
            setup_slack_ns=0.14107 hold_slack_ns=0.01372

``make views-check`` read back the hand-off views of the seven releases in the same clone, beside
the sign-offs, in 15 minutes, and ``views-check-bad-period`` and ``views-check-bad`` failed as
they must::

   views check: PASS, every view read back            (seven times, the last on release 4.0)
   views-check-bad-period: 833 ps against 1,000 ps fails as it must
   views-check-bad: the renamed macro fails the read-back

Not run
-------

``signoff run --release`` (the release bars) was not run on this state.
