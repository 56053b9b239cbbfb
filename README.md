# Caph-FXS

Caph-FXS is the sub-rate FlexE receive adaptation unit of one 400G line port. It takes eight
66-bit blocks per phy_clk cycle from a 400GBASE-R PCS or from four 100GBASE-R members, removes the
FlexE overhead and pad blocks, carries whole calendar rows through a two-clock row buffer into
core_clk, drops the unavailable slots, replaces the slots of failed members with error-control
blocks and packs the kept blocks into full eight-block rows for the client demux. An AHB-Lite slave
holds configuration, status, alarms, counters and the two slot-mask memories. The block is one flat
level, `caph_fxs`, in ASAP7 at 1.0 GHz, with eleven SRAM macros.

![Layout of release 2.1](doc/images/caph_fxs_metal1.png)

The picture is release 2.1's final layout (`make metal1-picture`), with the row-buffer macros on
the north side, the spare cells in green and rings on the seven clusters whose spares release 2.1 takes.

## Targets and results

Release 2.1's figures, from the sign-off unless marked "flow" (the layout tool's own timing). The
macros have a typical-only timing view, so figures on paths through them and the power are
estimates.

| Target | Limit | Release 2.1 | Run |
|---|---|---|---|
| core_clk setup at SS, 30 ps uncertainty | 1.000 ns | +112.5 ps (flow) | metal1 |
| phy_clk setup at SS, 25 ps uncertainty | 1.280 ns | +58.0 ps (flow), +74.8 ps | metal1 |
| hclk setup at SS, 100 ps uncertainty | 4.000 ns | +1,039.7 ps (flow) | metal1 |
| Worst setup and hold, every mode and corner | 0 ps (release goal 45 ps, 10 ps) | +74.8 ps, +14.1 ps | metal1 |
| Port budgets (PHY 550 ps, client 500/450 ps, AHB and hresetn 1.8/1.6 ns) | from mean clock arrival | sign-off passed | metal1 |
| Skew per domain at SS | 80 ps | 39.5 / 31.9 / 5.2 ps (core_clk / phy_clk / hclk) | metal1 (check-clocks) |
| Insertion delay, OCC included | 350 ps | 314.9 ps (capture, core_clk, SS) | metal1 (check-clocks) |
| At-speed capture in both fast domains | full rate | capture mode met at SS and FF | metal1 |
| OCC pulse count and 45% phase | exact, 45% | passed | metal1 (occ-sim) |
| SLVT share of cells | 32% | 4.4% | metal1 (check-slvt) |
| Static IR drop per rail | 3% | 2.51% | metal1 |
| DRC, LVS, routing | no marker | passed | metal1 |
| Scan chains, one domain each | 400 flops | 28 chains, flushed in simulation | metal1 (scan-sim) |
| Sustained input | 8 blocks per phy_clk cycle | 8 | metal1 (bench workload) |
| Instances | about 50,000 | 47,939 placed | metal1 |
| Outline and utilization | 1.3:1, 48% (release 2.0's goal at most 17,976 um2, placed 60%) | 152.820 x 117.450 um, 17,948.7 um2, 57.4% starting, 59.2% placed | compact_c (check-floorplan) |
| Control outputs known after reset | no unknown | passed after each reset sequence | metal1 (xcheck) |
| Power at TT on the workload | 96.5 mW (release goal) | 95.86 mW | metal1 |

The power figure counts the macros twice (see the open points).

## Releases

**SIGNOFF PASS for the five releases.** Each was rebuilt from a fresh clone of its commit with an
empty build folder and signed off in the run named below. The run in parentheses gave the figures
that `runs/signoff.csv` holds for the release (`caph_fxs`, `caph_fxs_eco1`, `caph_fxs_power1`,
`caph_fxs_compact`, `caph_fxs_metal1`).

| Release | What changed | Commit | Sign-off run |
|---|---|---|---|
| [1.0](doc/releases/release_1_0.rst) | The block as specified, register revision 1 | a6210df | release_1_0 (signoff_reset) |
| [1.1](doc/releases/release_1_1.rst) | Register revision 2 (IRQ_STATUS), an ECO on release 1.0's routed database | 968edb1 | release_1_1 (eco1) |
| [1.2](doc/releases/release_1_2.rst) | Standard-cell power recovery on release 1.1's routed database | 6025f68 | release_1_2 (power1) |
| [2.0](doc/releases/release_2_0.rst) | Revision 2 laid out anew on a compact outline with spare cells | 1a4932a | release_2_0 (compact_c) |
| [2.1](doc/releases/release_2_1.rst) | Register revision 3 made through release 2.0's spare cells in its metal layers | 6649d5a | release_2_1 (metal1) |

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

## Building and signing off

You need the installed tools that `tools/README.rst` lists, and the sign-off command `signoff`,
which judges the design. The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off's lock, design, bench, coverage and mutant checks of releases 1.0, 1.1 and 2.1
(releases 1.2 and 2.0 have release 1.1's RTL and testbench), revision 3's synthesis and its
equivalence with its RTL, the floorplan and scan check and its bad case, release 1.0's flow through
placement, the placed netlist's equivalence with the RTL and the sign-off's early checks on the
placed design. It then does the same for release 2.0. On a clean checkout of commit 6649d5a, with an
empty HOME and an empty build folder, `.ci/run` passed in 21 minutes 24 seconds at the default 8
threads, while the release run shared the machine.

`make signoff` runs outside CI. It rebuilds the five releases to GDS and runs `signoff` on each
routed design in func, shift and capture at SS, TT and FF, with every project check on each layout.
From an empty build folder it took 145 minutes (run release_2_1).

    make final           # release 1.0's final design in build/pnr
    make eco1-final      # release 1.1's in build/eco1/pnr, from release 1.0's
    make power1-final    # release 1.2's in build/power1/pnr, from release 1.1's
    make compact-final   # release 2.0's in build/compact/pnr, from its own synthesis
    make metal1-final    # release 2.1's in build/metal1/pnr, from release 2.0's

`signoff run signoff/caph_fxs.toml`, `caph_fxs_eco1.toml`, `caph_fxs_power1.toml`,
`caph_fxs_compact.toml` and `caph_fxs_metal1.toml` judge one release each. The release documents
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
| `make check-clocks`, `check-slvt`, `occ-sim`, `scan-sim`, `xcheck` | The project's own checks, each with a `-bad` target that must fail |
| `make picture` | Writes the small placement, routing and overview pictures of release 1.0 |
| `make views` | Every hand-off view of the five releases, in `views/` beside each final design (GDS, abstract LEF, Liberty models of each mode at SS and FF, netlist, DEF, SPEF, each mode's resolved constraints, scan chain table and DEF) |
| `make views-check`, `views-check-bad` | Reads every view back in the open tools and compares the models' port arcs with the routed block. The bad case renames the abstract's macro and must fail |
| `make signoff` | Rebuilds the five releases to GDS and the views, and runs the five sign-offs and the project's own checks on the five layouts. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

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
