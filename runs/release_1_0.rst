Release 1.0
===========

Release 1.0 of caph_fxs is the design of commit a6210df. A fresh clone of that commit, with an empty
build folder, rebuilt synthesis, layout and every hand-off view from the committed files with
``make signoff THREADS=8`` in 28 minutes, ran the project's own checks on the final layout and then
the sign-off command in func, shift and capture at SS, TT and FF. Every own check passed and every
bad case failed as it must::

   signoff: check-floorplan passed      signoff: check-floorplan-bad passed
   signoff: check-clocks passed         signoff: check-clocks-bad passed
   signoff: check-slvt passed           signoff: check-slvt-bad passed
   signoff: occ-sim passed              signoff: occ-sim-bad passed
   signoff: scan-sim passed             signoff: scan-sim-bad passed
   signoff: xcheck passed               signoff: xcheck-bad passed
   signoff: open: none

The sign-off command's verdict, with the record check comparing every figure with
``runs/signoff.csv`` of run signoff_reset::

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_phy_blocks_per_cycle=8 synth_cells=37745 die_area_um2=21148 core_area_um2=19899
            cell_area_um2=7628.7 wire_length_um=3.6965e+05 power_mw=97.925 period_ns=1
            setup_slack_ns=0.073332 hold_slack_ns=0.011731 timed_endpoints=69434 exceptions=38
            excepted_endpoints=17341 max_delays_ns=6.28
   SIGNOFF PASS caph_fxs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On the same build, ``signoff run signoff/caph_fxs.toml --release`` (the release bars, under which
nothing may be open) gave the same verdict in 21 minutes::

   SIGNOFF PASS caph_fxs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views-check`` then read every hand-off view of that build back in the open tools and passed,
and ``make views-check-bad`` failed on the renamed abstract as it must (run views_readback has the
arc table).

The figures equal those of run signoff_reset exactly, so the targets table of the Release 1.0 guide holds for this
release. The commits after a6210df up to baae81a, the last of release 1.0, change only the README,
tools/README.rst and runs/, no file that the build reads.

Open items
----------

``signoff/pending`` holds two rows, both of the project's own keys, under which no sign-off check
fails:

* macro-power: the limits count the macros' power twice (their models' 50.2 mW and the
  specification's 23.7 mW), so the 97.9 mW and the 2.10% drop are pessimistic.
* flush-mutant: the FLUSHES bit 27 mutant survives (29 of 30 caught), since no run within the
  testbench's time can reach 2^27 flushes through the ports.

Estimates: paths through the SRAM macros and the macros' power rest on typical-only models, and
the macro cells in the GDS are empty.
