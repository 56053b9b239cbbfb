mends: revision 3's corrections in releases 2.1, 3.0 and 4.0
============================================================

Revision 3's sources take three corrections as patches after revision 3's own
(``eco/rev3/search_snapshot_rtl.patch`` and its tests in ``search_snapshot_tb.patch``): the lanes
take the earliest of two frame-start groups at a search hit, the loss of alignment in 400G mode
counts a group at j = 0 that is not whole, and a SNAPSHOT write takes a domain reset seen at its last
edge. Releases 2.1, 3.0 and 4.0 were built again from them in the working build, and each was signed
off with ``--record``. Releases 1.0 to 2.0 keep their sources and layouts.

Tests
-----

Three new tests run behind existing ones (oh_errors then search, calswitch then offset_recovery,
core_reset then snapshot_reset), since the sign-off allows twelve runs. Each fails on revision 3
without the corrections, on the scratch copy that the tests were written against::

   search           SCOREBOARD ERROR lane 1 row 81 position 1: got ...ff8f7cdef, expected ...a9057c5e1
   offset_recovery  STATUS at the bound reads 0000001e, expected 0000005f
   snapshot_reset   SNAPSHOT ended with OKAY at hclk edge 4 after the fall

Three faults in ``tests/faults/`` take one correction back each, and every sign-off below ran them
(``rev3_search_or_offsets``, ``rev3_loss_rule_any_start``, ``rev3_snapshot_response_late``). The
new loss rule made three existing phases go through SEARCH, where an instance misses three frame
starts in 400G mode; the model follows the rule, and out_of_service now keeps one instance unlocked
by a frame start every other frame. The first sign-off of release 2.1 failed its gate-level run from
all ones (PAD_GROUPS one over in calswitch): a pad group right after the deciding group of a loss is
counted, as section Alignment states, and the model had dropped it. The model now counts it, and
offset_recovery places such a pad group in both halves of the cycle. The same sign-off's mutation run
left one new survivor, instance 0's j = 0 copy of the C bit held at 1, since no frame carried copies
that disagree; calswitch now votes with every copy of every instance alone against the other two.

Release 2.1
-----------

The change list takes nine more spares in clusters 38, 46, 52, 53 and 55 and moves four input pins
of existing gates onto nets that already carry first_select, as the specification's section
Corrections gives. ``make metal1-final`` on release 2.0's final database::

   spare cells taken      32
   nets new, rerouted     32, 48
   old nets removed       13
   routing violations     0
   worst setup, SS        58.1 ps
   worst hold, FF         14.6 ps

The first sign-off with the corrections failed only its gate-level run from all ones, on the model's
pad count above, and its mutation run kept the C-bit survivor. With the grown testbench
``signoff run signoff/caph_fxs_metal1.toml --record`` passed::

   PASS  frozen       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       6 of 6 items passed
   SIGNOFF PASS caph_fxs_metal1: 30 passed; not applicable: antenna, rebuilt, levels, record
   figures: nets_rerouted=93 power_mw=95.863 setup_slack_ns=0.074699 hold_slack_ns=0.014137

The worst setup path is revision 3's own, u_ovh.crc[2][9] to sts_failed[2] through cluster 53 at
+74.7 ps. The mutation run caught 29 of 30 (96.7%), all but the flush counter's bit 27.
Release 2.0 rebuilt beneath it with its final DEF, netlist and SPEF unchanged, and every own check
passed on the final layout with its bad case failing, the mask list included (V1, M2, V2, M3, V3
and M4 changed, as before).

Release 3.0
-----------

The first layout (flow +43.7 ps of setup, +14.8 ps of hold) failed the sign-off's crossing check::

   fail reset/core_rst_n: core_rst_n reaches u_slot_masks.g_cal[0].u_ram.u_macro.ce_in, which is no
        flip-flop, ... and 443 more

Synthesis had built the bypass of rst_core_n as (NOT core_rst_n AND (test_mode OR NOT core_pipe[1]))
OR (NOT test_mode AND NOT core_pipe[1]). The first term is redundant, but with test_mode low it
still connects the port to the core logic. Release 3.0's own netlist had kept test_mode in the
port's term (an AO21 whose other input is the buffered test_mode). ``eco/fast/reset_bypass_cells.patch``
builds each domain's bypass from one AO22 cell, and the second layout passed the crossing check
(26 of 26) but failed the clock-pin slew at TT::

   fail slew/func/TT: 61.184 ps (at most 60), u_slot_masks.sw_done$_SDFF_PP0_/CLK; 5 of 10884 pins over

The five pins hang on one SLVT BUFx4 leaf, which the ECO stage's swap to SLVT cannot help. The flow
read 88.9 ps at SS there, against at most 82 ps at the other leaves. A stage after the ECO,
``flow/clock_pins.tcl``, gives an SLVT clock cell that drives a pin over the plan's 86 ps the next
size (here BUFx6f) and routes its nets again::

   clkbuf_leaf_0_core_clk_h12_net               BUFx4_ASAP7_75t_SL     BUFx6f_ASAP7_75t_SL          88.9
   clock_pins: 2 nets routed again, 0 routing violations
   clock_pins: worst setup 34.7 ps, worst hold 15.3 ps, 0 slew and 0 load violations

``signoff run signoff/caph_fxs_fast.toml --record`` then passed::

   PASS  crossings    26 of 26 items passed
   PASS  clocks       24 of 24 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS caph_fxs_fast: 30 passed; not applicable: frozen, antenna, levels, record
   figures: power_mw=104.61 setup_slack_ns=0.029481 hold_slack_ns=0.014882 synth_cells=38259

Every own check passed with its bad case failing: skew 48.5 / 26.6 / 4.4 ps and insertion
330.5 ps (capture, SS), SLVT 3.6%, scan-enable arrival 1,149.5 ps. Setup is 28 ps lower than in the
grade's first layout (+29.5 against +57.4 ps, core_clk in capture), since the new synthesis placed
otherwise.

Release 4.0
-----------

The first layout drew 106.19 mW against the goal of 105.6 mW (release 4.0's own layout: 105.54 mW)
and left 8 clock pins at 60.4 ps at TT. The power tables of the two layouts, side by side, put the
0.65 mW in the cells of core_clk (+0.51 mW) and of no domain (+0.27 mW): core_clk's tree took 306
buffers against 263 (+0.44 mW), hold repair 4,532 delay cells against 4,298 (+0.14 mW), and logic
cells 0.38 mW more. The placement's setup repair had sized 5,324 cells together (3,357 up) for a
near miss on the PHY side, where release 4.0's own layout had taken that step back and sized 171.

Three layouts followed, each signed off for power alone (``--only power``, figures from the whole
run's power check):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Layout
     - Power (mW)
     - Flow setup (ps)
     - Cells changed by recovery
   * - First layout
     - 106.19
     - +148.7
     - -
   * - Power recovery on the routed design, all slack given
     - 106.04
     - +7.2
     - 4,067
   * - Placement repair without sizing, recovery, repair to the ECO margins
     - 105.67
     - +30.7
     - 4,354
   * - The same with the recovery's repair to 15 ps
     - 105.67
     - +16.0
     - 4,355
   * - Placement repair with sizing, recovery, repair to 15 ps
     - 106.14
     - +15.4
     - 5,071

The power recovery (``flow/power_recovery.tcl``) takes smaller drives and higher thresholds in
place on the routed design and then repairs setup back to the ECO stage's margins. It saves about
0.15 mW, because the larger drives cost little: most of the excess sits in the clock tree and in the
delay cells. Keeping the placement's repair to buffering and logic rebuilds (``plan(place_repair_options)``)
saved 0.47 mW, and giving the recovery more slack saved nothing. The committed layout takes the third
row's settings with the clock-pin stage, which resizes the gate copy that left 20 pins at 60.8 ps at
TT in that layout.

The first sign-off of that layout failed the slew of 26 pins at SS (454 ps against 250 ps at
rebuffer123/A): the recovery had given the scan-enable tree's INVx1 rebuffer1 a smaller drive,
because the flow's timer sees no slew on nets that case analysis holds constant. The recovery now
keeps the 706 cells of the test controls' trees (test_mode and scan_en), as release 1.2's power stage
does. The own clock check then failed capture insertion at SS::

   check_clocks: FAIL capture ss core_clk insertion 356.4 ps over 350.0 ps

The latest sinks sit behind two ICGx2 gate copies of lane 0's read registers (their clock pins at
327.6 and 322.2 ps in capture) and three of the compactor's stage 2 and 3 registers, whose gates
add 28 to 49 ps. Release 4.0's first layout reached 348.3 ps. Two attempts in the clock-pin stage:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Clock-pin stage
     - Capture insertion at SS
     - core_clk skew
   * - Slew repair alone
     - 356.4 ps
     - 68.3 ps
   * - Gates in front of sinks later than 318 ps in func, two sizes up
     - 352.6 ps
     - 64.4 ps
   * - The same, and the leaves in front of those gates one size up
     - 360.6 ps
     - 72.4 ps
   * - The same, and the buffers two levels above the gates one size up instead
     - 356.5 ps
     - 68.3 ps

The five gates hang below one tap of the H-tree (core_clk_h23, a BUFx16f that drives five leaves),
partly behind balancing copies. Larger leaves or copies load the buffer above them and delay the
whole branch, so the committed stage resizes the gates alone. ``signoff run signoff/caph_fxs_banked.toml --record`` on the committed layout::

   PASS  electrical   19 of 19 items passed
   PASS  clocks       24 of 24 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF OPEN caph_fxs_banked (not signed off): 29 passed; open: goals; not applicable: frozen,
   antenna, levels, record
         fail power_mw: 105.67 (at most 105.6) [open: ...]
   figures: power_mw=105.67 setup_slack_ns=0.041104 hold_slack_ns=0.011068 synth_cells=38778

Every own check passed with its bad case failing but the clock check, which stands open with
352.6 ps of capture insertion (skew 64.4 / 57.2 / 4.5 ps). The unit's own power is 59.47 mW.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 7773664, with an empty HOME and an empty build folder,
passed in 860 s with nothing else running. It now runs release 3.0's lock, design, bench, coverage and
mutant checks as well, and each of the five configurations gave its four checks.

Not run
-------

No release run from a fresh clone was made of the three releases with the corrections. A fresh
clone of commit fbade2a with an empty build folder rebuilt them with ``make -j2 metal1-final
fast-final banked-final`` in 482 s, and the final DEF, netlist and SPEF of releases 2.0, 2.1, 3.0
and 4.0 have the SHA-256 of the signed-off working build (b926f8b7..., 5dca2d96... and f211759c...
for the DEF of releases 2.1, 3.0 and 4.0).
``make metal1-views fast-views banked-views`` wrote their hand-off views, and the read-back that
``make views-check`` runs passed on each of the three (``scripts/check_views.py`` with each
release's arguments, release 3.0's with core_clk at 833 ps); ``make views-check`` itself, which
reads all seven releases, was not run, because releases 1.0 to 1.2 were not built in this working
build. Release 2.0 was built again after the placement stage took its hooks, with its
final DEF, netlist and SPEF unchanged, and release 3.0 likewise after each later change of the
clock-pin stage.
