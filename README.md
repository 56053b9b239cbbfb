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

**Sign-off: SIGNOFF PASS for the four releases.** Release 1.0 signs off at commit a6210df, release
1.1 (register revision 2, an ECO) at commit 968edb1, release 1.2 (power recovery on release 1.1)
at commit 6025f68 and release 2.0 (revision 2 laid out anew on a compact outline with spare
cells) at commit 1a4932a; each was rebuilt from a fresh clone of its commit with an empty build
folder (runs release_1_0, release_1_1, release_1_2 and release_2_0). `make signoff` rebuilds the design to GDS and runs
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
  the four releases (flush-mutant).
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
- Release 2.0 keeps its flow's 3,569 hold delay cells and the SLVT cells of its setup repair, and
  its 106 ps of setup slack is unspent: it draws 96.22 mW, 0.11 mW more than release 1.2, inside its
  goal. The spare cells are RVT and leak, and a fix through them on a compactor path may not close.

## Using the repository

You need the installed tools that `tools/README.rst` lists, and the sign-off command `signoff`,
which judges the design. The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off's lock, design, bench, coverage and mutant checks of releases 1.0 and 1.1
(releases 1.2 and 2.0 have release 1.1's RTL and testbench), the floorplan and scan check and its
bad case, release 1.0's flow through placement, the equivalence of the placed netlist with the RTL
and the sign-off's early checks on the placed design, and then the same for release 2.0: the
derivative's floorplan check and its bad case, its synthesis and flow through placement, the
equivalence of its placed netlist with the RTL and the early checks. The full sign-off of the four
routed designs, `make signoff`, runs outside CI. On a clean checkout of commit 6d743bc, with an
empty HOME and an empty build folder, `.ci/run` passed in 18 minutes 41 seconds at the default 8
threads, while the release run's sign-off shared the machine, and `make signoff` took 117 minutes
from an empty build folder for the four releases (run release_2_0). Other targets:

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
| `make views` | Every hand-off view of the four releases in `build/pnr/views`, `build/eco1/pnr/views`, `build/power1/pnr/views` and `build/compact/pnr/views`: GDS, abstract LEF, Liberty models of each mode at SS and FF, netlist, DEF, SPEF, the resolved constraints of each mode and the scan chain table and DEF |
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
| `make signoff` | Rebuilds the four releases to GDS and the views and runs the four sign-offs and the project's own checks on the four layouts; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

Make `build/` a link to a folder with room (for example under `/var/cache`) before the first run.
Stages rerun when the content of their inputs changes.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, power plan and derived sizes.
- `doc/interface.rst`: ports, registers and behaviour at the ports, enough to verify from.
- `doc/design_review.rst`: the review table of the plan.
- `doc/integration.rst`: what the chip integration must provide and receives.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and which one runs each step.
