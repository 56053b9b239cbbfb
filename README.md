# Caph-FXS

Caph-FXS is the sub-rate FlexE receive adaptation unit of one 400G line port. It takes eight
66-bit blocks per phy_clk cycle from a 400GBASE-R PCS or from four 100GBASE-R members, removes the
FlexE overhead and pad blocks, carries whole calendar rows through a two-clock row buffer into
core_clk, drops the unavailable slots, replaces the slots of failed members with error-control
blocks and packs the kept blocks into full eight-block rows for the client demux. An AHB-Lite slave
holds configuration, status, alarms, counters and the two slot-mask memories. The block is one flat
level, `caph_fxs`, in ASAP7 at 1.0 GHz, with eleven SRAM macros.

![Layout of caph_fxs with its units labelled](doc/images/caph_fxs_overview.png)

The picture is the final layout of run signoff_reset (`make picture`): the nine row-buffer macros
in two rows of facing pairs on the north side, the compactor's cells (cyan) filling the east half
round the two mask macros, the AHB register block (red) at the south edge, and the clock entry with
its OCCs and trunk buffers (green) in the south-west corner. `doc/images/caph_fxs_routed.png` shows
the same layout with its wiring.

**Sign-off: SIGNOFF PASS for the five releases.** Release 1.0 signs off at commit a6210df, release
1.1 (register revision 2, an ECO) at commit 968edb1, release 1.2 (power recovery on release 1.1)
at commit 6025f68, release 2.0 (revision 2 laid out anew on a compact outline with spare cells) at
commit 1a4932a and release 2.1 (register revision 3 made through release 2.0's spare cells in its
metal layers) at commit 6649d5a; each was rebuilt from a fresh clone of its commit with an empty
build folder (runs release_1_0, release_1_1, release_1_2, release_2_0 and release_2_1). `make signoff` rebuilds the design to GDS and runs
the sign-off command `signoff` on each routed design in func, shift and capture at SS, TT and FF,
with every project check on each layout, and the figures are recorded in `runs/signoff.csv`.

**RTL freeze.** The RTL was frozen at commit d70d870. After freeze it changed at commits f945ced
and 4a201f0, each for a review finding or a failing test named in the Caph-FXS design review (rows
15 to 17): the first AHB transfer after hresetn, the static configuration written in traffic and
the four-state miss after an hresetn-only power-up. The outline is fixed at the freeze figures.

## Release 1.0

Release 1.0 is commit a6210df, and it is signed off: a fresh clone of that commit with an empty
build folder rebuilt the block with `make signoff` and gave SIGNOFF PASS with 29 checks, the record
check included, every own check passed with its bad case failing, and `signoff run --release` passed
on that build (run release_1_0, in `runs/release_1_0.rst`). The hand-off views (`make views`: GDS,
abstract LEF, Liberty models of func, capture and shift at SS and FF, netlist, DEF, SPEF, each
mode's SDC, and the scan chain table and DEF) were read back in the open tools (run
views_readback). `doc/integration.rst` tells the chip's integrator how to use them.

Two rows stay in `signoff/pending`, neither a failing sign-off check: the limits count the macros'
power twice, and one mutant (bit 27 of the FLUSHES counter) survives because no testbench run can
reach 2^27 flushes. The SRAM timing and power rest on typical-only models and are estimates, and
the macro cells in the GDS are empty, because the kit has no layout for them.

## Release 1.1

Release 1.1 makes revision 2 of the register block: a read-only IRQ_STATUS register at 0x04C
(ALARM AND IRQ_ENABLE) and ID 0x4658_5302. It is an ECO on release 1.0's routed database, which
stays as it is and still signs off. The RTL and testbench changes are the patches in `eco/`, which
make applies to a copy under `build/eco1/src`. The ECO stage `flow/eco1.tcl` copies the fan-in cones
of the 33 changed registers from the patched netlist into release 1.0's final database, removes the
739 gates of their old cones that then drive nothing, places the new cells with every start cell
locked, reroutes the changed nets and repairs to the closure margins. It moves no placed cell and
adds no register, port or clock, so the pins, scan chains and clock trees are release 1.0's.

![Release 1.1 layout with the ECO's cells](doc/images/caph_fxs_eco1.png)

The picture is release 1.1's final layout (`make eco1-picture`) with the register block in red and
the 1,793 cells that the ECO copied from the patched cones in green. Its own sign-off, `signoff/caph_fxs_eco1.toml`, takes
the same limits, modes and corners, checks the patched RTL and testbench, proves the layout equal
to the patched netlist, and freezes ports, pins, pin order, outline, placement and clock tree
against release 1.0's routed design. In run eco1 (`runs/eco1.rst`) both sign-offs gave SIGNOFF
PASS and every own check passed on both final layouts. Release 1.1 is commit 968edb1: a fresh clone
of it with an empty build folder rebuilt both releases with `make signoff` in 45 minutes, both
sign-offs passed with their record checks, every own check passed on both layouts with its bad case
failing, `signoff run --release` passed on both, and the views of both were read back (run
release_1_1, in `runs/release_1_1.rst`).

| ECO figure | Goal | Measured (run eco1) |
|---|---|---|
| Cells moved | 0 | 0 |
| Cells added | at most 3,586 (twice the 1,793 cells of the patched cones) | 1,794 |
| Cells removed | at most 3,586 | 739 |
| Cells resized | listed under the frozen table's exceptions | 0 |
| Worst setup and hold, every mode and corner | 45 ps, 10 ps | +73.7 ps, +11.7 ps |

To build any release from a checkout of main:

    make final           # release 1.0's final design in build/pnr
    make eco1-final      # release 1.1's in build/eco1/pnr, from release 1.0's
    make power1-final    # release 1.2's in build/power1/pnr, from release 1.1's
    make compact-final   # release 2.0's in build/compact/pnr, from its own synthesis
    make views           # the hand-off views of the four
    make signoff         # the four, with their sign-offs and the own checks on each layout

`signoff run signoff/caph_fxs.toml`, `signoff/caph_fxs_eco1.toml`,
`signoff/caph_fxs_power1.toml` and `signoff/caph_fxs_compact.toml` judge one release each. After a change to the ECO or the power stage,
`make eco1-frozen` or `make power1-frozen` renews the frozen table of that release's sign-off.

## Release 1.2

Release 1.2 recovers standard-cell power on release 1.1's routed database, with release 1.1's
function, closure margins, pins, outline and placement. Releases 1.0 and 1.1 stay as they are and
still sign off. Its stage, `flow/power1.tcl`, turns release 1.1's hold buffers into delay cells of
their footprint, moves the clock gates and leaf buffers of the trees to a higher threshold (except 36
that would drive a clock pin over the slew limit), removes the hold buffers that no hold check
needs any more, sizes logic down and to higher thresholds off the critical paths, reroutes the
changed nets and gives back its start cell to any driver that then breaks a slew limit. No cell
moves and no RTL, constraint or testbench changes. Release 1.0's finish stage writes the final
views into `build/power1/pnr`.

![Release 1.2 layout with its delay cells and leaf buffers](doc/images/caph_fxs_power1.png)

The picture is release 1.2's final layout (`make power1-picture`), with the delay cells that took
the place of hold buffers in green and the leaf buffers of the clock trees in cyan. Its sign-off,
`signoff/caph_fxs_power1.toml`, takes the same limits, modes, corners and power workload, proves the
layout equal to release 1.1's netlist, and freezes ports, pins, pin order, outline, logic and
placement against release 1.1's final DEF, with each removed hold buffer listed and its reason
(`signoff/caph_fxs_power1.frozen.toml`, written by `make power1-frozen`). The clock trees keep their
cells and places, but not the masters of their gates and leaves, so clock_tree is not frozen.
`runs/power1.rst` records the diagnosis, the stage and what failed on the way. Release 1.2 is
commit 6025f68: a fresh clone of it with an empty build folder rebuilt the three releases with
`make signoff`, releases 1.0 and 1.1 bit for bit, and the three sign-offs passed with their record
checks, every own check passed on each layout with its bad case failing, `signoff run --release`
passed on release 1.2, and the views of the three were read back (run release_1_2, in
`runs/release_1_2.rst`).

| Release 1.2 figure | Goal or limit | Release 1.1 (run release_1_1) | Release 1.2 (run power1) |
|---|---|---|---|
| Power at TT on the workload | at most 96.5 mW | 97.69 mW | 96.11 mW |
| Standard-cell power | 5% below release 1.1's | 23.81 mW | 22.24 mW (-6.6%) |
| Worst setup and hold, every mode and corner | 45 ps, 10 ps | +73.7 ps, +11.7 ps | +53.4 ps, +10.6 ps |
| Skew core_clk / phy_clk / hclk at SS (make check-clocks) | 80 ps | 39.4 / 34.8 / 6.5 ps | 48.9 / 30.9 / 7.9 ps |
| Worst insertion delay (capture, core_clk, SS) | 350 ps | 312.8 ps | 329.9 ps |
| Clock-pin slew at TT | 60 ps | 56.6 ps | 56.5 ps |
| Static IR drop | 3% | 2.09% | 2.09% |
| SLVT share | 32% | 6.0% | 0.8% |
| Cells moved, added, removed, resized | 0 moved | - | 0, 20, 2,316, 15,022 |

The 1.57 mW came from the hold buffers (-0.84 mW: 4,462 buffers became 2,146 delay cells), the
clock buffers and gates in LVT (-0.38 mW), smaller and higher-threshold logic and repair buffers
(-0.26 mW) and the registers' lighter outputs (-0.09 mW). The registers' 12.7 mW and the clock
wiring's 3.3 mW are left, which only an RTL change (more clock gating) or another tree could
reduce. The layout tool's own power recovery changed no cell of this design, so the stage sizes
cells by its own rounds on the same timer.

## Release 2.0

Release 2.0 is the derivative for the next chip: revision 2's function (release 1.1's register
block) laid out anew from synthesis on a die of 152.820 x 117.450 um, 17,948.7 um2 or 85% of
release 1.0's, with 86 clusters of spare gates in its base layers for later metal-only fixes.
Releases 1.0 to 1.2 stay as they are and still sign off. It synthesizes release 1.1's patched
sources with release 1.0's settings (the same netlist as release 1.1) and runs the same stage
scripts with its own settings file, `flow/plans/compact.tcl`: the outline, a macro band 9 um
narrower, a density bound over the compactor strip in global placement, the spare clusters, delay
cells for hold repair, LVT clock gates and leaf buffers from the tree stage, the ECO stage's guards
from the comparison of the flow's timing with the sign-off's, and an SLVT twin for the few clock
cells whose pins would break the slew limit. The specification's Compact derivative section gives
the plan and its figures, and the design review its findings (rows 19 to 35).

![Release 2.0 layout with its spare cells and leaf buffers](doc/images/caph_fxs_compact.png)

The picture is release 2.0's final layout (`make compact-picture`), with the spare clusters in
green and the clock trees' leaf buffers in cyan, denser over the compactor strip (east) and the
register block (south). `doc/images/caph_fxs_compact_congestion.png` is its global route's demand
map. Its sign-off, `signoff/caph_fxs_compact.toml`, takes the same limits, modes, corners, power
workload and macro figures, the patched RTL and testbench, and its own power feed points under its
bumps (`signoff/caph_fxs_compact.power_feed.toml`, written by `make compact-feed`).
`runs/compact_floorplan.rst`, `runs/compact_power.rst` and `runs/compact_c.rst` record the runs
that decided it. Release 2.0 is commit 1a4932a: a fresh clone of it with an empty build folder
rebuilt the four releases with `make signoff`, releases 1.0 to 1.2 bit for bit, the four sign-offs
passed with their record checks, every own check passed on each layout with its bad case failing,
`signoff run --release` passed on release 2.0, and the views of the four were read back (run
release_2_0, in `runs/release_2_0.rst`).

| Release 2.0 figure | Goal or limit | Release 1.2 (run power1) | Release 2.0 (run compact_c) |
|---|---|---|---|
| Die area | at most 17,976 um2 | 21,147.6 um2 | 17,948.7 um2 |
| Starting, placed and final utilization | placed 60% | 48.0%, 49.6%, 51.7% | 57.4%, 59.2%, 61.7% |
| Compactor strip at placement (make check-floorplan) | 45% +- 8% | 44.2% | 45.3% |
| Power at TT on the workload | at most 96.5 mW | 96.11 mW | 96.22 mW |
| Worst setup and hold, every mode and corner | 45 ps, 10 ps | +53.4 ps, +10.6 ps | +105.8 ps, +14.1 ps |
| Skew core_clk / phy_clk / hclk at SS (make check-clocks) | 80 ps | 48.9 / 30.9 / 7.9 ps | 39.5 / 31.9 / 5.2 ps |
| Worst insertion delay (capture, core_clk, SS) | 350 ps | 329.9 ps | 314.9 ps |
| Clock-pin slew at TT | 60 ps | 56.5 ps | 58.4 ps |
| Static IR drop | 3% | 2.09% | 2.52% |
| SLVT share | 32% | 0.8% | 4.4% |
| Spare cells (make check-floorplan) | about 1% | - | 1,032 in 86 clusters, 86.5 um2 (1.2%) |
| Placed cells, wire length | - | 46,451, 381,013 um | 47,939, 336,732 um |

## Release 2.1

Release 2.1 is register revision 3 made in the metal layers of release 2.0, whose base layers are
the next chip's: an instance out of service is failed, so its kept slots are replaced by EC blocks,
STATUS.FAILED shows it and BLOCKS_REPLACED counts them, the IN_SERVICE synchronizers reset to 1,
and ID reads 0x4658_5303. Revision 3 is a patch on release 1.1's patched sources (`eco/rev3/`),
which make applies to a copy in `build/metal1/src` with its testbench patch; releases 1.0 to 2.0
keep their revisions. The ECO stage, `flow/metal1.tcl`, reads release 2.0's final database,
finds the thirteen changed registers' next-state gates, and rewires 23 of its 1,032 spare cells
from the change list `eco/rev3/spare_changes.csv`, routing only the changed nets in M2 to M4; the
finish stage then writes the final views. The specification's Revision 3 section gives the mapping,
the masks and the timing, and the design review its findings (rows 36 to 49).

![Release 2.1 layout with the spare clusters that it takes](doc/images/caph_fxs_metal1.png)

The picture is release 2.1's final layout (`make metal1-picture`): the spare cells in green, the
23 taken in magenta, with rings on their seven clusters west of the compactor strip, near the
overhead unit's fail flags, the IN_SERVICE synchronizers and the register block. Its sign-off,
`signoff/caph_fxs_metal1.toml`, takes the same limits, modes, corners, workload, macro figures and
release 2.0's feed points, revision 3's sources and their synthesis with release 1.0's settings as
the equivalence's reference, a [frozen] table on release 2.0's final database (ports, pins, pin
order, outline, clock trees, base layers, and M5 to M9 with their vias), no cell added, removed,
moved or resized, and release 2.0's area, power and margins. `make mask-list` compares the two
releases' GDS layer by layer; `runs/metal1.rst` records the run. Release 2.1 is commit 6649d5a: a
fresh clone of it with an empty build folder rebuilt the five releases with `make signoff`,
releases 1.0 to 2.0 bit for bit, the five sign-offs passed with their record checks, every own
check passed with its bad case failing, the mask list passed, and `signoff run --release` passed
on releases 2.0 and 2.1 in that clone's build (run release_2_1). `make views-check` was not run on
release 2.1's views.

| Release 2.1 figure | Goal or limit | Release 2.0 (run compact_c) | Release 2.1 (run metal1) |
|---|---|---|---|
| Cells added, removed, moved, resized | 0 | - | 0, 0, 0, 0 |
| Masks changed (make mask-list) | within M1 to M4, V1 to V3 | - | V1, M2, V2, M3, V3, M4 |
| Spare cells taken | - | - | 23 in 7 clusters, 1,009 left |
| Nets rerouted (sign-off) | - | - | 64 (23 new, 12 removed) |
| Worst setup and hold, every mode and corner | 45 ps, 10 ps | +105.8 ps, +14.1 ps | +74.8 ps, +14.1 ps |
| Worst path through the spares (sts_failed[2], phy_clk, SS) | 45 ps | - | +74.8 ps (flow +58.0 ps) |
| Power at TT on the workload | at most 96.5 mW | 96.22 mW | 95.86 mW |
| Skew core_clk / phy_clk / hclk at SS (make check-clocks) | 80 ps | 39.5 / 31.9 / 5.2 ps | 39.5 / 31.9 / 5.2 ps |
| Worst insertion delay, clock-pin slew at TT | 350 ps, 60 ps | 314.9 ps, 58.4 ps | 314.9 ps, 58.4 ps |
| Static IR drop, SLVT share | 3%, 32% | 2.52%, 4.4% | 2.51%, 4.4% |
| Die area | at most 17,976 um2 | 17,948.7 um2 | 17,948.7 um2 |

## Targets and results

The figures come from run signoff_reset (commit fc40b52) unless the row says otherwise. "Flow"
marks the layout tool's own timing of the final layout, the rest are the sign-off's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 30 ps uncertainty | 1.000 ns | +99.9 ps func and capture | signoff_reset (flow) |
| phy_clk setup at SS, 25 ps uncertainty | 1.280 ns | +56.7 ps (flow) | signoff_reset (flow) |
| hclk setup at SS, 100 ps uncertainty | 4.000 ns | +1074.3 ps | signoff_reset (flow) |
| Worst setup and hold over every mode and corner | 0 ps | +73.3 ps, +11.7 ps | signoff_reset |
| Port budgets (PHY 550 ps, client 500/450 ps, AHB and hresetn 1.8/1.6 ns) | from mean clock arrival | sdc, constrained, exceptions pass | signoff_reset |
| Skew per domain, macro pins included | 80 ps | 39.2 ps core_clk, 34.8 ps phy_clk (extracted, SS) | signoff_reset, make check-clocks |
| Insertion delay, OCC included | 350 ps | 312.4 ps worst (capture, core_clk, SS) | signoff_reset, make check-clocks |
| At-speed capture in both fast domains | full rate | capture mode met at SS and FF | signoff_reset |
| OCC pulse count and 45% phase | exact, 45% | exact, shortest phase 50.0% (RTL and final netlist) | signoff_reset, make occ-sim |
| SLVT share of cells | 32% | 6.2% | signoff_reset, make check-slvt |
| Static IR drop per rail | 3% | 2.10% | signoff_reset |
| DRC, LVS, routing | no marker | passed | signoff_reset |
| Scan chains, one domain each | 400 flops | 28 chains, longest 393; flushed in simulation on the final netlist | signoff_reset, make scan-sim |
| Sustained input | 8 blocks per phy_clk cycle | 8.000 | signoff_reset (bench test=workload) |
| Instances | about 50,000 | 47,692 placed (37,745 synthesized) | signoff_reset |
| Outline and starting utilization | 21,150 um2, 48%, 1.3:1 | 21,148 um2 (165.942 x 127.440 um), 48.0% | signoff_reset, make check-floorplan |
| Control outputs known after reset | no unknown | all four reset sequences pass | signoff_reset, make xcheck |

Each run is recorded in `runs/`. The macros have a typical-only timing view, so every figure on a
path through them, and the macro power, is an estimate. The measured power, 97.9 mW at TT in
release 1.0 (96.1 mW in release 1.2, run power1), counts the macros twice: 50.2 mW comes from the macros' own models, and the limits add the specification's
23.7 mW for them on top (listed in `signoff/pending`). The standard cells draw 24.0 mW, against the
specification's estimate of 60 mW for the block with 24 mW in the macros.

## Open points

- `signoff/pending` keeps two rows, neither a failing check: the limits count the macros' power
  twice (macro-power), and the mutant of bit 27 of the FLUSHES counter survives every bench run of
  the five releases (flush-mutant).
- The testbench, locked since release 1.2, samples ahb_irq two hclk edges after the ALARM read, so
  it does not check the exact edge that the Caph-FXS interface states, and it sees each IRQ_STATUS
  bit only across runs, with nothing failing if a bit is never seen.
- Release 1.2 keeps 0.6 ps of hold over the 10 ps margin at sign-off, where its own stage read
  2.1 ps; the difference grew from 0.5 ps at the start and was not analysed. Its core_clk skew rose
  by 9.5 ps against release 1.1, likely between its LVT gates and the 36 that stayed SLVT, and the
  sign-off counts fewer rerouted nets than the stage destroyed; neither was analysed.
- The power stage repeats the routed-extraction and repair blocks of the release 1.1 ECO stage and
  its own fill-and-route sequence in three places, its make rules follow the ECO's in shape, and
  the picture scripts repeat their preamble; the earlier files are inputs of the signed-off
  releases and were left as they are.
- The release 1.1 ECO copies whole cones (about 1,800 cells for a change of a few dozen gates), and
  the hclk test mux is a plain mux whose tester rules the specification gives but no simulation
  shows.
- Release 2.0 starts at 57.4% against the 48% for which release 1.x's outline was sized: the
  derivative's outline is set by the chip's area. The regions west of its compactor strip end at
  65% to 68% (46% to 51% in release 1.x), which leaves less room for a later change there, and M6
  over the macro band carries 0.30 of its tracks on average against release 1.0's 0.28, at the same
  peak (runs compact_b and compact_c).
- Release 2.0's drop (2.52%) assumes the chip's bumps centred on each instance's core; with the bump
  array 25 um east of that, the floorplan's estimate for VDD rose from 1.38% to 2.59%, 1.70% of it in
  M8 and M9 against their 1.5% share (run compact_bumps). The integration notes ask for that phase.
- The review of release 2.0's plan (design review rows 19 to 30) read the specification's section
  after the derivative's first trial layout (run compact_a) had run, not before any layout work.
- The review of release 2.1's Revision 3 section (design review rows 36 to 43) came after three
  trial routes of its change list in a scratch copy of the stage (run metal1_trial), and before the
  committed ECO stage was written.
- A write that swaps one fail cause for another can pass one row's kept slots as data in release
  2.1; the specification gives the rule that avoids it. In simulation both bits cross in the same
  cycle, so no such row was seen in the design, and the bench's acceptance of them was shown only
  on throwaway copies of the RTL with longer synchronizers. The bench checks the synchronizers'
  window as the interface states it, so up to about three cycles of extra latency would go unseen.
  It also changes one CTRL value at a time, does not exercise the vote within the window, reads
  STATUS once after each change in traffic and polls it after a reset without traffic.
- Revision 3's two new tests run behind release 1.1's member and phy_reset tests in the same runs,
  because the sign-off allows twelve runs: they start from the bench's time-zero state, but with
  the macros' contents of the first test and different random traffic from a run of their own.
- The mask list compares the layers' shapes, and the macros are empty cells in the GDS, so it would
  not see a moved macro; the sign-off's frozen check of the base layers would.
- Release 2.1's power (95.86 mW) is 0.36 mW below release 2.0's because revision 3's bench sequence
  changes the workload's activity slightly, not because of the change, which adds no cell.
- Release 2.0 keeps its flow's 3,569 hold delay cells and the SLVT cells of its setup repair, and
  its 106 ps of setup slack is unspent: it draws 96.22 mW, 0.11 mW more than release 1.2, inside its
  goal. The spare cells are RVT and leak, and a fix through them on a compactor path may not close.

## Using the repository

You need the installed tools that `tools/README.rst` lists, and the sign-off command `signoff`,
which judges the design. The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off's lock, design, bench, coverage and mutant checks of releases 1.0, 1.1 and 2.1
(releases 1.2 and 2.0 have release 1.1's RTL and testbench), revision 3's synthesis and its
equivalence with its RTL, the floorplan and scan check and its
bad case, release 1.0's flow through placement, the equivalence of the placed netlist with the RTL
and the sign-off's early checks on the placed design, and then the same for release 2.0: the
derivative's floorplan check and its bad case, its synthesis and flow through placement, the
equivalence of its placed netlist with the RTL and the early checks. The full sign-off of the five
routed designs, `make signoff`, runs outside CI, and so does release 2.1's ECO, which needs release
2.0's routed database. On a clean checkout of commit 6649d5a, with an empty HOME and an empty build
folder, `.ci/run` passed in 21 minutes 24 seconds at the default 8 threads, while the release run
shared the machine, and `make signoff` took 145 minutes from an empty build folder for the five
releases (run release_2_1). Other targets:

| Target | What it does |
|---|---|
| `make synth` | Synthesis to `build/synth/caph_fxs.v` |
| `make floorplan`, `scan`, `place` | The layout stages, each saving its database in `build/pnr/` |
| `make equiv` | Proves the placed netlist equal to the RTL |
| `make bench` | Runs every testbench run in the simulator |
| `make early` | The sign-off's early checks on the placed DEF |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make picture` | Writes the small routing and placement pictures of this page |
| `make cts`, `route`, `eco`, `final` | Clock trees, routing, the ECO stage and the final views (GDS, DEF, netlists, SPEF) |
| `make views` | Every hand-off view of the five releases in `build/pnr/views`, `build/eco1/pnr/views`, `build/power1/pnr/views`, `build/compact/pnr/views` and `build/metal1/pnr/views`: GDS, abstract LEF, Liberty models of each mode at SS and FF, netlist, DEF, SPEF, the resolved constraints of each mode and the scan chain table and DEF |
| `make views-check`, `views-check-bad` | Reads every view back in the open tools and compares the models' port arcs with the routed block; the bad case renames the abstract's macro and must fail |
| `make check-clocks`, `check-slvt`, `occ-sim`, `scan-sim`, `xcheck` | The project's own checks, each with a `-bad` target that must fail |
| `make eco1-src`, `eco1-synth`, `eco1-bench` | Release 1.1's patched copy, its synthesis and its testbench runs |
| `make eco1`, `eco1-final`, `eco1-views`, `eco1-picture` | Release 1.1's ECO stage, its final views, its hand-off views and its picture |
| `make eco1-frozen` | Renews the frozen table of release 1.1's sign-off from the ECO's removed gates |
| `make power1`, `power1-final`, `power1-views`, `power1-picture` | Release 1.2's power stage, its final views, its hand-off views and its picture |
| `make power1-frozen` | Renews the frozen table of release 1.2's sign-off from the power stage's removed buffers |
| `make power1-report` | Standard-cell power of releases 1.1 and 1.2 by group, kind and threshold class, from their last sign-off runs |
| `make compact-synth`, `compact-floorplan`, `compact-place`, `compact-cts`, `compact-route`, `compact-final` | Release 2.0's synthesis and layout stages in `build/compact`, with `flow/plans/compact.tcl` |
| `make compact-check-floorplan`, `check-floorplan-bad-compact` | Release 2.0's floorplan check on its own targets and its bad case |
| `make compact-equiv`, `compact-early` | Release 2.0's placed netlist against the RTL, and the sign-off's early checks on it |
| `make compact-feed`, `compact-views`, `compact-picture` | Renews release 2.0's committed power feed points, writes its hand-off views, and draws its picture and congestion map |
| `make metal1-src`, `metal1-synth`, `metal1-bench`, `metal1-equiv` | Revision 3's patched copy, its synthesis with release 1.0's settings, its testbench runs and the synthesis against its RTL |
| `make metal1`, `metal1-final`, `metal1-views`, `metal1-picture` | Release 2.1's ECO stage on release 2.0's final database, its final views, its hand-off views and its picture |
| `make mask-list`, `mask-list-bad` | The layers whose shapes differ between release 2.0's and release 2.1's GDS, and the bad case with one cell moved |
| `make check-floorplan-bad-metal1` | The floorplan check's final items on release 2.1 with a wrong change list, which must fail |
| `make signoff` | Rebuilds the five releases to GDS and the views and runs the five sign-offs and the project's own checks on the five layouts; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

Make `build/` a link to a folder with room (for example under `/var/cache`) before the first run.
Stages rerun when the content of their inputs changes.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, power plan and derived sizes.
- `doc/interface.rst`: ports, registers and behaviour at the ports, enough to verify from.
- `doc/design_review.rst`: the review table of the plan.
- `doc/integration.rst`: what the chip integration must provide and receives.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and which one runs each step.
