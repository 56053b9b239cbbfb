# Caph-FXS

Caph-FXS is the sub-rate FlexE receive adaptation unit of one 400G line port. It takes eight
66-bit blocks per phy_clk cycle from a 400GBASE-R PCS or from four 100GBASE-R members, removes the
FlexE overhead and pad blocks, carries whole calendar rows through a two-clock row buffer into
core_clk, drops the unavailable slots, replaces the slots of failed members with error-control
blocks and packs the kept blocks into full eight-block rows for the client demux. An AHB-Lite slave
holds configuration, status, alarms, counters and the two slot-mask memories. The block is one flat
level, `caph_fxs`, in ASAP7 with eleven SRAM macros. Releases 1.0 to 2.1 run core_clk at 1.0 GHz,
and release 3.0 is the 1.2 GHz speed grade for the chip's faster product.

![Layout of release 3.0](doc/images/caph_fxs_fast.png)

The picture is release 3.0's final layout (`make fast-picture`), with the row-buffer macros on the
north side, the mask macros in the compactor strip, the spare cells in green and the clock leaf
buffers in cyan.

## Targets and results

Release 3.0's figures with core_clk at 0.833 ns, from its sign-off (run fast_b) unless a project
check is named. The macros have a typical-only timing view, so figures on paths through them, the
power and the drop are estimates. The other releases' figures are in their documents.

| Target | Limit | Release 3.0 | Run or check |
|---|---|---|---|
| core_clk setup at SS, 30 ps uncertainty | 0.833 ns | +57.4 ps (capture), +60.9 ps (func) | fast_b |
| phy_clk setup at SS, 25 ps uncertainty | 1.280 ns | +254.1 ps | fast_b |
| hclk setup at SS, 100 ps uncertainty | 4.000 ns | +732.2 ps | fast_b |
| Worst setup and hold, every mode and corner | 0 ps (goals 10 ps, 10 ps) | +57.4 ps, +15.2 ps | fast_b |
| Port budgets (PHY 550 ps, client 500/450 ps, AHB and hresetn 1.8/1.6 ns) | from mean clock arrival | met | fast_b |
| Skew per domain at SS | 80 ps | 49.8 / 37.5 / 5.8 ps (core_clk / phy_clk / hclk) | check-clocks |
| Insertion delay, OCC included | 350 ps | 334.4 ps (capture, core_clk, SS) | check-clocks |
| At-speed capture in both fast domains | full rate | capture mode met at SS and FF | fast_b |
| OCC pulse count and 45% phase at 0.833 ns | exact, 45% | passed | occ-sim |
| scan_en at every load before the first capture pulse | 2.5 ns (checked at 2.0 ns) | 1,076.9 ps | check-scan-enable |
| SLVT share of cells | 32% | 4.5% | check-slvt |
| Static IR drop per rail | 3% | 1.85% | fast_b |
| DRC, LVS, routing | no marker | passed | fast_b |
| Scan chains, one domain each | 400 flops | 28 chains, at most 396, flushed in simulation | check-floorplan, scan-sim |
| Sustained input | 8 blocks per phy_clk cycle | 8 | fast_b (bench) |
| Latency from the row-buffer read | 9 core cycles (7.5 ns) | every bench run passed at 0.833 ns | fast_b (bench) |
| Instances | about 50,000 | 48,836 placed | fast_b |
| Outline and utilization | 1.3:1, 48% starting, die at most 21,588 um2 (limit 23,260) | 167.616 x 128.790 um, 21,587.3 um2, 48.0% starting, 49.7% placed | fast_b, check-floorplan |
| Control outputs known after reset | no unknown | passed after each reset sequence | xcheck |
| Power at TT on the workload | 107.5 mW (goal) | 104.63 mW | fast_b |

The power figure counts the macros twice (see the open points).

## Releases

**SIGNOFF PASS for the six releases.** Each was rebuilt from a fresh clone of its commit with an
empty build folder and signed off in the run named below; the clone of release 3.0's commit
rebuilt releases 1.0 to 2.1 bit for bit as well. The run in parentheses gave the figures that
`runs/signoff.csv` holds for the release (`caph_fxs`, `caph_fxs_eco1`, `caph_fxs_power1`,
`caph_fxs_compact`, `caph_fxs_metal1`, `caph_fxs_fast`). Release 3.0's specification section was
reviewed by a reviewer who had no part in it before any placement of the grade (design review rows
50 to 66).

| Release | What changed | Commit | Sign-off run |
|---|---|---|---|
| [1.0](doc/releases/release_1_0.rst) | The block as specified, register revision 1 | a6210df | release_1_0 (signoff_reset) |
| [1.1](doc/releases/release_1_1.rst) | Register revision 2 (IRQ_STATUS), an ECO on release 1.0's routed database | 968edb1 | release_1_1 (eco1) |
| [1.2](doc/releases/release_1_2.rst) | Standard-cell power recovery on release 1.1's routed database | 6025f68 | release_1_2 (power1) |
| [2.0](doc/releases/release_2_0.rst) | Revision 2 laid out anew on a compact outline with spare cells | 1a4932a | release_2_0 (compact_c) |
| [2.1](doc/releases/release_2_1.rst) | Register revision 3 made through release 2.0's spare cells in its metal layers | 6649d5a | release_2_1 (metal1) |
| [3.0](doc/releases/release_3_0.rst) | The 1.2 GHz speed grade of revision 3, laid out anew on its own outline | f8a8536 | release_3_0 (fast_b) |

## Open points

- [Release 1.0](doc/releases/release_1_0.rst#open-points) and every later release
  - `signoff/pending` keeps macro-power (the macros' power counted twice) and flush-mutant (bit 27 of FLUSHES survives every bench run), neither a failing check.
  - SRAM timing and power rest on typical-only models, and the macro cells in the GDS are empty.
  - The hclk test mux's tester rules are given but not simulated.
- [Release 1.1](doc/releases/release_1_1.rst#open-points)
  - The ECO copies whole cones (about 1,800 cells).
- [Release 1.2](doc/releases/release_1_2.rst#open-points)
  - The testbench samples ahb_irq two hclk edges after the ALARM read and sees IRQ_STATUS bits only across runs.
  - Its sign-off hold (0.6 ps over the margin) differs from its stage's, and that and its skew rise were not analysed.
  - The power stage repeats blocks of the ECO stage, left as they are.
- [Release 2.0](doc/releases/release_2_0.rst#open-points)
  - It starts at 57.4% against 48%, and the regions west of the compactor strip end at 65% to 68%.
  - Its drop of 2.52% assumes the bumps centred on each instance's core.
  - Its plan was reviewed after its first trial layout.
  - It keeps 3,569 hold delay cells and unspent setup slack.
- [Release 2.1](doc/releases/release_2_1.rst#open-points)
  - The specification's Revision 3 section was reviewed after three trial routes.
  - A write that swaps one fail cause for another can pass one row as data, seen by the bench only in part.
  - Revision 3's two new tests share runs with release 1.1's tests.
  - The mask list would not see a moved macro.
  - The lower power comes from the bench's activity, not from the change.
- [Release 3.0](doc/releases/release_3_0.rst#open-points)
  - The testbench is fixed for the grade, so the review's exact-latency and stall-in-every-phase tests were not added.
  - The power budget scales all of core_clk's dynamic power, and the drop estimate errs high by about 31%, each checked on one layout only.
  - The Gray pointers' bound ignores the launching skew, as in every release, with no skew report of their bits.
  - The worst core_clk path carries two delay cells of the hold repair from cli_ready, not analysed, and the scan-enable check holds phy_clk's loads to core_clk's window.
  - Its port skew is 29.9 ps against the sign-off's 30 ps, with no margin studied.
  - Under the release bars two OCC mutants survive the design's own testbench, which is fixed for the grade.

## Building and signing off

You need the installed tools that `tools/README.rst` lists, and the sign-off command `signoff`,
which judges the design. The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off's lock, design, bench, coverage and mutant checks of releases 1.0, 1.1 and 2.1
(releases 1.2 and 2.0 have release 1.1's RTL and testbench), revision 3's synthesis and its
equivalence with its RTL, the floorplan and scan check and its bad case, release 1.0's flow through
placement, the placed netlist's equivalence with the RTL and the sign-off's early checks on the
placed design. It does the same for release 2.0 and for release 3.0, whose synthesis runs at
833 ps, with the three placed flows side by side. On a clean checkout of commit 77c485b, with an
empty HOME and an empty build folder, `.ci/run` passed in 17 minutes 56 seconds at the default 8
threads a flow, while the release run of release 3.0 shared the machine (run release_3_0).

`make signoff` runs outside CI. It rebuilds the six releases to GDS and runs `signoff` on each
routed design in func, shift and capture at SS, TT and FF, with every project check on each layout.
From an empty build folder it took 157 minutes (run release_3_0).

    make final           # release 1.0's final design in build/pnr
    make eco1-final      # release 1.1's in build/eco1/pnr, from release 1.0's
    make power1-final    # release 1.2's in build/power1/pnr, from release 1.1's
    make compact-final   # release 2.0's in build/compact/pnr, from its own synthesis
    make metal1-final    # release 2.1's in build/metal1/pnr, from release 2.0's
    make fast-final      # release 3.0's in build/fast/pnr, from its own synthesis at 833 ps

`signoff run signoff/caph_fxs.toml`, `caph_fxs_eco1.toml`, `caph_fxs_power1.toml`,
`caph_fxs_compact.toml`, `caph_fxs_metal1.toml` and `caph_fxs_fast.toml` judge one release each. The release documents
list the other targets.

| Target | What it does |
|---|---|
| `make synth` | Synthesis to `build/synth/caph_fxs.v` |
| `make floorplan`, `scan`, `place` | The layout stages, each saving its database in `build/pnr/` |
| `make cts`, `route`, `eco`, `final` | Clock trees, routing, the ECO stage and the final views (GDS, DEF, netlists, SPEF) |
| `make equiv` | Proves the placed netlist equal to the RTL |
| `make bench` | Runs every testbench run in the simulator |
| `make early` | The sign-off's early checks on the placed DEF |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make check-clocks`, `check-slvt`, `occ-sim`, `scan-sim`, `xcheck`, `check-scan-enable` | The project's own checks, each with a `-bad` target that must fail |
| `make picture` | Writes the small placement, routing and overview pictures of release 1.0 |
| `make views` | Every hand-off view of the six releases, in `views/` beside each final design (GDS, abstract LEF, Liberty models of each mode at SS and FF, netlist, DEF, SPEF, each mode's resolved constraints, scan chain table and DEF) |
| `make views-check`, `views-check-bad`, `views-check-bad-period` | Reads every view back in the open tools, compares the models' port arcs with the routed block and holds each hand-off constraint's clock periods to the release's. The bad cases rename the abstract's macro and read release 3.0's constraints against 1,000 ps, and must fail |
| `make signoff` | Rebuilds the six releases to GDS and the views, and runs the six sign-offs and the project's own checks on the six layouts. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

Make `build/` a link to a folder with room (for example under `/var/cache`) before the first run.
Stages rerun when the content of their inputs changes.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, power plan and derived sizes.
- `doc/interface.rst`: ports, registers and behaviour at the ports, enough to verify from.
- `doc/design_review.rst`: the review table of the plan.
- `doc/integration.rst`: what the chip integration must provide and receives.
- `doc/releases/`: one document per release (change, pictures, sign-off, figures, targets, open points).
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and which one runs each step.
