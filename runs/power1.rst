power1: power recovery on release 1.1
=====================================

Release 1.2 recovers standard-cell power on release 1.1's routed database, at release 1.1's
function, timing margins and outline. Releases 1.0 and 1.1 stay as they are. The stage
(``flow/power1.tcl``) starts from release 1.1's final database, which make rebuilds, and release
1.0's finish stage writes release 1.2's final views into ``build/power1/pnr``. The figures below come
from release 1.1's sign-off in run release_1_1 (``build/signoff/eco1`` of that build), from
release 1.2's sign-off in run power1 (``build/signoff/power1``, at commit c6a82ac, whose build
inputs commit 6025f68 keeps), and from ``make power1-report``, which reads the power tables of the
two (``scripts/power_report.py``). The stage's development ran in scratch builds, whose figures
are named as such.

Diagnosis
---------

Release 1.1 draws 97.69 mW at TT on the workload (``test=workload``): 50.18 mW in the macros' own
models, 23.70 mW that the limits add for the macros, and 23.81 mW in the standard cells. The
sign-off's figures split it into clock 5.78, sequential 12.84, combinational 5.19 and macro
73.88 mW. The power table of the same run, by the project's kinds of cell:

======================  ======  ========  =========  =======  ========
Release 1.1, mW         Cells   Internal  Switching  Leakage  Total
======================  ======  ========  =========  =======  ========
Clock buffers           470     1.804     2.230      0.0116   4.047
Clock gates             363     0.491     1.050      0.0113   1.553
Registers               10,784  10.995    1.837      0.0044   12.836
Hold buffers            4,462   0.874     0.249      0.0005   1.124
Repair buffers          4,018   0.143     1.060      0.0159   1.219
Port buffers            107     0.007     0.007      0.0000   0.014
ECO logic               1,793   0.000     0.001      0.0003   0.002
Logic, drive above x1   6,450   0.329     0.436      0.0050   0.770
Logic, drive 1          20,300  0.896     1.340      0.0046   2.241
Standard cells          48,747  15.539    8.212      0.0537   23.805
Macros (own models)     11      48.544    0.221      1.4179   50.183
======================  ======  ========  =========  =======  ========

By threshold class the standard cells draw 17.25 mW in 44,982 RVT cells, 0.14 mW in 870 LVT cells
and 6.42 mW in 2,895 SLVT cells, of which 5.60 mW is the clock network's 833 SLVT buffers and
gates. Leakage is 0.05 mW of the standard cells' 23.8 mW at TT, so a higher threshold pays here
only through the lower internal energy and pin capacitance of the slower cell, not through leakage
(at SS leakage is several times higher).

Where the power goes, and what can take it back:

* Registers, 12.84 mW (54%). 10,540 of the 10,784 registers are SDFHx1, the smallest scan flop of
  the kit, and most of their power is the internal energy of the clock pin, which the Liberty
  tables give as flat over the clock slew (0.50 fJ from 5 to 80 ps at TT). 5,842 registers behind
  the 363 clock gates draw 6.50 mW and 4,942 registers clocked every cycle draw 6.33 mW. Only fewer
  clocked registers can reduce this: more clock gating in the RTL (for example the pipeline data
  registers of the compactor and the row buffer, which load on every cycle of the workload), or
  fewer registers. A post-route stage can recover nothing here.
* Clock network, 5.60 mW. Its switching power (3.28 mW) is the wire and pin capacitance of the
  trees, which only another tree or fewer sinks would reduce. Its internal power (2.30 mW) is in SLVT
  cells, and an SLVT buffer spends about a fifth more internal energy than its LVT or RVT twin
  (BUFx6f 0.62 against 0.52 fJ at TT). Resizing the leaf buffers and the clock gates in place pays;
  the trunks and H-trees carry most of the insertion delay (312.8 ps against the 350 ps limit) and
  stay.
* Hold buffers, 1.12 mW in 4,462 BUFx2 and BUFx4. Of the loads at the end of their chains, 433 are
  scan inputs, 662 register data inputs, 140 macro inputs and 631 other cells (the inverters
  behind the scan flops' QN among them). A buffer is a poor delay: BUFx4 spends 0.35 fJ a transition
  for about 24 ps at TT, the delay cell HB4xp67 of the same footprint 0.06 fJ for about 46 ps. Most
  of this is recoverable after routing.
* Repair buffers, 1.22 mW, and port buffers, 0.01 mW. Almost all of it is the switching of the nets
  that they drive, which stays wherever the buffer goes; only their own internal power (0.14 mW) and
  input capacitance can be recovered.
* Logic, 3.01 mW, of which 0.77 mW in 6,450 cells of a drive above 1. Smaller drives and higher
  thresholds off the critical paths recover part of their internal power and input capacitance.
* SLVT and LVT cells off the clock network: 1,108 SLVT and 729 LVT logic cells and 953 repair
  buffers, 0.82 mW together.

The recoverable part after routing is thus about 2 to 2.5 mW of the 23.8 mW (hold buffers,
clock-cell internal power, logic sizes and thresholds); the registers' 12.8 mW and the clock wiring's
3.3 mW need an RTL or tree change.

The stage
---------

The stage runs on release 1.1's final database with its extraction, every mode timed at SS
(setup) and FF (hold). It keeps setup at 45 ps, since it reads setup 16.7 ps below the sign-off
at the start (57.0 against 73.7 ps), and aims hold at 13 ps, 3 ps over the margin, since it reads
hold 0.5 ps above the sign-off (12.2 against 11.7 ps). Slews are held 5% under the 250 ps limit.
In order:

1. Delay cells. Each of the 4,462 hold buffers takes the longest delay cell of its footprint or a
   narrower one (HB4xp67 in a BUFx4's place, HB2xp67 in a BUFx2's), and steps to the next shorter
   one where its output misses the setup target or a limit. Four stepped once.
2. Clock cells in LVT. The clock gates and leaf buffers of every tree move to LVT together, except
   36 whose clock pins would exceed 82 ps of slew at SS (the sign-off's limit is 60 ps at TT, and
   the stage reads the slew at SS 1.43 to 1.48 times that at TT); then the 36 other SLVT buffers of
   the phy_clk and hclk trees do. The port budgets follow the trees' mean arrival, so the
   constraints are read again. core_clk's trunk, H-tree and balance buffers stay SLVT.
3. Hold buffer removal. A hold buffer goes when the hold slack behind it, less the arrival that
   its loads would lose (from its driver's output to the latest load, as if the new wire had no
   delay), still meets 13 ps. Each round takes one buffer a chain, a chain being followed through
   inverters and buffers to the first cell with two inputs, and is taken back if a path falls
   below 13 ps; the picks on that path wait for the next round.
4. Sizes and thresholds. Each logic cell outside the clock network, the scan enable's and
   test_mode's trees and the registers tries a smaller drive of its function in RVT (inverters of
   drive 1 the fractional drives of their footprint), then its own size in RVT, then LVT, and steps
   back where its output misses the setup target, a pin breaks a limit or a path falls below the
   hold target.
5. Routing. The fill goes back, and every net of a cell that took another size or a delay cell, or
   that went, is routed again; a swap of threshold keeps its routes.
6. Limits on the routed wires. A changed driver of a net over a slew or load limit gets its start
   cell back in its own place, and its nets are routed again.
7. Hold on the routed wires. Each endpoint under 11 ps would get a delay cell of its own.
8. Repair with new cells only, every start cell locked and untouchable, for what remains.

The stage's summary (``build/power1/pnr/reports/power1_summary.rpt``)::

   start                   setup 57.0 ps, hold 12.2 ps, 36 slew and load
   hold buffer chain ends  433 scan inputs, 662 register data inputs, 140 macro inputs, 631 other
   delay cells             4462 of 4462 hold buffers, setup 57.0 ps, hold 12.2 ps
   clock cells in LVT      696 of 732 clock gates and leaf buffers, 36 of 36 phy_clk and hclk tree buffers, 0 delay cells added, setup 53.0 ps, hold 12.0 ps
   hold buffers removed    2316, setup 53.0 ps, hold 12.0 ps
   sizes and thresholds    12163 of 13481 cells, setup 46.3 ps, hold 12.0 ps
   routed, before repair   setup 48.0 ps, hold 12.1 ps, 174 slew, 0 load
   start cells restored    19, setup 48.0 ps, hold 12.1 ps, 22 slew, 0 load
   routed delay cells      0, setup 48.0 ps, hold 12.1 ps, 22 slew, 0 load
   delay cells             2146
   threshold swaps         1395
   smaller sizes           11481
   cells removed           2316
   cells added             20
   cells moved             0
   nets rerouted           23507
   routing violations      0
   antenna violations      0
   final                   setup 48.0 ps, hold 12.1 ps, 0 slew, 0 load

Counted by kind against release 1.1: 2,146 hold buffers became delay cells (the other 2,316 were
removed), 1,395 cells changed only their threshold (696 clock gates and leaves and 36 tree buffers
among them), 11,481 took a smaller size, and the repair of the last 22 slews added 20 buffers.
No start cell moved. ``repair_timing -recover_power`` was not used, since it changed no cell.

Before and after
----------------

Release 1.1's column is its sign-off in run release_1_1 and its own checks there, release 1.2's
is run power1: ``signoff run signoff/caph_fxs_power1.toml --record`` (SIGNOFF PASS, 30 checks
passed; faults and record not applicable in that run, which wrote the record) and the own
checks on its final layout, every one passed with its bad case failing. Skew and insertion delay
come from ``make check-clocks`` on the extracted layout at SS; clock-pin slew and port skew from the
sign-off's clocks check. The port skew is the largest distance, over every clock, mode and corner,
between a port register's clock arrival and its domain's mean arrival; the check allows each clock
5% of its period (50 ps for core_clk, 64 ps for phy_clk, 200 ps for hclk, 500 ps for scan_clk).
Release 1.1's 20.2 ps is scan_clk's in shift at SS, against 500 ps, and release 1.2's 18.9 ps is
core_clk's in capture at SS, against 50 ps. The port item nearest its allowance is core_clk's in
capture at SS in both, 16.2 and 18.9 of 50 ps. These items were read in the clocks check's reports
of both releases in run release_4_0, which rebuilt them bit for bit. Power and drop rest on
typical-only macro models and are estimates.

================================================  =============  =============  ============
Figure                                            Release 1.1    Release 1.2    Limit, goal
================================================  =============  =============  ============
Power at TT on the workload                       97.69 mW       96.11 mW       96.5 mW
Standard-cell power (total less macro_power_mw)   23.81 mW       22.24 mW       (-5%: 22.62)
Clock network (project's groups)                  5.60 mW        5.22 mW
Registers                                         12.84 mW       12.74 mW
Combinational                                     5.37 mW        4.27 mW
Macros, own models                                50.18 mW       50.18 mW
Sign-off's clock / sequential / combinational     5.78 / 12.84   5.40 / 12.74
                                                  / 5.19 mW      / 4.10 mW
Worst setup, every mode and corner                +73.7 ps       +53.4 ps       45 ps
Worst hold, every mode and corner                 +11.7 ps       +10.6 ps       10 ps
Skew core_clk / phy_clk / hclk (SS)               39.4 / 34.8    48.9 / 30.9    80 ps
                                                  / 6.5 ps       / 7.9 ps
Worst insertion delay (capture, core_clk, SS)     312.8 ps       329.9 ps       350 ps
Clock-pin slew at TT                              56.6 ps        56.5 ps        60 ps
Port skew from the mean arrival                   20.2 ps        18.9 ps        5% of period
Port item nearest its allowance                   16.2 of 50 ps  18.9 of 50 ps
Static IR drop                                    2.09%          2.09%          3%
SLVT share (make check-slvt)                      6.0%           0.8%           32%
Cell area                                         7,703.1 um2    7,473.1 um2
Placed cells                                      48,747         46,451
Wire length                                       382,174 um     381,013 um
================================================  =============  =============  ============

Where the 1.57 mW came from (``make power1-report``): hold buffers -0.84 mW (4,462 buffers, 1.12
mW, became 2,146 delay cells, 0.29 mW), clock buffers -0.29 mW and clock gates -0.09 mW (LVT),
smaller logic of drive above 1 -0.13 mW, repair buffers -0.10 mW, registers -0.09 mW (lower
capacitance on their outputs), other logic -0.03 mW. By class, SLVT fell from 6.42 to 1.25 mW and
LVT rose from 0.14 to 4.37 mW, as the clock cells moved. The sign-off's own counts: cells_added 20,
cells_removed 2,316, cells_resized 15,022, cells_moved 0, nets_rerouted 19,136. The sign-off counts fewer rerouted
nets than the 23,507 whose wires the stage destroyed; why was not analysed.

The setup margin falls by 20 ps, as the stage spends slack down to its 45 ps target in its own
timing, which reads 16.7 ps below the sign-off. Hold falls by 1.1 ps, to 0.6 ps over the margin:
the sign-off reads it 1.5 ps below the stage at the end (12.1 ps), against 0.5 ps at the start.
core_clk's skew rises by 9.5 ps. Its gated branches took LVT clock gates while the 36 gates and
leaves that kept SLVT for slew stayed faster, which is the likely cause; it was not analysed
further.

What failed on the way
----------------------

* The layout tool's own power recovery, ``repair_timing -recover_power`` at 50 and 100%, with and
  without a setup margin of 45 ps, with pin swaps, cloning, rebuilding, buffering and buffer removal
  barred or allowed, and after ``set_opt_config -spend_slack 1``, changed no cell of release 1.1
  (``tools/logs/power1_recover.txt``). The stage therefore sizes cells by its own rounds on the same
  timer.
* The first removal rounds took the hold slack behind a buffer less the buffer's own pin-to-pin
  delay. That left the wire on both sides out, and the first round fell to -3.9 ps hold at a
  row-buffer macro input, where a flop's QN reached the macro through a hold buffer, an inverter and
  a second hold buffer, and both buffers went in the same round. The stage now counts the arrival
  from the driver's output to the latest load, walks each chain through inverters and buffers, and
  takes a round back (``open_trial``, ``close_trial``) when a path falls below the hold target, so
  that the picks on it wait for the next round.
* The first threshold swaps took the OCC muxes, which lie on the clock paths, for logic. Core-clock
  hold fell to -0.5 ps and the routed repair added 641 cells. The stage now traces the clock network
  from the clock ports and leaves every cell on it to the clock step.
* The sizing round compared hold with the state after its own first choices, so it saw no new
  failure, and hold fell to 10.1 ps; the routed repair then added 686 hold buffers, and its
  legalization moved 49 start cells. The stage now takes the failing endpoints before any change,
  and locks every start cell while a repair runs.
* The port budgets follow the trees' mean arrival, and the stage read them once at the start. After
  the leaf buffers slowed, a fresh session read 7.1 ps shift hold at scan_in[8], where the stage read
  11.7 ps. The clock step now reads the constraints again.
* 53 slews over the limit on the routed wires (the worst 0.03 ps over), on drivers that the stage
  had made smaller. A repair with new cells could not mend two of them, since the start cells were
  untouchable. The stage now gives each such driver its start cell back in its own place and
  routes its nets again (23 cells), and no repair cell is needed.
* Leaf buffers and clock gates in RVT took four scan paths between neighbouring leaves to 7.8 ps
  hold, which five delay cells mended. That build gave 96.02 mW in the sign-off, but core_clk's
  insertion delay rose to 366.4 ps in capture at SS (limit 350 ps, own check-clocks) and the
  clock-pin slew at TT to 72.7 ps (limit 60 ps), and the sign-off's clocks check failed. LVT gates
  alone still took the slew to 64 ps at 170 pins in the stage's timing at TT, so the stage now
  keeps SLVT on each gate or leaf whose clock pins would pass 82 ps at SS.
* That build also sized down cells of the scan enable's tree, whose nets the timer leaves without
  slew under case analysis: 6,265 scan enable pins were over the slew limit at the sign-off. The
  stage now leaves the 706 cells of the scan enable's and test_mode's trees as they are.
* Six pins read up to 0.256 ns of slew at the sign-off's SS extraction where the stage read them
  under 0.25 ns, so the stage now holds slews 5% under the limit, as the route stage does.

Not checked
-----------

* The stage's power figures are the sign-off's; the stage itself times but does not compute power.
* The testbench is locked for this release: it still samples ahb_irq two edges after the ALARM read
  and sees the IRQ_STATUS bits only across runs (listed in the open points of the Release 1.2 guide).
