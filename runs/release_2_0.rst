Release 2.0
===========

Release 2.0 of caph_fxs is the design of commit 1a4932a: revision 2 laid out anew on the compact
outline with spare cells (run compact_c). A fresh clone of that commit, with an empty build folder,
rebuilt the four releases from the committed files with ``make signoff THREADS=8`` in 117 minutes
(a CI run shared the machine for part of it): release 1.0's synthesis, layout and views, release
1.1's patched copy, synthesis, ECO and finish stages, release 1.2's power and finish stages,
release 2.0's own synthesis and layout, and the views of the four. It then ran the project's own
checks on the four final layouts and the sign-off command on each. Every own check passed and
every bad case failed as it must, on each release (48 lines in all)::

   signoff: check-floorplan passed on release 2.0    signoff: check-floorplan-bad passed on release 2.0
   signoff: check-clocks passed on release 2.0       signoff: check-clocks-bad passed on release 2.0
   signoff: check-slvt passed on release 2.0         signoff: check-slvt-bad passed on release 2.0
   signoff: occ-sim passed on release 2.0            signoff: occ-sim-bad passed on release 2.0
   signoff: scan-sim passed on release 2.0           signoff: scan-sim-bad passed on release 2.0
   signoff: xcheck passed on release 2.0             signoff: xcheck-bad passed on release 2.0
   (the same twelve lines on releases 1.0, 1.1 and 1.2)
   signoff: open: none

The sign-off command's verdicts, each with its record check against ``runs/signoff.csv``::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS caph_fxs: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS caph_fxs_eco1: 32 passed; not applicable: antenna, levels
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS caph_fxs_power1: 31 passed; not applicable: antenna, levels, faults
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS caph_fxs_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Releases 1.0, 1.1 and 1.2 were rebuilt bit for bit: their final DEFs have the same SHA-256 as
those of runs release_1_1 and power1 (b2e267c6..., 3ad4a0ef..., a6c87035...), and their power and
drop records passed with their feed points moved out of the shared settings. Release 2.0's final
DEF, netlist and SPEF have the same SHA-256 as those of run compact_c's build.

``signoff run --release`` (the release bars, under which nothing may be open) ran on release 2.0
in the build of run compact_c, whose final DEF, netlist and SPEF are those of this clean build, as
above, and passed::

   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS caph_fxs_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Releases 1.0 to 1.2 passed their release bars in runs release_1_1 and release_1_2 on the same final
designs. No outline miss was listed, so release 2.0 is not open on its die area: 17,948.7 um2
against its goal of 17,976 um2.

``make views-check`` then read every hand-off view of the four releases back in the open tools and
passed on each (``views check: PASS, every view read back``, four times), and ``make
views-check-bad`` failed on the renamed abstract as it must.

Open items
----------

``signoff/pending`` holds the same two rows as at release 1.2, both of the project's own keys, under
which no sign-off check fails: the limits count the macros' power twice, so 96.2 mW and the drop of
2.52% of release 2.0 are pessimistic, and the FLUSHES bit 27 mutant survives in the four releases.
Release 2.0's configuration lists no [[fault]], since its RTL and testbench are release 1.1's, whose
IRQ_STATUS fault release 1.1's sign-off runs. The SRAM paths and power rest on typical-only models,
and the macro cells in the GDS are empty.
