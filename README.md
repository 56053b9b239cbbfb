# Caph-FXS

Caph-FXS is the sub-rate FlexE receive adaptation unit of one 400G line port. It takes eight
66-bit blocks per phy_clk cycle from a 400GBASE-R PCS or from four 100GBASE-R members, removes the
FlexE overhead and pad blocks, carries whole calendar rows through a two-clock row buffer into
core_clk, drops the unavailable slots, replaces the slots of failed members with error-control
blocks and packs the kept blocks into full eight-block rows for the client demux. An AHB-Lite slave
holds configuration, status, alarms, counters and the two slot-mask memories. The block is one flat
level, `caph_fxs`, in ASAP7 with eleven SRAM macros. Releases 1.0 to 2.1 run core_clk at 1.0 GHz,
release 3.0 is the 1.2 GHz speed grade for the chip's faster product, and release 4.0 builds the row
buffer from eighteen 64-word register files for the chip's second product.

![Layout of release 4.0](doc/images/caph_fxs_banked.png)

The picture is release 4.0's final layout (run mends_spares, drawn by `make banked-picture`), with
the eighteen row-buffer banks in three rows in the north-west, the mask macros at the compactor
strip's west edge, the spare cells in green, the clock leaf buffers in cyan and rings around the
three spare clusters that revision 3's corrections take.

## Targets and results

Release 4.0's figures with revision 3's corrections, each from the run or the project check in its
last column; the checks ran on the layout and sources of run mends_spares. The macros
have a typical-only timing view, so figures on paths through them, the power and the drop are
estimates. The other releases' figures are in their documents.

| Target | Limit | Release 4.0 | Run or check |
|---|---|---|---|
| core_clk setup at SS, 30 ps uncertainty | 1.000 ns | +141.1 ps (capture), +146.0 ps (func) | mends_spares |
| phy_clk setup at SS, 25 ps uncertainty | 1.280 ns | +208.6 ps | mends_spares |
| hclk setup at SS, 100 ps uncertainty | 4.000 ns | +735.8 ps | mends_spares |
| Worst setup and hold, every mode and corner | 0 ps (goals 10 ps, 10 ps) | +141.1 ps, +13.7 ps | mends_spares |
| Port budgets (PHY 550 ps, client 500/450 ps, AHB and hresetn 1.8/1.6 ns) | from mean clock arrival | met | mends_spares |
| Port registers' clock arrival from the domain's mean, every mode and corner | 5% of the clock's period (50 ps core_clk, 64 ps phy_clk, 200 ps hclk, 500 ps scan_clk) | 33.6 ps (scan_clk, shift, SS); nearest its allowance 17.7 of 50 ps (core_clk, func, SS) | mends_spares |
| Skew per domain at SS, 36 bank clock pins included | 80 ps | 58.8 / 69.2 / 4.8 ps (core_clk / phy_clk / hclk) | check-clocks |
| Insertion delay, OCC included | 350 ps | 348.3 ps (capture, core_clk, SS) | check-clocks |
| At-speed capture in both fast domains | full rate | capture mode met at SS and FF | mends_spares |
| OCC pulse count and 45% phase | exact, 45% | passed | occ-sim |
| SLVT share of cells | 32% | 3.8% | check-slvt |
| Static IR drop per rail | 3% | 1.73% | mends_spares |
| DRC, LVS, routing | no marker | passed | mends_spares |
| Scan chains, one domain each | 400 flops | 28 chains, at most 390, flushed in simulation | check-floorplan, scan-sim |
| Sustained input | 8 blocks per phy_clk cycle | 8 | mends_spares (bench) |
| Latency from the row-buffer read | 9 core cycles | exactly 8, 9 for a flushed row | mends_spares (bench, flush run) |
| Instances | about 50,000 | 50,463 placed | mends_spares |
| Outline and utilization | 1.3:1, 48% starting, die at most 25,234 um2 (limit 26,200) | 181.116 x 139.320 um, 25,233.1 um2, 48.0% starting, 49.6% placed | mends_spares, check-floorplan |
| Control outputs known after reset | no unknown | passed after each reset sequence | xcheck |
| Power at TT on the workload | 105.6 mW (goal) | 105.54 mW | mends_spares |
| Unit's own power (less the limits' 46.2 mW) | 72.2 mW | 59.34 mW | check-unit-power |

The power figure counts the macros twice (see the open points), and its goal was corrected after
the first sign-off for the banks' leakage. The corrections enter the layout of release 4.0's first
sign-off (run banked_c) through 12 spare cells, so every figure above is that layout's.

## Releases

**SIGNOFF PASS for every release.** Releases 2.1, 3.0 and 4.0 carry revision 3's three
corrections (the earliest of two frame-start groups, the loss rule in 400G mode, the SNAPSHOT
response after a reset). Release 2.1 takes them through nine more spares in its metal layers, on
release 2.0's unchanged base layers, and release 3.0 is laid out anew (both run mends). Release 4.0
takes them through 12 spares in the metal layers of its own layout as first signed off, which make
builds from revision 3's RTL before the corrections (run mends_spares). A fresh clone of commit
5ac3720 with an empty build folder rebuilt all seven releases, each bit for bit as signed off
before, and `make -j2 signoff THREADS=8` gave each SIGNOFF PASS with its record check, every own
check passing and every bad case failing (run release_mends). In that clone each sign-off gave the
lock check as not applicable; `signoff lock` in the working checkout of the same commit passed. Before the corrections, each release was rebuilt from a fresh clone of
its commit with an empty build folder and signed off in the run named in parentheses. The clone of release 4.0's
commit rebuilt releases 1.0 to 3.0 bit for bit as well and signed all seven off with the grown
testbench, every own check passing and every bad case failing, and release 4.0 passed the release
bars there (run release_4_0). Release 4.0's first sign-off (run banked_c) missed only the power goal
of its first budget, which left out the banks' leakage; the corrected goal is stated as such.
`runs/signoff.csv` holds the figures of run mends for releases 2.1 and 3.0, those of run
mends_spares for release 4.0 (`caph_fxs_metal1`, `caph_fxs_fast`, `caph_fxs_banked`) and those of
the run in parentheses for releases 1.0 to 2.0 (`caph_fxs`, `caph_fxs_eco1`, `caph_fxs_power1`,
`caph_fxs_compact`). The specification
sections of releases 3.0 and 4.0 were reviewed by a reviewer who had no part in them before any
placement (design review rows 50 to 66 and 67 to 79).

| Release | What changed | Commit | Sign-off run |
|---|---|---|---|
| [1.0](doc/releases/release_1_0.rst) | The block as specified, register revision 1 | a6210df | release_1_0 (signoff_reset) |
| [1.1](doc/releases/release_1_1.rst) | Register revision 2 (IRQ_STATUS), an ECO on release 1.0's routed database | 968edb1 | release_1_1 (eco1) |
| [1.2](doc/releases/release_1_2.rst) | Standard-cell power recovery on release 1.1's routed database | 6025f68 | release_1_2 (power1) |
| [2.0](doc/releases/release_2_0.rst) | Revision 2 laid out anew on a compact outline with spare cells | 1a4932a | release_2_0 (compact_c) |
| [2.1](doc/releases/release_2_1.rst) | Register revision 3 made through release 2.0's spare cells in its metal layers, with revision 3's corrections | 6649d5a, corrections 742077b | release_mends (mends, release_2_1, metal1) |
| [3.0](doc/releases/release_3_0.rst) | The 1.2 GHz speed grade of revision 3, laid out anew on its own outline, again with the corrections | f8a8536, corrections 742077b | release_mends (mends, release_3_0, fast_b) |
| [4.0](doc/releases/release_4_0.rst) | Revision 3 with eighteen 64-word register files in gated banks, laid out anew on its own outline, with the corrections through its spare cells | ae92f87, corrections 742077b, spares d99b5ae | release_mends (mends_spares, release_4_0, banked_c) |

## Open points

- [Release 1.0](doc/releases/release_1_0.rst#open-points) and every later release
  - `signoff/pending` keeps macro-power (the macros' power counted twice) and flush-mutant (bit 27 of FLUSHES survives every bench run, in each of run release_4_0's seven sign-offs and in runs mends and mends_spares too), neither a failing check.
  - SRAM timing and power rest on typical-only models, and the macro cells in the GDS are empty.
  - The hclk test mux's tester rules are given but not simulated.
- Releases 1.0 to 2.0 keep three defects that revision 3's sources correct, since their layouts
  stand as released: a search window with two frame-start groups gives a first row and a group
  that are the OR of both offsets, in 400G mode an offset wrong by one to three blocks (after a
  slip of the stream or after alignment on a frame-start block passing as data) is held until a
  reset, and a SNAPSHOT write can end with OKAY at the fourth hclk edge after core_rst_n or
  phy_rst_n falls, after the reset has cleared its copies.
- [Release 1.1](doc/releases/release_1_1.rst#open-points)
  - The ECO copies whole cones (about 1,800 cells, run eco1).
- [Release 1.2](doc/releases/release_1_2.rst#open-points)
  - The testbench samples ahb_irq two hclk edges after the ALARM read and sees IRQ_STATUS bits only across runs.
  - Its sign-off hold (0.6 ps over the margin, run power1) differs from its stage's, and that and its skew rise were not analysed.
  - The power stage repeats blocks of the ECO stage, left as they are.
- [Release 2.0](doc/releases/release_2_0.rst#open-points)
  - It starts at 57.4% against 48%, and the regions west of the compactor strip end at 65% to 68% (runs compact_b and compact_c).
  - Its drop of 2.52% (run compact_c) assumes the bumps centred on each instance's core.
  - Its plan was reviewed after its first trial layout.
  - It keeps 3,569 hold delay cells and unspent setup slack (run compact_c).
- [Release 2.1](doc/releases/release_2_1.rst#open-points)
  - The specification's Revision 3 section was reviewed after three trial routes.
  - A write that swaps one fail cause for another can pass one row as data, seen by the bench only in part.
  - Revision 3's five new tests share runs with release 1.1's tests, and the SNAPSHOT and offset tests run without traffic or without pad groups where noted.
  - The mask list would not see a moved macro.
  - The lower power comes from the bench's activity, not from the change.
- [Release 3.0](doc/releases/release_3_0.rst#open-points)
  - Its own release run had a fixed testbench without the exact-latency and stall tests; release 4.0's release run signed it off again with them.
  - The power budget scales all of core_clk's dynamic power, and the drop estimate errs high by about 31% (run fast_floorplan), each checked on one layout only.
  - The Gray pointers' bound ignores the launching skew, as in every release, with no skew report of their bits.
  - The worst core_clk path carries two delay cells of the hold repair from cli_ready, now analysed as more than hold needs, and the scan-enable check holds phy_clk's loads to core_clk's window.
  - Under its release bars two OCC mutants survived the design's own testbench, which now catches both.
- Run release_mends gave the lock check as not applicable in its clone, and ran no release bars (`signoff run --release`) on the corrected releases.
- [Release 4.0](doc/releases/release_4_0.rst#open-points)
  - The corrected final netlist is proved equal to the corrected synthesis by the sign-off alone; the project's own equivalence run compares only the placed netlist, before the corrections.
  - The power goal was corrected after the first sign-off for the banks' leakage.
  - The bank bit drives its mux selects through twelve repair inverters (run banked_c), and the congestion map does not outline the banks.
  - The stall test cannot show from the ports which pipeline stage each stall reached.

## Building and signing off

You need the installed tools that `tools/README.rst` lists, and the sign-off command `signoff`,
which judges the design. The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off's lock, design, bench, coverage and mutant checks of releases 1.0, 1.1, 2.1,
3.0 and 4.0 (releases 1.2 and 2.0 have release 1.1's RTL and testbench), two side by side, revision
3's synthesis and its equivalence with its RTL, the floorplan check's bad cases, and then the flows of
releases 1.0, 2.0, 3.0 and 4.0 side by side, each through placement with its floorplan and scan
check, the placed netlist's equivalence with its RTL and the sign-off's early checks on the placed
design. On a clean checkout of commit bc2681c, with an empty HOME and an empty build folder,
`.ci/run` passed in 15 minutes 8 seconds at the default 8 threads a flow, with nothing else running
(run mends_spares).

`make signoff` runs outside CI. It rebuilds the seven releases to GDS and runs `signoff` on each
routed design in func, shift and capture at SS, TT and FF, with every project check on each layout.
From a fresh clone of commit 5ac3720 with an empty build folder, `make -j2 signoff THREADS=8` took
161 minutes 0 seconds for the seven releases (run release_mends).

    make final           # release 1.0's final design in build/pnr
    make eco1-final      # release 1.1's in build/eco1/pnr, from release 1.0's
    make power1-final    # release 1.2's in build/power1/pnr, from release 1.1's
    make compact-final   # release 2.0's in build/compact/pnr, from its own synthesis
    make metal1-final    # release 2.1's in build/metal1/pnr, from release 2.0's
    make fast-final      # release 3.0's in build/fast/pnr, from its own synthesis at 833 ps
    make banked-final    # release 4.0's in build/banked/pnr, from its own synthesis before the
                         # corrections, which its spare cells then take

`signoff run signoff/caph_fxs.toml`, `caph_fxs_eco1.toml`, `caph_fxs_power1.toml`,
`caph_fxs_compact.toml`, `caph_fxs_metal1.toml`, `caph_fxs_fast.toml` and `caph_fxs_banked.toml` judge one release each. The release documents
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
| `make check-clocks`, `check-slvt`, `occ-sim`, `scan-sim`, `xcheck`, `check-scan-enable`, `check-unit-power` | The project's own checks, each with a `-bad` target that must fail (`check-clocks-bad-macro` makes one bank clock pin late) |
| `make picture` | Writes the small placement, routing and overview pictures of release 1.0 |
| `make views` | Every hand-off view of the seven releases, in `views/` beside each final design (GDS, abstract LEF, Liberty models of each mode at SS and FF, netlist, DEF, SPEF, each mode's resolved constraints, scan chain table and DEF) |
| `make views-check`, `views-check-bad`, `views-check-bad-period` | Reads every view back in the open tools, compares the models' port arcs with the routed block and holds each hand-off constraint's clock periods to the release's. The bad cases rename the abstract's macro and read release 3.0's constraints against 1,000 ps, and must fail |
| `make signoff` | Rebuilds the seven releases to GDS and the views, and runs the seven sign-offs and the project's own checks on the seven layouts, with the unit's own power of release 4.0. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

Make `build/` a link to a folder with room (for example under `/var/cache`) before the first run.
Stages rerun when the content of their inputs changes.

Release 4.0's new layout with the corrections (run mends), which its final layout no longer
needs, took a power recovery stage, `flow/power_recovery.tcl`, which stays in the tree outside the
build and CI, and three settings that its settings file no longer holds: `plan(place_sizing) 0`
for the placement, and `plan(clock_pin_upsize_slew) 86` and `plan(clock_late_limit) 318` for the
clock-pin stage, which release 3.0 still runs with its own slew setting and no late limit. They
run at commit 8b2c04c with `make banked-final`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, power plan and derived sizes.
- `doc/interface.rst`: ports, registers and behaviour at the ports, enough to verify from.
- `doc/design_review.rst`: the review table of the plan.
- `doc/integration.rst`: what the chip integration must provide and receives.
- `doc/releases/`: one document per release (change, pictures, sign-off, figures, targets, open points).
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and which one runs each step.
