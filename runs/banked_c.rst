banked_c: release 4.0 signed off
================================

Run banked_b's layout with core_clk's H-tree over every sink (``plan(tree_trim) 0.0``), built from
the floorplan by ``make banked-final`` in 5 minutes. The flow read +138.7 ps of setup and +14.2 ps
of hold at the end. ``make banked-check-clocks`` passed in every mode and corner::

   func     ss  core_clk    6674   20    257.0    278.5    315.7    58.8 setup      140.9        0.0
   func     ss  phy_clk     3594   18    195.7    224.2    264.9    69.2 setup      196.7        0.0
   capture  ss  core_clk    6674   20    289.6    311.1    348.3    58.8 setup      137.8        0.0
   capture  ss  phy_clk     3594   18    227.0    255.5    296.2    69.2 setup      196.7        0.0

The sign-off ``signoff run signoff/caph_fxs_banked.toml --record`` passed every check but the power
goal of 103.3 mW, which its first budget had set without the 64-word macro's leakage::

   SIGNOFF FAIL caph_fxs_banked (not signed off): 29 passed; failed: goals; not applicable: frozen,
   antenna, levels, record
         fail power_mw: 105.54 (at most 103.3)
   figures: synth_cells=38634 die_area_um2=25233 power_mw=105.54 setup_slack_ns=0.14107
            hold_slack_ns=0.01372 wire_length_um=4.1713e+05

Each bank drew 1.629 mW, 1.499 mW of it at its clock pins and 0.129 mW of leakage, which the
Liberty gives and the budget had left out (18 x 0.129 = 2.32 mW). The specification's budget was
corrected to 103.57 mW and the goal to 105.6 mW. The sign-off of the same layout against the
corrected goal, with its record check against the rows that this run wrote, passed (run banked_d,
build folder of commit 60fa933)::

   SIGNOFF PASS caph_fxs_banked: 31 passed; not applicable: frozen, antenna, levels The unit's own power is 105.54 - 46.2 = 59.34 mW (``make
check-unit-power``), against the allowance of 72.2 mW. Every own check passed on the final layout
with its bad case failing: floorplan on the placed design (placed 49.6%, strip 40.8% against
release 1.0's 44.2% plus or minus 8%) and its spare and scan items on the final one, clocks with
the 36 macro clock pins and the late-macro case, SLVT, OCC, scan through every chain (after its own
bad case, run banked_c's first bad case had chain 7 at its true length), resets, and scan-enable
arrival (1,037.1 ps against 2.0 ns).

Bank clock gates and macro power
--------------------------------

The power table gives each bank 1.499 mW at its clock pins, against 4.795 mW at the clock pins of
each ungated 128-word macro of release 2.1, which toggled on every edge of both clocks. The lanes'
eighteen banks draw 26.98 mW at their clock pins and 29.32 mW with leakage, against release 2.1's
nine macros' 44.50 mW, so the gates save 15.2 mW. Split by clock domain with
``scripts/power_domains.py --row-macro fakeregfile_64x64``::

   domain     part    total mW   budget mW
   core_clk   cells     14.50     13.54 + bank logic
   phy_clk    cells      8.72      7.88
   hclk       cells      0.42      0.40
   none       cells      0.74      0.21
   macros               34.96     34.83 (banks 29.19 with leakage, mask macros 5.64)
   limits' macro figure 46.20     46.20
   total               105.54    103.57

The script splits the banks' clock-pin power by the ungated clocks' rates (56.1% to core_clk),
which gated banks do not follow, so only the macros' total is given. The cells drew 1.8 mW more
than the budget, part of it the SLVT clock leaves and the spare clusters' ties and fill in no domain.

Worst setup path of each clock
------------------------------

From the sign-off's timing reports at SS (func; delays in ns):

core_clk, +146.0 ps, cli_ready to the enable of a skid register's clock-gate copy::

   0.4500   0.7290 v input external delay
   0.0420   0.7762 v hold10240/Y (BUFx4_ASAP7_75t_R)
   0.0336   0.8098 v hold10241/Y (BUFx2_ASAP7_75t_R)
    ... five stages of the skid logic (NOR2, AO21, OAI21, AO21, NOR2, SLVT)
   0.0251   0.9332 ^ load_slew7561/Y (BUFx12f_ASAP7_75t_SL)
   0.0370   0.9702 ^ load_slew7562/Y (BUFx12f_ASAP7_75t_SL)
   0.0120   0.9822 ^ u_client_port.g_skid[1].u_gate_skid.u_icg_copy3/ENA (ICGx2_ASAP7_75t_SL)
   required 1.1282 (gate clock at 1.1975, uncertainty 0.030, setup 0.039)

Two buffers of the hold repair stand on it again, here as BUFx4 and BUFx2, since the release keeps
the delay cells out of the repairs. With 146 ps to spare nothing was done; a later layout could take
them off if hold allows.

phy_clk, +208.6 ps, u_ovh.crc[3][4] to u_ovh.cal_active, the overhead unit's CRC check into the
calendar switch. hclk, +735.8 ps, ahb_addr[15] to u_regs.rdata_q[11], the register read
multiplexing, as in every release. Neither needs work at this slack.

Worst path through a bank mux
-----------------------------

The sign-off's reports list no path to a capture register, so the path was taken in the layout tool
from the final database with the sign-off's SS parasitics and the func constraints::

   Startpoint: u_row_buffer.g_macro[0].u_ram.rd_bank$_DFFE_PP_ (clock 0.2973)
   Endpoint: u_row_buffer.g_macro[0].rd_word[8]$_DFF_P_
     2  0.1217  0.4190 v rd_bank$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    20  0.0617  0.4807 ^ _53243_/Y (INVx3_ASAP7_75t_R)
    14  0.0442  0.5249 v rebuffer1801/Y (INVx3_ASAP7_75t_R)
    27  0.0470  0.5719 ^ rebuffer1802/Y (INVx4_ASAP7_75t_R)
    ... eight more inverters, fan-outs 9 to 15
     1  0.0723  0.9715 ^ _53253_/Y (AO32x1_ASAP7_75t_R)
        0.9733 arrival, required 1.2103: slack +237.0 ps

   Startpoint: u_row_buffer.g_macro[3].u_ram.g_bank[0].u_macro (rclk at 0.2778)
   Endpoint: u_row_buffer.g_macro[3].rd_word[13]$_DFF_P_
     1  0.2398  0.5176 ^ u_macro/rdata_out[13] (fakeregfile_64x64, derated typical view)
     1  0.0748  0.5924 ^ _53456_/Y (AO32x1_ASAP7_75t_R)
     1  0.0607  0.6532 v rebuffer5219/Y (INVx1_ASAP7_75t_R)
     1  0.0607  0.7139 ^ rebuffer5220/Y (INVx1_ASAP7_75t_R)
        0.7154 arrival, required 1.2043: slack +488.9 ps

The bank bit reaches its lane's 64 mux selects through a tree of twelve inverters, built by the
repairs for fan-out and for the short hold path from the bank bit to the capture registers (design
review row 70). At +237 ps it does not bind. Next, a single delay cell on the bank bit's net ahead of
a balanced two-level tree would give the same hold margin with three cells instead of twelve.

Congestion
----------

The router's global route had no overflow, and the router no violation. The busiest bins are M6
over the band (74% of the tracks at worst, 144 bins over 50%), because M6 is the only horizontal
layer that crosses the macros. The channels themselves stay under 56% on M3 and M4. The congestion
map (``doc/images/caph_fxs_banked_congestion.png``) draws the two mask macros' outlines but not the
banks', since the map's default macro list was not extended to the 64-word macro in time for the
release; the banks show as the dark columns of the band.

Before and after
----------------

Sign-off figures of release 1.2 (run power1) and release 2.1 (run metal1), as run fast_b gives them,
and of release 4.0 (this run). Skew and insertion come from ``make check-clocks`` on the extracted
layouts at SS, the placed utilization from the floorplan check. Power and drop rest on typical-only
macro models, and the unit's own power is the sign-off figure less the limits' macro figure (23.7 mW
for releases 1.2 and 2.1, 46.2 mW for release 4.0).

================================================  ===============  ===============  ===============
Figure                                            Release 1.2      Release 2.1      Release 4.0
================================================  ===============  ===============  ===============
Setup at SS, func / capture / shift               +53.4 / +53.4    +74.8 / +74.8    +146.0 / +141.1
                                                  / +2,556 ps      / +2,985 ps      / +2,657 ps
Setup at TT, func / capture / shift               +216.1 / +213.5  +263.1 / +260.9  +239.8 / +236.4
                                                  / +3,037 ps      / +3,317 ps      / +3,094 ps
Setup at FF, func / capture / shift               +290.1 / +288.0  +319.0 / +317.3  +292.8 / +290.7
                                                  / +3,303 ps      / +3,497 ps      / +3,335 ps
Hold at FF, SS and TT, every mode                 +10.6, +29.0,    +14.1, +29.9,    +13.7, +34.2,
                                                  +18.9 ps         +20.9 ps         +21.6 ps
Skew core_clk / phy_clk / hclk (func, SS)         48.9 / 30.9      39.5 / 31.9      58.8 / 69.2
                                                  / 7.9 ps         / 5.2 ps         / 4.8 ps
Worst insertion delay (capture, core_clk, SS)     329.9 ps         314.9 ps         348.3 ps
Clock-pin slew at TT (sign-off)                   56.5 ps          58.4 ps          57.3 ps
Port skew from the mean arrival (sign-off)        18.9 ps          19.1 ps          33.6 ps
Port item nearest its allowance (sign-off)        18.9 of 50 ps    12.1 of 50 ps    17.7 of 50 ps
Power at TT on the workload                       96.11 mW         95.86 mW         105.54 mW
Unit's own power                                  72.41 mW         72.16 mW         59.34 mW
Clock / sequential / combinational / macros       5.40 / 12.74     5.14 / 12.69     5.96 / 12.80
                                                  / 4.10 / 73.88   / 4.19 / 73.84   / 5.61 / 81.16
Leakage                                           1.434 mW         1.451 mW         2.622 mW
core_clk / phy_clk / hclk / none (table only)     44.48 / 27.31    44.16 / 27.40    36.60 / 21.58
                                                  / 0.41 / 0.21    / 0.40 / 0.21    / 0.42 / 0.74
Static IR drop                                    2.09%            2.51%            1.73%
SLVT share (make check-slvt)                      0.8%             4.4%             3.8%
Cells: synthesized / placed                       37,970 / 46,451  37,335 / 47,939  38,634 / 50,463
Registers                                         10,784           10,784           10,793
Starting / placed / final utilization             48.0 / 49.6      57.4 / 59.2      48.0 / 49.6
                                                  / 51.7%          / 61.7%          / 52.0%
Die                                               21,147.6 um2     17,948.7 um2     25,233.1 um2
Wire length, vias                                 381,013 um,      337,028 um,      417,131 um,
                                                  515,087          493,355          518,130
================================================  ===============  ===============  ===============

Release 4.0 keeps release 2.1's function with 12.8 mW less of the unit's own power, because the
banks' gated clocks toggle only on their accesses, while the sign-off figure rises by 9.7 mW with the
limits' larger macro figure. Its die is 41% larger than release 2.1's and 19% larger than release
1.x's, and its setup slack at SS is twice theirs, since the clock trees and the repairs had room.
Skew and insertion are the highest of the three on the larger die, with 1.7 ps of insertion margin
in capture. The earliest phy_clk sink is a bank's write clock pin (lane 5, bank 1), which its gate,
fed from above its leaf, brings ahead of the registers, so the phy_clk skew of 69.2 ps is wider than
release 2.1's. It was not balanced further.

The port skew is the largest distance, over every clock, mode and corner, between a port register's
clock arrival and its domain's mean arrival, as the sign-off's clocks check reports it; the check
allows each clock 5% of its period (50 ps for core_clk, 64 ps for phy_clk, 200 ps for hclk, 500 ps
for scan_clk). Release 4.0's 33.6 ps is scan_clk's in shift at SS, against 500 ps. Its port item
nearest its allowance is core_clk's in func at SS, 17.7 of 50 ps (release 1.2: 18.9 ps and release
2.1: 12.1 ps, both core_clk's in capture at SS). These items were read in the clocks check's reports
of run release_4_0, whose release 4.0 equals this run's layout.
