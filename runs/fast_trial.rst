fast_trial, fast_trial_copies: the 1.2 GHz grade's trial and its RTL change
===========================================================================

Release 3.0 is revision 3 with core_clk at 833 ps. Before the outline was fixed, its first
synthesis was placed on release 1.0's outline and settings (``make fast-trial``, settings file
``flow/plans/fast_trial.tcl``, which changes nothing) to find which core_clk paths the faster clock
breaks and why. The worst paths of each placement were sorted by cause with
``scripts/path_report.tcl`` (300 worst endpoints of core_clk and of the bounded crossings, timed
at SS behind an ideal tree from the placement) and ``scripts/path_classes.py``.

Synthesis at 833 ps
-------------------

Release 1.0's synthesis settings, with core_clk at 833 ps in the constraints, gave nearly the same
netlist as at 1,000 ps. The synthesis does not trade area for speed here, so the timing was left to
placement and repair::

   synthesis              cells    registers   area (um2)   SLVT    worst core_clk (synthesis estimate)
   release 1.0, 1,000 ps  37,756   10,784      8,591.7      2.9%    +52.6 ps, u_core_stat.snapshot[191]
   grade, 833 ps          37,845   10,784      8,605.8      2.9%    -149.5 ps, u_row_buffer.rd_gray[5]

Its worst paths all ran from the row-buffer read pointer, whose bit 2 drove twelve loads (the
macros' read address among them) through an INVx1 with a 711 ps slew. That is a drive class, which
the layout's repair fixes, and placement did.

Trial placement (fast_trial)
----------------------------

On release 1.0's outline the first synthesis started at 48.1% and placed with every core_clk path
met behind an ideal tree, 77 ps less than release 1.0 at the same stage::

   clock        WNS (ps)  fast_trial   release 1.0 (1,000 ps)
   core_clk                 +49.3        +126.1
   phy_clk                 +156.9         +56.1
   hclk                    +759.4       +1101.6
   placed area (um2)        9,880          9,862
   SLVT share                3.5%           4.9%

The classes of the core_clk paths under 100 ps::

   class          paths  worst ps  endpoints by unit
   fan-out           36      49.3  u_compactor.u_acc 30, u_compactor 4, u_slot_masks 2
   logic depth        5      90.7  u_core_stat 5

The fan-out class is one structure. Each copy of the accumulator's append position (``base``, one
copy for every four of the 23 positions) steers 4 positions of 74 bits from every bit, and
placement repair built a chain of four buffers on those nets::

   u_compactor.u_acc.base[3][15]/QN      fan-out 5    98.6 ps
   _48354_ (INVx1)                        fan-out 10   66.4 ps
   _48355_ (INVx2)                        fan-out 11   83.3 ps
   rebuffer1047 (BUFx3)                   fan-out 15   88.5 ps
   rebuffer1050 (BUFx3)                   fan-out 15   84.8 ps
   rebuffer1051 (BUFx3)                   fan-out 15   83.6 ps
   rebuffer5294 (BUFx5)                   fan-out 23   86.3 ps
   _48459_ (OA211x2), _48460_ (OAI21x1)   to u_compactor.u_acc.acc_entry[15][24]/D, +49.3 ps

The logic-depth class is the core statistics' 32-bit counters (18 stages, +90.7 ps). The
candidates that release 2.1's paths named did not come near: the statistics' snapshot load
enable is a crossing with +199.3 ps against its 833 ps bound, and neither the registered stall
enable, the fill loop nor stage 3's keep-mask and EC substitution had a path under 100 ps. No wire,
drive or crossing-bound class had a path under 100 ps after placement.

The RTL change (fast_trial_copies)
----------------------------------

The fan-out class was fixed in the RTL, by ``eco/fast/acc_base_copies.patch``: one copy of the
append position and its full flag for every two positions. The copies stay equal at every edge
(the RTL's assertion holds them to the first), so the behaviour at the ports and every cycle count
stay as they are, and revision 3's testbench passed every run at 0.833 ns on the patched copy
(``make fast-bench``). The same trial placement gained 21 ps::

   run                  cells    registers  synth area  placed area  core_clk  paths < 100 ps  SLVT
   fast_trial           37,845   10,784     8,605.8     9,880        +49.3     41              3.5%
   fast_trial_copies    38,679   10,884     8,724.9     10,030       +70.5     16              7.6%

The 16 paths left are 15 of the fill update (``s4_count`` to ``base``, 14 stages, +70.5 ps) and one
client output (+93.5 ps), both left to the layout. The 100 added flops kept every chain within 396
flops (28 chains, 17 of them on core_clk). The counters' logic depth was left as it is.

ACC_DEPTH stayed 23, so the cell counts at a second depth were not needed. The RTL was frozen with
this change (commit c3b5488), and the outline was derived from its synthesis (run fast_floorplan).

Not checked here: the trial placements had no clock tree, no hold repair and no routing, and the
first trial's synthesis was overwritten by the patched one (its reports are the figures above).
