fast_b: release 3.0, the 1.2 GHz grade signed off
=================================================

Run fast_a's layout with the denser spare grids (run fast_floorplan), built again from the
floorplan by ``make fast-final``. The same stages in another build folder gave the same final DEF
and netlist (SHA-256 64a141b0 and cf762846), so the flow repeats at its eight threads. The sign-off
``signoff run signoff/caph_fxs_fast.toml --record`` wrote the grade's rows into runs/signoff.csv::

   SIGNOFF PASS caph_fxs_fast: 30 passed; not applicable: frozen, antenna, levels, record
   figures: die_area_um2=21587 power_mw=104.63 period_ns=0.833 setup_slack_ns=0.057406
            hold_slack_ns=0.015217 synth_cells=38668 wire_length_um=3.8755e+05

The flow read +56.2 ps of setup and +15.7 ps of hold at the end, and the sign-off +57.4 ps and
+15.2 ps. Every own check passed on the final layout with its bad case failing: floorplan on the
placed design (43 items) and its spare and scan items on the final one, clocks in every mode and
corner, SLVT, the OCC at 0.833 ns, scan through every chain, resets, and the scan-enable arrival.
``make views-check`` read back the grade's views and found 833 ps in every create_clock of core_clk.

Worst setup path of each clock
------------------------------

From the sign-off's timing reports at SS (delays and slews in ns, loads in fF):

core_clk, capture, +57.4 ps (func: the same path at +60.9 ps)::

   Startpoint: cli_ready (input port clocked by core_clk)
   Endpoint: u_client_port.skid_count[0]$_DFF_P_
    Fanout   Cap    Slew    Delay    Time
                            0.4500   0.7589 ^ input external delay (from the mean arrival, 0.3089)
     1      0.78   0.0138   0.0018   0.7607 ^ cli_ready (in)
     3      2.62   0.0250   0.0335   0.7942 ^ port_buffer8745/Y (BUFx2_ASAP7_75t_R)
     4      2.42   0.0243   0.0164   0.8106 v _40147_/Y (INVx1_ASAP7_75t_SL)
     1      0.61   0.0165   0.0361   0.8466 v hold9592/Y (HB1xp67_ASAP7_75t_R)
     2      1.37   0.0118   0.0227   0.8693 v remap6397/Y (AND2x2_ASAP7_75t_SL)
     1      0.90   0.0163   0.0294   0.8987 v _42278_/Y (AO32x1_ASAP7_75t_SL)
     1      1.30   0.0163   0.0294   0.9281 ^ _42279_/Y (XNOR2x2_ASAP7_75t_SL)
     2      1.46   0.0136   0.0186   0.9467 ^ _42283_/Y (AND2x4_ASAP7_75t_SL)
     1      0.52   0.0180   0.0288   0.9755 ^ hold10836/Y (HB1xp67_ASAP7_75t_R)
                   0.0180   0.0000   0.9755 ^ u_client_port.skid_count[0]$_DFF_P_/D (SDFHx2)
   capture clock 1.0998 at the register (leaf clkbuf_leaf_24_core_clk_h13_net), uncertainty 0.0300,
   setup 0.0368: slack 0.0574

The budget of cli_ready counts from the mean arrival (0.309 ns in capture), and the capturing
register's clock arrives at 0.267 ns, 42 ps earlier, on a leaf far from the port, which takes 42 ps
off the path. Two delay cells of the hold repair (hold9592 and hold10836, 65 ps at SS) also lie on
it; why the repair put them on this path was not analysed. Next, the skid counter's register would
take a leaf near the mean arrival, the hold report would show which endpoint each delay cell
serves, and a cell that serves only this path would go.

phy_clk, func, +254.1 ps::

   Startpoint: u_ovh.mf_index[1][0]$_DFFE_PP_ (clock arrival 0.2072)
   Endpoint: u_ovh.map_ok[1]$_DFFE_PP_
    Fanout   Cap    Slew    Delay    Time
    10      7.67   0.1279   0.1405   0.3477 ^ u_ovh.mf_index[1][0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    10      6.32   0.0918   0.0825   0.4303 v _64155_/Y (INVx1_ASAP7_75t_R)
     5      2.94   0.0254   0.0630   0.4933 v _64156_/Y (AND2x2_ASAP7_75t_R)
    10     10.08   0.1562   0.0900   0.6067 ^ _64165_/Y (OR3x1_ASAP7_75t_R)
     8      5.84   0.1369   0.1197   0.7264 ^ rebuffer3221/Y (HB1xp67_ASAP7_75t_R)
     1      1.34   0.0330   0.0808   0.8072 ^ _64213_/Y (OA332x1_ASAP7_75t_R)
     ... eight more stages (OR5, AO32, XOR2, AND4, AO21, AO32)
                   0.0235   0.0000   1.1670 ^ u_ovh.map_ok[1]$_DFFE_PP_/D
   capture clock 1.4619, uncertainty 0.0250, setup 0.0326, pessimism 0.0170: slack 0.2541

The overhead unit's PHY map check, RVT throughout, with a delay cell that the repair took as a
buffer (rebuffer3221, HB1xp67, 120 ps at a slew of 137 ps). Next, that stage would be sized as a
buffer. The slack is large at the PHY clock, so nothing was done.

hclk, func, +732.2 ps::

   Startpoint: ahb_addr[15] (input port clocked by hclk)
   Endpoint: u_regs.rdata_q[10]$_DFF_P_
                            1.8000   1.9570 v input external delay (from the mean arrival, 0.1570)
     1      0.81   0.0154   0.0017   1.9588 v ahb_addr[15] (in)
     1      0.62   0.0108   0.0301   1.9889 v port_buffer8694/Y (BUFx2_ASAP7_75t_R)
    13      9.69   0.0783   0.0434   2.1444 ^ _41885_/Y (INVx2_ASAP7_75t_R)
    16     20.40   0.0881   0.0998   2.7040 ^ rebuffer3260/Y (BUFx4_ASAP7_75t_R)
     ... 21 stages of address decode and read multiplexing in all
                   0.0130   0.0000   3.2702 ^ u_regs.rdata_q[10]$_DFF_P_/D

The register block's read path from the AHB address, as in every release. Nothing needs doing.

The worst crossing is the core statistics' snapshot load (u_regs.core_snap to u_core_stat.snapshot,
+339 ps against its 833 ps bound), and the worst reset recovery path +656 ps.

Power by clock domain
---------------------

``scripts/power_domains.py`` on the sign-off's power table of run fast_b (core_clk at 0.833 ns,
row-buffer macros split 60.6% to core_clk by their clock pins), against the budget of the
specification's section Speed grade::

   domain     part    total mW   budget mW
   core_clk   cells     16.02     17.24 (with the repair's 1.0)
   core_clk   macros    36.63     36.57
   phy_clk    cells      8.21      7.88
   phy_clk    macros    19.47     19.52
   hclk       cells      0.38      0.40
   none       cells      0.21      0.21
   limits' macro figure 23.70     23.70
   total               104.63    105.52

The budget held to 0.9 mW. The macros drew what the budget scaled them to, and the core_clk cells
1.2 mW less than budgeted, because the data part of their power did not scale with the clock.

Before and after
----------------

Sign-off figures of release 1.2 (run power1) and release 2.1 (run metal1), both at 1.0 GHz, from
their sign-offs in this release's clean clone (run release_3_0), which equal their recorded runs,
and of release 3.0 at 1.2 GHz. Skew and insertion come from ``make check-clocks`` on the extracted
layouts at SS, the placed utilization from the floorplan check, the split by domain from
``scripts/power_domains.py`` on each sign-off's power table (core_clk's own rate, no scaling).
Power and drop rest on typical-only macro models and count the macros twice.

================================================  ===============  ===============  ===============
Figure                                            Release 1.2      Release 2.1      Release 3.0
================================================  ===============  ===============  ===============
core_clk period                                   1.000 ns         1.000 ns         0.833 ns
Setup at SS, func / capture / shift               +53.4 / +53.4    +74.8 / +74.8    +60.9 / +57.4
                                                  / +2,556 ps      / +2,985 ps      / +2,655 ps
Setup at TT, func / capture / shift               +216.1 / +213.5  +263.1 / +260.9  +142.1 / +139.1
                                                  / +3,037 ps      / +3,317 ps      / +3,113 ps
Setup at FF, func / capture / shift               +290.1 / +288.0  +319.0 / +317.3  +183.1 / +181.5
                                                  / +3,303 ps      / +3,497 ps      / +3,360 ps
Hold at FF, SS and TT, every mode                 +10.6, +29.0,    +14.1, +29.9,    +15.2, +31.6,
                                                  +18.9 ps         +20.9 ps         +21.7 ps
Skew core_clk / phy_clk / hclk (func, SS)         48.9 / 30.9      39.5 / 31.9      49.8 / 37.5
                                                  / 7.9 ps         / 5.2 ps         / 5.8 ps
Worst insertion delay (capture, core_clk, SS)     329.9 ps         314.9 ps         334.4 ps
Clock-pin slew at TT (sign-off)                   56.5 ps          58.4 ps          54.5 ps
Port skew from the mean arrival (sign-off)        18.9 ps          19.1 ps          29.9 ps
Port item nearest its allowance (sign-off)        18.9 of 50 ps    12.1 of 50 ps    14.8 of
                                                                                    41.65 ps
Power at TT on the workload                       96.11 mW         95.86 mW         104.63 mW
Clock / sequential / combinational / macros       5.40 / 12.74     5.14 / 12.69     6.23 / 13.46
                                                  / 4.10 / 73.88   / 4.19 / 73.84   / 5.14 / 79.80
Leakage                                           1.434 mW         1.451 mW         1.459 mW
core_clk / phy_clk / hclk / none (table only)     44.48 / 27.31    44.16 / 27.40    52.65 / 27.68
                                                  / 0.41 / 0.21    / 0.40 / 0.21    / 0.38 / 0.21
Static IR drop                                    2.09%            2.51%            1.85%
SLVT share (make check-slvt)                      0.8%             4.4%             4.5%
Cells: synthesized / placed                       37,970 / 46,451  37,335 / 47,939  38,668 / 48,836
Registers                                         10,784           10,784           10,884
Starting / placed / final utilization             48.0 / 49.6      57.4 / 59.2      48.0 / 49.7
                                                  / 51.7%          / 61.7%          / 52.0%
Die                                               21,147.6 um2     17,948.7 um2     21,587.3 um2
Wire length, vias                                 381,013 um,      337,028 um,      387,550 um,
                                                  515,087          493,355          507,646
================================================  ===============  ===============  ===============

The grade keeps release 2.1's function at 1.2 GHz for 9.2% more power, nearly all of it core_clk's
(+8.5 mW, of which the macros' read clocks +6.0 mW), on a die 20% larger than release 2.1's and 2%
larger than release 1.x's. Its drop is the lowest of the three, since its M7 straps run at half
pitch and its die is larger than release 2.1's. Setup at TT and FF has less slack because the
period is 167 ps shorter, while SS closes with more than release 1.2. Hold in shift at FF, where
the three trees share scan_clk, is +15.2 ps.

The port skew is the largest distance, over every clock, mode and corner, between a port register's
clock arrival and its domain's mean arrival, as the sign-off's clocks check reports it. The check
allows each clock 5% of its period: 41.65 ps for core_clk at 0.8333 ns (50 ps at 1.0 ns), 64 ps for
phy_clk, 200 ps for hclk and 500 ps for scan_clk. Release 3.0's 29.9 ps is scan_clk's in shift at FF
(u_resets.phy_stat_pipe[0]); release 2.1's 19.1 ps is also scan_clk's in shift at FF, and release
1.2's 18.9 ps is core_clk's in capture at SS. The port item that comes nearest its allowance is
core_clk's in capture at SS in all three: 14.8 of 41.65 ps in release 3.0, 26.8 ps inside it. These
items were read in the clocks check's reports of the three releases in run release_4_0, which
rebuilt them bit for bit. An earlier version of this record compared the 29.9 ps with 30 ps, as if
one allowance of 30 ps held for every clock, and listed it as an open point without margin; the
reports hold no such allowance.
