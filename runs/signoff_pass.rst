First passing sign-off
======================

The flow was rebuilt from synthesis to the hand-off views at commit 0304a01 with eight threads, and
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran the project's own checks on the final DEF,
SPEF and netlist and then the sign-off command in every mode at SS, TT and FF with extracted
parasitics. The sign-off took 16 minutes and its verdict was::

   SIGNOFF PASS caph_fxs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_phy_blocks_per_cycle=8 synth_cells=37376 die_area_um2=21148 core_area_um2=19899
            cell_area_um2=7547.5 wire_length_um=3.7135e+05 power_mw=97.838 period_ns=1
            setup_slack_ns=0.049972 hold_slack_ns=0.006084 timed_endpoints=69343 exceptions=37
            excepted_endpoints=17222 max_delays_ns=6.28

The run wrote those figures to ``runs/signoff.csv`` (the record check compares later runs with
them). A fresh clone of commit 1405afe, with an empty build folder, then ran ``make signoff
THREADS=8``: it rebuilt synthesis, layout and views from the committed files and gave the same
verdict with the record check passing::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS caph_fxs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On that clone's build, ``signoff run signoff/caph_fxs.toml --release`` (the release bars, under
which nothing may be open and the extra capture bench does not count) gave the same verdict,
SIGNOFF PASS with 29 checks, in 18 minutes.
 Of the project's own checks every one passed, and each bad case failed as it must, except
the four-state check, which failed one of its four sequences as listed in ``signoff/pending``.

What changed since signoff_first
--------------------------------

signoff_first failed the clocks check because each OCC clocked its eight control registers
straight from the functional clock port. The clock-tree stage now gives them a BUFx4 of their own
at their centre, and the port drives only that buffer, the OCC's mode mux and its pulse gate::

   cts: core_clk 8 controller registers on their own buffer
   cts: phy_clk  8 controller registers on their own buffer

The first rebuild with that fix passed the sign-off's clocks check but failed the project's own
skew check at SS on the extracted layout, which had not been run on a final layout before::

   func     ss  core_clk    6656   11    212.7    256.8    302.9    90.2 setup      135.6        0.0
   FAIL func ss core_clk skew 90.2 ps over 80.0 ps

The arrivals by branch (the registers and macro pins on one clock net) showed three causes: the
local tree of the tap with nine sinks (the reset synchronizers of u_resets) ran 25 ps ahead of the
others, since the tree builder builds each tap's tree alone; the four west row-buffer macros fed
from above their taps ran 30 to 45 ps early; and the slot-mask macros, one on a leaf and one on a
buffer fed from above a leaf, ran 35 to 45 ps late. Estimated arrivals at the clock-tree stage
were within 11 to 17 ps of the extracted ones for every sink, so the stage can judge the branches
itself. A pass after the macros are hung now brings each branch within 20 ps of its domain's
median: an early branch gets a copy of its driver ahead of its loads, and a late macro pin moves
one level up the tree onto a buffer of its own::

   cts: balancing: 17 driver copies added, 10 macro pins moved up
   cts: core_clk register and macro arrivals 247.3 to 277.4 ps, skew 30.1 ps, at SS from the placement
   cts: phy_clk  register and macro arrivals 182.4 to 211.1 ps, skew 28.7 ps, at SS from the placement

Clock trees on the final layout
-------------------------------

``make check-clocks`` on ``7_final.def`` with ``7_final.spef`` (sinks, macro pins, earliest, mean
and latest arrival, skew, all in ps)::

   func     ss  core_clk    6656   11    239.4    257.3    271.1    31.8
   func     ss  phy_clk     3585    9    181.3    195.0    207.8    26.5
   func     ff  core_clk    6656   11    157.5    167.9    178.3    20.8
   capture  ss  core_clk    6656   11    268.9    286.8    300.6    31.8
   capture  ss  phy_clk     3585    9    211.1    224.8    237.5    26.5
   shift    ss  scan_clk   10773   20    241.3    262.9    281.2    39.9
   shift    ff  scan_clk   10773   20    156.9    170.9    185.4    28.5

The worst insertion delay is 300.6 ps (capture, core_clk, SS) against the limit of 350 ps, and the
worst skew 31.8 ps against 80 ps. The check then gained the TT corner and ran again on the same
layout, where every session passed as well::

   func     tt  core_clk    6656   11    186.3    198.2    209.7    23.4
   func     tt  phy_clk     3585    9    140.8    150.7    160.9    20.2
   capture  tt  core_clk    6656   11    208.2    220.2    231.6    23.4
   shift    tt  scan_clk   10773   20    186.2    202.5    218.1    31.9

Routed design
-------------

From ``build/pnr/reports/final_summary.rpt`` and the stage logs:

==========================  =========================================
Global route overflow       0 (first route and after repair)
Router and rule markers     0, antennas 0, wiring faults 0
Wire length                 371,811 um
Setup, SS (flow)            core +161.0, phy +41.0, hclk +977.9 ps
Hold, FF (flow)             +7.5 ps worst (capture phy_clk, shift)
ECO stage                   nothing failed, so the routed design passed unchanged
Design area                 10,354 um2, 52.0% of the core
SLVT cells                  2,172 of 45,444, 4.8%
==========================  =========================================

Worst paths by class, from the sign-off's timing reports
---------------------------------------------------------

No path fails. The closest ones:

* Setup, func and capture at SS: +50.0 ps, u_ovh.frame_pos[0] to u_ovh.crc[2][6], the PHY
  overhead CRC (18 XOR levels in one phy_clk cycle).
* Hold, func and capture at FF: +7.9 ps, u_row_buffer.waddr_q[6] to wr_gray[0], the write
  pointer's Gray conversion.
* Hold, shift at FF: +6.1 ps, scan_in[2] to u_core_stat.snapshot[7], a chain's first flop.

Sign-off report lines
---------------------

::

   PASS  equiv        6 of 6 items passed, 203 s
   PASS  crossings    24 of 24 items passed, 226 s
   PASS  slack        72 of 72 items passed, 348 s
   PASS  bench        18 of 18 items passed, 406 s
   PASS  coverage     3 of 3 items passed, 426 s
   PASS  power        5 of 5 items passed, 570 s
   PASS  routing      6 of 6 items passed, 645 s
   PASS  ir           2 of 2 items passed, 660 s
   PASS  gatesim      24 of 24 items passed, 679 s
   PASS  drc          3 of 3 items passed, 682 s
   PASS  mutants      2 of 2 items passed, 744 s
           note: survivor 2 (all): rtl/fxs_core_stat.sv:85: u_core_stat.count_q[123] stuck at 0
                 (Yosys's $dff, pin Q, bit 27 of 32)
   PASS  clocks       24 of 24 items passed, 946 s

Coverage was 99.6% of lines and 99.2% of branches with both benches (98.6% and 96.4% by the main
bench alone), mutants 29 of 30 (27 of 30 by the main bench alone) and 20 of 20 in control logic.
The surviving mutant is bit 27 of a 32-bit core counter, which only 2^27 counted events reach;
no run of the bench is that long. The static drop was 2.10% (limit 3%) and the power 97.8 mW at TT.
By the sign-off's power table (``power/instances.tsv``) the eleven macros' own models give 50.2 mW
and the standard cells 23.9 mW; the limits add the specification's 23.7 mW for the macros on top
of their models' figure, so the macros count twice.

Own checks on the final layout
------------------------------

* check-floorplan: every item passed (outline 1.302:1, 28 chains, longest 393 flops).
* check-slvt: 4.8% SLVT.
* occ-sim on the RTL and on ``7_final.v``: exact pulse counts with scan_clk held low and running;
  shortest clock phase 50.0% of its period.
* scan-sim on ``7_final.v``: every chain flushed.
* xcheck: three of four sequences passed; the hresetn-first sequence left ahb_irq unknown, as
  listed in ``signoff/pending``.
