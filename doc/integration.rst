Caph-FXS integration
====================

Caph-FXS is hardened as one flat block, ``caph_fxs``, and the chip places four of them, one per 400G
line port. This document lists what you must provide at the top level and what the block hands over.
The ports and their timing are given in the Caph-FXS interface, and the floorplan and clocking in the
Caph-FXS specification.

Clocks
------

Bring core_clk (1.0 GHz), phy_clk (781.25 MHz, from the PCS), hclk (250 MHz) and scan_clk (100 MHz)
to the south-west corner of the block, under the chip's clock spine. The OCCs and the hclk test mux
are inside the block, so you give each pin its plain source clock. The block's insertion delay, OCC
included, is at most 350 ps in func and capture, and its skew within a domain at most 80 ps. In shift
mode the three trees share scan_clk, so the top must balance scan_clk to the block within the hold
margin of the chip's other blocks. In run signoff_reset, scan_clk reaches the block's registers 157.6
to 194.8 ps after its pin at FF (246.1 to 292.4 ps at SS), and the block's own worst shift hold
slack is +11.7 ps at FF, which is all the skew the block leaves for a chain that crosses into it.

Resets
------

The block has one active-low reset port per domain: core_rst_n, phy_rst_n and hresetn. Each is
asserted asynchronously and can be asserted alone, at any time. core_rst_n and phy_rst_n are also
released asynchronously, and the block synchronizes their release. hresetn is the AHB-Lite bus
reset: drive it from the fabric's reset, released just after an hclk edge, and time its release as
an AHB input (1.8 ns). The block then serves a transfer at the first hclk edge after hresetn rises.
hresetn resets the whole block, the core and PHY domains included, so at power-up you need only hold
hresetn low for eight hclk edges with every clock running. A reset of either fast domain, or
hresetn, empties the row buffer, and the blocks held in it are lost.

Write OH_PERIOD, GROUP_ID, INST_ID, PHY_MAP and CTRL's MEMBER_MODE only while phy_rst_n is low.
Outside that window the block refuses these writes with ERROR (MEMBER_MODE is left unchanged).
The Caph-FXS interface, section Resets, gives each reset's outcome at the ports.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - What the tester must do
   * - test_mode
     - Hold low in functional operation. Hold static through a test. While it is high the reset
       ports drive the domain resets directly. Hold scan_clk low while it changes. When you leave
       test mode, hold hresetn low across the fall of test_mode and for at least eight hclk edges
       after it.
   * - scan_en
     - High to shift, low to capture. Hold scan_clk low around each capture window, from before
       scan_en falls until after it rises. Keep each capture window at least seven cycles of the
       pulsed domain's clock long (9 ns for phy_clk).
   * - test_pulses_core, test_pulses_phy
     - Static per pattern. Set the number of capture pulses (1 or 2) of the one domain under test and
       0 for the other.
   * - scan_in, scan_out
     - 32 chain ports, of which about 28 carry chains of at most 400 flops within one domain. The
       unused ports are tied.

Chains are stitched in layout, so the RTL reads no scan_in and drives scan_out low. The scan chain
description in the hand-off gives the chain order.

AHB fabric
----------

Connect the block as an AHB-Lite slave on a 64 KB window (ahb_addr[15:0]). It takes only aligned
32-bit transfers and gives the two-cycle ERROR response to any other. A mask word access can hold the
bus with wait states for up to 170 hclk cycles and a SNAPSHOT write for up to 14, so the fabric must
not time out an access sooner than 170 hclk cycles. ahb_irq is
a level from a register, active high, in the hclk domain.

Client demux
------------

The demux takes 528-bit rows with cli_valid and cli_ready. It must discard every lane whose tag is
127, which is filler from a flush, and use cli_cal to apply a calendar switch to the right lanes. A
kept block reaches the port at most 9 core cycles after its row is read, which the demux needs to
apply a switch a fixed time after its marker. cli_ready is registered in the block, so it can come
from a register in the demux with 450 ps of input delay.

PHY side
--------

The PCS delivers eight 66-bit blocks per phy_clk cycle with phy_rx_valid. In member mode the PCS
must remove the skew between the four 100GBASE-R members.

Floorplan and power
-------------------

The PHY pins are on the west edge, the client pins on the east, AHB on the south, and clocks, resets
and test pins at the west end of the south edge and in the south-west corner. The block routes
signals up to M7. M8 and M9 carry power, and the block expects the chip's bump array with each rail's
bumps 50 um apart and pads 16 um wide, feeding the M9 straps under each pad. The block's own static
drop, from those straps to the cells, is 2.10% of the supply in run signoff_reset, with the macros'
power counted twice (from their models and from the specification's 2.5 mW and 0.6 mW a macro). Of
the 3% that the specification allows, 0.9% is left for the chip's grid above M9 and the bumps.

Hand-off views
--------------

``make views`` writes every hand-off view of the routed block into ``build/pnr/views`` for release
1.0, ``build/eco1/pnr/views`` for release 1.1, ``build/power1/pnr/views`` for release 1.2,
``build/compact/pnr/views`` for release 2.0, ``build/metal1/pnr/views`` for release 2.1 and
``build/fast/pnr/views`` for release 3.0, and
``make views-check`` reads each one back in a fresh session of the open tools. Release 1.1 is an ECO
that keeps release 1.0's pins, outline, scan chains and clock trees, so its abstract and chain table
are the same, and only its netlist, layout, parasitics and timing models change. Register revision 2
adds one read path from the AHB inputs, so take release 1.1's or 1.2's models when you time the AHB
fabric. Release 1.2 keeps release 1.1's pins, outline and scan chains; its clock gates and leaf
buffers have another threshold, so its clock arrivals at the ports and its timing models differ from
release 1.1's, and its power is lower. None of them is
committed, and each rebuilds from the repository. The figures below come from the routed design of
run signoff_reset. The chain table and the clock arrivals change with every layout, so take them from
the views of the release that you integrate.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - View
     - Content
     - File
   * - GDS
     - Layout with the standard cells' layouts merged. The SRAM macros are empty cells of their own
       name, since the kit has no layout for them, so you must merge their layouts at the top.
     - ``caph_fxs.gds``
   * - LEF
     - Abstract with 1291 signal pins, the power straps on M8 and M9, and every used layer blocked
       over the block (165.942 x 127.44 um)
     - ``caph_fxs.lef``
   * - Liberty
     - Timing models of func, capture and shift at SS and FF, each written in a session with only
       that corner's cells and that mode's constraints loaded
     - ``caph_fxs_func_ss.lib``, ``caph_fxs_func_ff.lib``, ``caph_fxs_capture_ss.lib``,
       ``caph_fxs_capture_ff.lib``, ``caph_fxs_shift_ss.lib``, ``caph_fxs_shift_ff.lib``
   * - Netlist
     - Routed netlist with scan
     - ``caph_fxs.v``
   * - DEF
     - Placed and routed block with its power grid
     - ``caph_fxs.def``
   * - SPEF
     - Extracted parasitics of the routed block. The kit has one set of extraction rules, so one
       file serves both corners.
     - ``caph_fxs.spef``
   * - SDC
     - Constraints of func, shift and capture, resolved on the final netlist. Each port budget
       counts from a register near the mean clock arrival of its domain.
     - ``caph_fxs_func.sdc``, ``caph_fxs_shift.sdc``, ``caph_fxs_capture.sdc``
   * - Scan chains
     - Chain table, and a DEF 5.8 file whose SCANCHAINS section gives the order of every chain
     - ``caph_fxs_scan_chains.csv``, ``caph_fxs_scan.def``

The make target ``final`` also writes ``7_final_physical.v`` in ``build/pnr``, a netlist that keeps
taps, fill and supply pins for layout checks.

Release 2.0
~~~~~~~~~~~

Release 2.0 is a new layout of register revision 2 on a smaller outline, so its views replace
release 1.x's in the chip's floorplan. ``make views`` writes them into ``build/compact/pnr/views``,
under the same names. What differs from release 1.x:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 2.0
   * - Outline
     - 152.820 x 117.450 um (17,948.7 um2) against 165.942 x 127.440 um. The LEF gives the new size.
   * - Pins
     - The same ports on the same sides, each placed beside its logic: the phy_rx pins span 9.5 to
       109.3 um of the west edge (28.7 to 103.1 um in release 1.x), the client pins 11.3 to 113.1 um
       of the east edge, the AHB pins 48.0 to 89.0 um of the south edge, and clocks and test pins
       stand in the south-west corner as before. Take every pin position from the LEF.
   * - Power
     - The same grid and layers. The drop of 2.52% (run compact_c) assumes the chip's bumps on the
       50 um grid of each rail centred on the block's core, as the derivative's sign-off feeds them
       (``signoff/caph_fxs_compact.power_feed.toml``). With the bump array 25 um east of that,
       the floorplan's estimate rose from 1.38% to 2.59% on VDD (run compact_bumps), so place the
       bumps at that phase over each instance or analyse the drop again at the chip's phase.
   * - Timing models
     - New models from the new layout, by mode and corner as before. The clock arrivals differ: in
       run compact_c scan_clk reaches the registers 152.2 to 187.9 ps after its pin at FF in shift
       mode (157.6 to 194.8 ps in release 1.0), and the worst insertion delay is 314.9 ps (capture,
       core_clk, SS). Balance scan_clk at the top from the new models.
   * - Scan chains
     - 28 chains again, stitched by the new placement, so the order differs: take the chain table
       of this release.
   * - Spare cells
     - 86 clusters of spare gates (1,032 instances named ``spare_*``, each cluster held by a
       ``TIELOx1`` tie cell) in the base layers, for later metal-only fixes. Keep them in the
       netlist and the layout: they have no function, their outputs are open, and they add their
       leakage to the block's power. The specification's Compact derivative section says what a
       metal-only change can do with them.

Release 2.1
~~~~~~~~~~~

Release 2.1 is release 2.0's layout with register revision 3 made in its metal layers, so it drops
into the same place of the chip's floorplan as release 2.0. ``make views`` writes its views into
``build/metal1/pnr/views``, under the same names.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 2.1
   * - Function
     - An instance out of service is failed: its kept slots are replaced by EC blocks, STATUS.FAILED
       shows it and BLOCKS_REPLACED counts them, and the IN_SERVICE synchronizers start at 1 on
       every PHY reset. ID reads 0x4658_5303. The Caph-FXS interface gives the rules of an
       IN_SERVICE write in traffic (section Configuration changes). Software that took an instance
       out of service to pass its slots through as data must fail or drop them in the mask instead.
       Releases 2.1, 3.0 and 4.0 also take the earliest of two frame-start groups, leave alignment
       in 400G mode when the group at j = 0 is not whole for three frames in a row, so that one
       instance without frame starts takes the port back to SEARCH, and end a SNAPSHOT write cut by
       a reset with ERROR, so that software repeats it (Caph-FXS interface, section Revisions).
   * - Masks
     - Only V1, M2, V2, M3, V3 and M4 differ from release 2.0 (``make mask-list``, run mends).
       Every base layer, M1, V0 and M5 to M9 with their vias are release 2.0's, so a chip that
       carries release 2.0 takes release 2.1 by those six masks.
   * - What stays
     - The LEF (outline and pins), the capture-mode SDC, the scan chain table and scan DEF are
       identical to release 2.0's files. The power grid, the cells, their places and the clock trees
       are unchanged.
   * - What differs
     - The GDS, DEF, netlist and SPEF carry the new wiring. The timing models are written anew
       from release 2.1's layout and their arcs differ from release 2.0's, so time the chip with
       them. The func and shift SDC differ only in the register chosen as each port budget's
       reference pin.

Release 3.0
~~~~~~~~~~~

Release 3.0 is the 1.2 GHz speed grade of register revision 3, for the chip's faster product, laid
out anew on an outline of its own. Its ports behave as release 2.1's. ``make views`` writes its
views into ``build/fast/pnr/views``, under the same names. What differs from release 2.1:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 3.0
   * - Clocks
     - core_clk at 1.2 GHz (833 ps), from the same PLL as the client demux. phy_clk, hclk and
       scan_clk, every uncertainty and every port delay stay as in release 2.1. The client port now
       has 303 ps (outputs) and 353 ps (cli_ready) inside the block, and every crossing with
       core_clk is bounded at 833 ps. The latency bound stays 9 core cycles (7.5 ns) and the bound
       from the PHY pins to the client pins is 19.79 ns (Caph-FXS specification, Speed grade).
   * - Outline and pins
     - 167.616 x 128.790 um (21,587.3 um2) against release 2.1's 152.820 x 117.450 um. The pins
       keep their sides: PHY on the west, client on the east, AHB on the south, clocks, resets and
       test pins in the south-west corner. Take every pin position from the LEF.
   * - Constraints
     - The hand-off SDC of each mode defines core_clk with a period of 833 ps and bounds the reset
       and test-pulse inputs at 833 ps, so it needs no variable. ``make views-check`` reads back
       every create_clock's period (run release_3_0).
   * - Timing models
     - Written by mode and corner at SS and FF from the grade's layout, each corner in a session
       of its own. The worst insertion delay is 334.4 ps (capture, core_clk, SS), and in shift
       scan_clk reaches the registers 145.2 to 204.0 ps after its pin at FF. Balance scan_clk at
       the top from these models.
   * - Power and drop
     - The same layers and mesh as before, with the M7 straps at half pitch (5.4 um). The sign-off
       drop assumes the chip's bumps on the 50 um grid of each rail centred on the block's core
       (``signoff/caph_fxs_fast.power_feed.toml``), as release 2.0's does, so place the bumps at
       that phase or analyse the drop again at the chip's. The block draws 104.63 mW at TT on the
       workload against release 2.1's 95.86 mW, and its drop from the straps to the cells is 1.85%
       (run fast_b), which leaves 1.15% of the 3% for the chip's grid above M9 and the bumps.
   * - Scan chains
     - 28 chains of at most 396 flops, stitched by the new placement. Take this release's chain
       table.
   * - Spare cells
     - 65 clusters (780 instances named ``spare_*``), denser over the register block, for later
       metal-only fixes, as in release 2.0.

Release 4.0
~~~~~~~~~~~

Release 4.0 is register revision 3 at 1.0 GHz with the row buffer built from eighteen 64-word
register files (fakeregfile_64x64), for the chip's second product, whose memory library has no
128-word register file. It is laid out anew on an outline of its own. Its ports behave as release
2.1's, and the chip's software sees the same ID. ``make views`` writes its views into
``build/banked/pnr/views``, under the same names. What differs from release 2.1:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 4.0
   * - Memories
     - Eighteen fakeregfile_64x64 (8.36 x 28.0 um), two a lane, with a clock gate on each bank's read
       and write clocks, and the two fakeram7_64x28 mask macros as before. The 64-word macro's
       Verilog model in the kit does not match its Liberty and LEF, so take the project's model
       (``rtl/models/banked/fakeregfile_64x64.sv``) for simulation. Its LEF obstructions on M1 to M4
       stand in the block's abstract.
   * - Outline and pins
     - 181.116 x 139.320 um (25,233.1 um2), new. The pins keep their sides: PHY on the west, client
       on the east, AHB on the south, clocks, resets and test pins in the south-west corner. Take
       every pin position from the LEF.
   * - Constraints
     - The hand-off SDC of each mode is release 2.1's at 1,000 ps, and it derates the 64-word macro's
       typical-only view by 10% each way, as the 128-word one's.
   * - Timing models
     - Written by mode and corner at SS and FF from the release's layout, each corner in a session
       of its own. The worst insertion delay is 348.3 ps (capture, core_clk, SS), and in shift
       scan_clk reaches the registers 155.5 to 212.8 ps after its pin at FF. The 36 macro clock pins
       count in the skew and insertion figures.
   * - Power and drop
     - The same layers and mesh as release 3.0, with the M7 straps at half pitch (5.4 um). The sign-off
       drop assumes the chip's bumps on the 50 um grid of each rail centred on the block's core
       (``signoff/caph_fxs_banked.power_feed.toml``), so place the bumps at that phase or analyse the
       drop again at the chip's. The block draws 105.54 mW at TT on the workload with the limits'
       macro figure of 46.2 mW (2.5 mW for each 64-word macro, 0.6 mW for each mask macro), and
       59.34 mW without it, against release 2.1's 72.16 mW. Its drop from the straps to the cells is
       1.73% (run banked_c), which leaves 1.27% of the 3% for the chip's grid above M9 and the
       bumps.
   * - Scan chains
     - 28 chains of at most 390 flops, stitched by the new placement. Take this release's chain
       table.
   * - Spare cells
     - 83 clusters (996 instances named ``spare_*``), denser over the register block, for later
       metal-only fixes, as in release 2.0.

Timing models
~~~~~~~~~~~~~

You must time the block with propagated clocks. The models keep the block's clock insertion delay
in their clock tree arcs, which count only when the clock is propagated, and with ideal clocks the
clock-to-output arcs are short by the insertion delay (243 ps on core_clk at SS). The models carry
no clock uncertainty and no driving cell, so you add your own.

The setup arcs include the 5% OCV derate of the block, but the clock-to-output arcs do not. Their
values are the block's own divided by 1.05, so you must derate the output arcs by 5% or leave that
much margin in the output budgets. Paths through the SRAM macros rest on a typical-only macro model
and are estimates. The models also leave out the path exceptions that name -through or -to
points, so they are tighter than the block on those paths.

In capture mode the AHB port is held by the fabric and has no clocked arc. The shift models time
the scan ports only, against scan_clk.

In the written shift constraints the scan ports' delays refer to the clock arrival at a register
behind the accumulator's clock gate. A timer that passes no edge through a clock gate whose SE pin
is held at 1, as OpenSTA does, drops those delays and leaves the scan paths unconstrained. In such a
timer, set the scan ports' delays against scan_clk without the reference pin.

Clock trees
~~~~~~~~~~~

The table gives the earliest and latest clock arrival at the block's register and macro clock pins,
from the clock pin of the block, and the skew between them, with the extracted parasitics of the
final layout. Arrivals at the macro clock pins (eleven on core_clk and nine on phy_clk) rest on the
typical-only macro model, so they are estimates. Every clock meets the 350 ps insertion and 80 ps skew limits in func and capture.
In shift the three trees share scan_clk, so its figures cover every register of the block.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 22 22 22

   * - Mode
     - Clock
     - Clock pins
     - SS insertion, skew (ps)
     - TT insertion, skew (ps)
     - FF insertion, skew (ps)
   * - func
     - core_clk
     - 6656
     - 243.8 to 283.0, 39.2
     - 186.9 to 220.0, 33.1
     - 158.0 to 188.0, 30.0
   * - func
     - phy_clk
     - 3585
     - 187.1 to 221.9, 34.8
     - 143.8 to 169.8, 26.0
     - 121.5 to 142.7, 21.2
   * - func
     - hclk
     - 545
     - 125.4 to 129.7, 4.3
     - 94.5 to 98.0, 3.5
     - 77.5 to 81.0, 3.5
   * - capture
     - core_clk
     - 6656
     - 273.2 to 312.4, 39.2
     - 208.8 to 241.9, 33.1
     - 175.6 to 205.6, 30.0
   * - capture
     - phy_clk
     - 3585
     - 217.8 to 252.6, 34.8
     - 166.7 to 192.7, 26.0
     - 139.8 to 161.0, 21.2
   * - capture
     - scan_clk
     - 545
     - 258.8 to 263.1, 4.3
     - 193.7 to 197.2, 3.5
     - 157.6 to 161.1, 3.5
   * - shift
     - scan_clk
     - 10786
     - 246.1 to 292.4, 46.4
     - 188.6 to 227.9, 39.4
     - 157.6 to 194.8, 37.2

Scan chains
~~~~~~~~~~~

The block has 28 chains, each within one domain and at most 393 flops long, on scan_in[27:0] and
scan_out[27:0]. The ports scan_in[31:28] are unused and scan_out[31:28] are tied low. Every chain
shifts on scan_clk. The hclk chains capture on scan_clk as well, because the hclk test mux passes
scan_clk in both test modes. The flops are SDFHx1 cells, whose QN output feeds the next SI, so every
chain inverts once per flop.

.. list-table::
   :header-rows: 1
   :widths: 6 10 10 10 10 7 24 23

   * - Chain
     - Domain
     - Capture clock
     - Scan in
     - Scan out
     - Length
     - First flop
     - Last flop
   * - 0
     - core_clk
     - core_clk
     - scan_in[0]
     - scan_out[0]
     - 389
     - ``u_resets.ptr_core_pipe[0]$_DFF_P_``
     - ``u_core_stat.mask_rdata[16]$_DFFE_PP_``
   * - 1
     - core_clk
     - core_clk
     - scan_in[1]
     - scan_out[1]
     - 389
     - ``u_core_stat.mask_rdata[17]$_DFFE_PP_``
     - ``u_core_stat.snapshot[27]$_DFFE_PP_``
   * - 2
     - core_clk
     - core_clk
     - scan_in[2]
     - scan_out[2]
     - 389
     - ``u_core_stat.snapshot[25]$_DFFE_PP_``
     - ``u_core_stat.snapshot[117]$_DFFE_PP_``
   * - 3
     - core_clk
     - core_clk
     - scan_in[3]
     - scan_out[3]
     - 390
     - ``u_core_stat.mask_rdata[24]$_DFFE_PP_``
     - ``u_slot_masks.sw_ack$_DFF_P_``
   * - 4
     - core_clk
     - core_clk
     - scan_in[4]
     - scan_out[4]
     - 389
     - ``u_core_stat.sw_wdata[24]$_DFFE_PP_``
     - ``u_client_port.cli_data[80]$_DFF_P_``
   * - 5
     - core_clk
     - core_clk
     - scan_in[5]
     - scan_out[5]
     - 389
     - ``u_row_buffer.rd_gray[6]$_DFFE_PP_``
     - ``u_client_port.cli_data[98]$_DFF_P_``
   * - 6
     - core_clk
     - core_clk
     - scan_in[6]
     - scan_out[6]
     - 390
     - ``u_row_buffer.g_macro[4].rd_word[22]$_DFF_P_``
     - ``u_client_port.cli_data[85]$_DFF_P_``
   * - 7
     - core_clk
     - core_clk
     - scan_in[7]
     - scan_out[7]
     - 389
     - ``u_row_buffer.g_macro[4].rd_word[11]$_DFF_P_``
     - ``u_client_port.cli_data[121]$_DFF_P_``
   * - 8
     - core_clk
     - core_clk
     - scan_in[8]
     - scan_out[8]
     - 389
     - ``u_row_buffer.g_macro[4].rd_word[62]$_DFF_P_``
     - ``u_client_port.cli_data[120]$_DFF_P_``
   * - 9
     - core_clk
     - core_clk
     - scan_in[9]
     - scan_out[9]
     - 389
     - ``u_row_buffer.g_macro[4].rd_word[57]$_DFF_P_``
     - ``u_client_port.g_skid[0].row[38]$_DFF_P_``
   * - 10
     - core_clk
     - core_clk
     - scan_in[10]
     - scan_out[10]
     - 390
     - ``u_compactor.s2_data[8]$_DFF_P_``
     - ``u_client_port.cli_data[67]$_DFF_P_``
   * - 11
     - core_clk
     - core_clk
     - scan_in[11]
     - scan_out[11]
     - 389
     - ``u_row_buffer.g_macro[1].rd_word[0]$_DFF_P_``
     - ``u_client_port.cli_data[242]$_DFF_P_``
   * - 12
     - core_clk
     - core_clk
     - scan_in[12]
     - scan_out[12]
     - 389
     - ``u_row_buffer.g_macro[0].rd_word[33]$_DFF_P_``
     - ``u_client_port.cli_data[77]$_DFF_P_``
   * - 13
     - core_clk
     - core_clk
     - scan_in[13]
     - scan_out[13]
     - 390
     - ``u_row_buffer.g_macro[0].rd_word[44]$_DFF_P_``
     - ``u_client_port.cli_data[339]$_DFF_P_``
   * - 14
     - core_clk
     - core_clk
     - scan_in[14]
     - scan_out[14]
     - 389
     - ``u_row_buffer.g_macro[1].rd_word[12]$_DFF_P_``
     - ``u_client_port.cli_data[22]$_DFF_P_``
   * - 15
     - core_clk
     - core_clk
     - scan_in[15]
     - scan_out[15]
     - 389
     - ``u_row_buffer.g_macro[0].rd_word[45]$_DFF_P_``
     - ``u_client_port.cli_data[125]$_DFF_P_``
   * - 16
     - core_clk
     - core_clk
     - scan_in[16]
     - scan_out[16]
     - 390
     - ``u_row_buffer.g_macro[0].rd_word[31]$_DFF_P_``
     - ``u_client_port.g_skid[1].row[95]$_DFF_P_``
   * - 17
     - hclk
     - scan_clk
     - scan_in[17]
     - scan_out[17]
     - 251
     - ``u_resets.phy_stat_pipe[0]$_DFF_P_``
     - ``u_regs.group_id_q[5]$_DFFE_PP_``
   * - 18
     - hclk
     - scan_clk
     - scan_in[18]
     - scan_out[18]
     - 252
     - ``u_regs.group_id_q[6]$_DFFE_PP_``
     - ``u_regs.phy_map_q[48]$_DFF_P_``
   * - 19
     - phy_clk
     - phy_clk
     - scan_in[19]
     - scan_out[19]
     - 392
     - ``u_phy_port.in_data[88]$_DFF_P_``
     - ``u_phy_stat.count_q[13]$_DFF_P_``
   * - 20
     - phy_clk
     - phy_clk
     - scan_in[20]
     - scan_out[20]
     - 393
     - ``u_phy_port.in_data[413]$_DFF_P_``
     - ``u_phy_stat.snapshot[31]$_DFFE_PP_``
   * - 21
     - phy_clk
     - phy_clk
     - scan_in[21]
     - scan_out[21]
     - 392
     - ``u_phy_port.in_data[14]$_DFF_P_``
     - ``u_phy_port.in_data[10]$_DFF_P_``
   * - 22
     - phy_clk
     - phy_clk
     - scan_in[22]
     - scan_out[22]
     - 393
     - ``u_phy_port.in_data[362]$_DFF_P_``
     - ``u_phy_port.in_data[277]$_DFF_P_``
   * - 23
     - phy_clk
     - phy_clk
     - scan_in[23]
     - scan_out[23]
     - 392
     - ``u_phy_port.in_data[409]$_DFF_P_``
     - ``u_phy_port.oh_blocks[199]$_DFFE_PP_``
   * - 24
     - phy_clk
     - phy_clk
     - scan_in[24]
     - scan_out[24]
     - 393
     - ``u_phy_port.in_data[396]$_DFF_P_``
     - ``u_phy_port.row_blocks[517]$_DFFE_PP_``
   * - 25
     - phy_clk
     - phy_clk
     - scan_in[25]
     - scan_out[25]
     - 392
     - ``u_phy_port.in_data[308]$_DFF_P_``
     - ``u_phy_port.in_data[252]$_DFF_P_``
   * - 26
     - phy_clk
     - phy_clk
     - scan_in[26]
     - scan_out[26]
     - 393
     - ``u_phy_port.in_data[310]$_DFF_P_``
     - ``u_phy_port.in_data[254]$_DFF_P_``
   * - 27
     - phy_clk
     - phy_clk
     - scan_in[27]
     - scan_out[27]
     - 393
     - ``u_phy_port.in_data[122]$_DFF_P_``
     - ``u_phy_port.in_data[512]$_DFF_P_``
