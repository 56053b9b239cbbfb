Release 1.1
===========

Release 1.1 of caph_fxs is the design of commit 968edb1: release 1.0's routed database with
revision 2 of the register block added by the ECO of run eco1. A fresh clone of that commit, with
an empty build folder, rebuilt both releases from the committed files with ``make signoff
THREADS=8`` in 45 minutes: release 1.0's synthesis, layout and views, the patched copy and its
synthesis, the ECO and finish stages on release 1.0's final database, and release 1.1's views. It
then ran the project's own checks on both final layouts and the sign-off command on both. Every
own check passed and every bad case failed as it must, on both releases::

   signoff: check-floorplan passed on release 1.0    signoff: check-floorplan-bad passed on release 1.0
   signoff: check-clocks passed on release 1.0       signoff: check-clocks-bad passed on release 1.0
   signoff: check-slvt passed on release 1.0         signoff: check-slvt-bad passed on release 1.0
   signoff: occ-sim passed on release 1.0            signoff: occ-sim-bad passed on release 1.0
   signoff: scan-sim passed on release 1.0           signoff: scan-sim-bad passed on release 1.0
   signoff: xcheck passed on release 1.0             signoff: xcheck-bad passed on release 1.0
   (the same twelve lines on release 1.1)
   signoff: open: none

The sign-off command's verdicts, with each record check comparing every figure with
``runs/signoff.csv`` of run eco1::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS caph_fxs: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  frozen       7 of 7 items passed, 111 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 35 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS caph_fxs_eco1: 32 passed; not applicable: antenna, levels

Release 1.0's three testbench faults and release 1.1's IRQ_STATUS fault each failed their bench
run in a copy of the project, as the faults checks require.

On the same build, ``signoff run --release`` (the release bars, under which nothing may be open)
passed on both configurations, in 24 minutes for release 1.0 and 19 minutes for release 1.1::

   PASS  faults       3 of 3 items passed, 52 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS caph_fxs: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  frozen       7 of 7 items passed, 121 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 40 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS caph_fxs_eco1: 32 passed; not applicable: antenna, levels

Under the release bars the mutants check counts the design's own testbench alone. There, two OCC
mutants survive beside the FLUSHES mutant in both releases (``u_occ_core.gate_open`` with its
pulse-count test inverted, and the PHY pulse gate's output stuck at 1 at the test mux). The capture
testbench kills both in the ordinary run, where the FLUSHES mutant is the only survivor, and the
check passes either way.

``make views-check`` then read every hand-off view of both releases back in the open tools and
passed, and ``make views-check-bad`` failed on the renamed abstract as it must. Release 1.1's
abstract and scan chain table equal release 1.0's.

The figures equal those of run eco1 exactly, so the tables of the Release 1.1 guide hold for this release.

Open items
----------

``signoff/pending`` holds the same two rows as at release 1.0, both of the project's own keys,
under which no sign-off check fails:

* macro-power: the limits count the macros' power twice, so 97.9 mW and 97.7 mW and the drops of
  2.10% and 2.09% are pessimistic.
* flush-mutant: the FLUSHES bit 27 mutant survives in both releases (29 of 30 caught).

Estimates: paths through the SRAM macros and the macros' power rest on typical-only models, and
the macro cells in the GDS are empty.
