Release 2.1
===========

Release 2.1 of caph_fxs is the design of commit 6649d5a: register revision 3 made through release
2.0's spare cells in its metal layers (run metal1). A fresh clone of that commit, with an empty
build folder, rebuilt the five releases from the committed files with ``make signoff THREADS=8`` in 145 minutes:
release 1.0's synthesis, layout and views, release 1.1's patched copy, synthesis, ECO and finish
stages, release 1.2's power and finish stages, release 2.0's synthesis and layout, revision 3's
patched copy and synthesis, release 2.1's ECO and finish stages on release 2.0's final database,
and the views of the five. A CI run and the release bars shared the machine for part of it. It
then ran the project's own checks on the five final layouts and the sign-off command on each.
Every own check passed and every bad case failed as it must (62 lines in all); on release 2.1::

   signoff: check-floorplan passed on release 2.1
   signoff: check-floorplan-bad-metal1 passed on release 2.1
   signoff: check-clocks passed on release 2.1
   signoff: check-clocks-bad passed on release 2.1
   signoff: check-slvt passed on release 2.1
   signoff: check-slvt-bad passed on release 2.1
   signoff: occ-sim passed on release 2.1
   signoff: occ-sim-bad passed on release 2.1
   signoff: scan-sim passed on release 2.1
   signoff: scan-sim-bad passed on release 2.1
   signoff: xcheck passed on release 2.1
   signoff: xcheck-bad passed on release 2.1
   signoff: mask-list passed on release 2.1
   signoff: mask-list-bad passed on release 2.1
   (the first twelve checks, with check-floorplan-bad, on releases 1.0 to 2.0)

Releases 1.0 to 2.0 were rebuilt bit for bit: the SHA-256 of each final DEF, netlist and SPEF
equals that of the working build in which they were signed off.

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

Release 2.1's three files equal those of run metal1.

The sign-off command's verdicts, each with its record check against ``runs/signoff.csv``::

   SIGNOFF PASS caph_fxs: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS caph_fxs_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS caph_fxs_power1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS caph_fxs_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS caph_fxs_metal1: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: open: none
   signoff: every check passed or is open

``signoff run --release`` (the release bars, under which nothing may be open) ran in this clean
clone's own build on releases 2.0 and 2.1::

   SIGNOFF PASS caph_fxs_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS caph_fxs_metal1: 31 passed; not applicable: antenna, rebuilt, levels

The mask list in the same run::

   mask list: V1 M2 V2 M3 V3 M4
   mask_list: PASS, 6 of 41 layers changed, 0 failing
   mask-list-bad: the moved cell fails on its base layers

``make views`` built the five releases' views in this run. ``make views-check`` was not run in
this clone for lack of time; in the working build it read release 2.1's views back only as far as
the comparison with release 2.0's files in run metal1 (the LEF, capture SDC and scan views equal),
so the read-back of release 2.1's views is not shown.

Open items
----------

``signoff/pending`` holds the same two rows as at release 2.0, both of the project's own keys, under
which no sign-off check fails: the limits count the macros' power twice, and the FLUSHES bit 27
mutant survives in the five releases. Release 2.1's three faults (an instance out of service not
failed, the IN_SERVICE synchronizers reset to 0, ID back to revision 2's value) each failed the
patched bench in the sign-off's faults check. The SRAM paths and power rest on typical-only models,
and the macro cells in the GDS are empty.
