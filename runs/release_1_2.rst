Release 1.2
===========

Release 1.2 of caph_fxs is the design of commit 6025f68: release 1.1's routed database with the
power recovery of run power1. A fresh clone of that commit, with an empty build folder, rebuilt the
three releases from the committed files with ``make signoff THREADS=8`` in 96 minutes (with the views check and the release-bar run below sharing the machine for part of it):
release 1.0's synthesis, layout and views, release 1.1's patched copy, synthesis, ECO and finish
stages, release 1.2's power and finish stages on release 1.1's final database, and the views of
the three. It then ran the project's own checks on the three final layouts and the sign-off
command on each. Every own check passed and every bad case failed as it must, on each release::

   signoff: check-floorplan passed on release 1.2    signoff: check-floorplan-bad passed on release 1.2
   signoff: check-clocks passed on release 1.2       signoff: check-clocks-bad passed on release 1.2
   signoff: check-slvt passed on release 1.2         signoff: check-slvt-bad passed on release 1.2
   signoff: occ-sim passed on release 1.2            signoff: occ-sim-bad passed on release 1.2
   signoff: scan-sim passed on release 1.2           signoff: scan-sim-bad passed on release 1.2
   signoff: xcheck passed on release 1.2             signoff: xcheck-bad passed on release 1.2
   (the same twelve lines on releases 1.0 and 1.1)
   signoff: open: none

The sign-off command's verdicts, with each record check comparing every figure with
``runs/signoff.csv``::

   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 106 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS caph_fxs: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  frozen       7 of 7 items passed, 149 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 74 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS caph_fxs_eco1: 32 passed; not applicable: antenna, levels
   PASS  frozen       7 of 7 items passed, 158 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS caph_fxs_power1: 31 passed; not applicable: antenna, levels, faults

Releases 1.0 and 1.1 were rebuilt bit for bit: their final DEFs have the same SHA-256 as those of
runs release_1_1 and power1. Release 1.2's final DEF, netlist and SPEF have the same SHA-256 as
those of run power1's build.

``signoff run --release`` (the release bars, under which nothing may be open) ran on release 1.2 in
the build of run power1, whose final DEF, netlist and SPEF are those of this clean build, as above,
and passed in 27 minutes::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS caph_fxs_power1: 31 passed; not applicable: antenna, levels, faults

Releases 1.0 and 1.1 passed their release bars in run release_1_1 on the same final designs.

``make views-check`` then read every hand-off view of the three releases back in the open tools
and passed on each (``views check: PASS, every view read back``, three times), and ``make
views-check-bad`` failed on the renamed abstract as it must. Release 1.2's abstract and scan chain
table equal release 1.1's, since the stage keeps the pins and the scan chains.

Open items
----------

``signoff/pending`` holds the same two rows as at release 1.1, both of the project's own keys,
under which no sign-off check fails:

* macro-power: the limits count the macros' power twice, so 97.9, 97.7 and 96.1 mW and the drops
  of 2.10%, 2.09% and 2.09% are pessimistic.
* flush-mutant: the FLUSHES bit 27 mutant survives in the three releases (29 of 30 caught).

Release 1.2's configuration lists no [[fault]], so its faults check is not applicable: its RTL and
testbench are release 1.1's, whose IRQ_STATUS fault release 1.1's sign-off runs.

Estimates: paths through the SRAM macros and the macros' power rest on typical-only models, and
the macro cells in the GDS are empty.
