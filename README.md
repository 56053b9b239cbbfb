# Caph-FXS

Caph-FXS is the sub-rate FlexE receive adaptation unit of one 400G line port. It takes eight
66-bit blocks per phy_clk cycle from a 400GBASE-R PCS or from four 100GBASE-R members, removes the
FlexE overhead and pad blocks, carries whole calendar rows through a two-clock row buffer into
core_clk, drops the unavailable slots, replaces the slots of failed members with error-control
blocks and packs the kept blocks into full eight-block rows for the client demux. An AHB-Lite slave
holds configuration, status, alarms, counters and the two slot-mask memories. The block is one flat
level, `caph_fxs`, in ASAP7 at 1.0 GHz, with eleven SRAM macros.

![Routed caph_fxs](doc/images/caph_fxs_routed.png)

The picture is the routed design of run signoff_pass (`make picture`): the nine row-buffer macros in
two rows of facing pairs on the north side, the two mask macros in the east compactor strip.
`doc/images/caph_fxs_place.png` shows the same run's placement.

**Sign-off: SIGNOFF PASS.** `make signoff` rebuilt the design to GDS and ran the sign-off command
`signoff` on the routed design in func, shift and capture at SS, TT and FF (run signoff_pass): 28
checks passed, and their figures are recorded in `runs/signoff.csv`. From a fresh clone with an
empty build folder, `make signoff` rebuilt everything and passed again, the record check included,
and the sign-off's release bars passed on that build too. The project's own checks all passed
except one sequence of the four-state check, which stands open in `signoff/pending` with its reason.

**RTL freeze.** The RTL in `rtl/` is frozen as of commit d70d870, the last commit that changed it.
The passing sign-off (run signoff_pass, at commit 0304a01) ran on this RTL. From here an RTL change
needs a reason from a report, a review or a failing test.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 30 ps uncertainty | 1.000 ns | +161.0 ps func and capture | signoff_pass (flow) |
| phy_clk setup at SS, 25 ps uncertainty | 1.280 ns | +41.0 ps (flow), +50.0 ps (sign-off) | signoff_pass |
| hclk setup at SS, 100 ps uncertainty | 4.000 ns | +977.9 ps | signoff_pass (flow) |
| Worst setup and hold over every mode and corner | 0 ps | +50.0 ps, +6.1 ps | signoff_pass |
| Port budgets (PHY 550 ps, client 500/450 ps, AHB 1.8/1.6 ns) | from mean clock arrival | sdc, constrained, exceptions pass | signoff_pass |
| Skew per domain, macro pins included | 80 ps | 31.8 ps core_clk, 26.5 ps phy_clk (extracted, SS) | signoff_pass, make check-clocks |
| Insertion delay, OCC included | 350 ps | 300.6 ps worst (capture, core_clk, SS) | signoff_pass, make check-clocks |
| At-speed capture in both fast domains | full rate | capture mode met at SS and FF | signoff_pass |
| OCC pulse count and 45% phase | exact, 45% | exact, shortest phase 50.0% (RTL and final netlist) | signoff_pass, make occ-sim |
| SLVT share of cells | 32% | 4.8% | signoff_pass |
| Static IR drop per rail | 3% | 2.10% | signoff_pass |
| DRC, LVS, routing | no marker | passed | signoff_pass |
| Scan chains, one domain each | 400 flops | 28 chains, longest 393; flushed in simulation on the final netlist | signoff_pass, make scan-sim |
| Sustained input | 8 blocks per phy_clk cycle | 8.000 | signoff_pass (bench test=workload) |
| Instances | about 50,000 | 46,117 placed (37,376 synthesized) | signoff_pass |
| Starting utilization, outline | 48%, 1.3:1 | 48.0%, 166.0 x 127.4 um | signoff_pass, make check-floorplan |

Each run is recorded in `runs/`. The macros have a typical-only timing view, so every figure on a
path through them, and the macro power, is an estimate. The measured power, 97.8 mW at TT, counts
the macros twice: 50.2 mW comes from the macros' own models, and the limits add the specification's
23.7 mW for them on top (listed in `signoff/pending`). The standard cells draw 23.9 mW, against the
specification's estimate of 60 mW for the block with 24 mW in the macros.

## Using the repository

You need the installed tools that `tools/README.rst` lists, and the sign-off command `signoff`,
which judges the design. The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off's lock, design, bench, coverage and mutant checks, the floorplan and scan
check and its bad case, the flow through placement, the equivalence of the placed netlist with the
RTL and the sign-off's early checks on the placed design. The full sign-off of the routed design,
`make signoff`, runs outside CI. Other targets:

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
| `make views` | Every hand-off view in `build/pnr/views`: GDS, abstract LEF, Liberty models of each mode at SS and FF, netlist, DEF, SPEF, the resolved constraints of each mode and the scan chain table and DEF |
| `make views-check`, `views-check-bad` | Reads every view back in the open tools and compares the models' port arcs with the routed block; the bad case renames the abstract's macro and must fail |
| `make check-clocks`, `check-slvt`, `occ-sim`, `scan-sim`, `xcheck` | The project's own checks, each with a `-bad` target that must fail |
| `make signoff` | Rebuilds everything to GDS and the views and runs the full sign-off and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

Make `build/` a link to a folder with room (for example under `/var/cache`) before the first run.
Stages rerun when the content of their inputs changes.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, power plan and derived sizes.
- `doc/interface.rst`: ports, registers and behaviour at the ports, enough to verify from.
- `doc/design_review.rst`: the review table of the plan.
- `doc/integration.rst`: what the chip integration must provide and receives.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and which one runs each step.
